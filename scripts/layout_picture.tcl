set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# About 800 pixels across the die, or PICTURE_WIDTH.
set width 800.0
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $width}]

set options {}
foreach {control value} {Nets/Power false Nets/Ground false Layers/M8 false Layers/M9 false Instances/Physical/* false} {
  lappend options -display_option [list $control $value]
}

# PLACEMENT
# With PICTURE_PLACEMENT set, wires are left out so that macros and cell
# density show.
if {[info exists ::env(PICTURE_PLACEMENT)]} {
  foreach {control value} {Nets/Signal false Nets/Clock false} {
    lappend options -display_option [list $control $value]
  }
}

# CONGESTION
# With PICTURE_CONGESTION set, the routing demand that the placement predicts
# (RUDY) is drawn as a heat map over the layout.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  foreach {control value} {Nets/Signal false Nets/Clock false {Heat Maps/Estimated Congestion (RUDY)} true} {
    lappend options -display_option [list $control $value]
  }
}

save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
