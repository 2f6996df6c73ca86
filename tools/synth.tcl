# gatesyn tools/synth.tcl OUTPUT SDC THREADS RTL_FILES..
lassign $argv netlist sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# Slow corner only. The first file sets the time unit (ps), macros come last.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x256.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]

# CELL CHOICE
# Flops without a scan twin are barred: DFFHQx4 and DFFLQx4 have Q only, and
# the scan swap after the floorplan maps DFFHQNx1-3 onto SDFHx1-3. Scan flops,
# latches and the platform's tiny cells stay out of synthesis.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*]

# REGISTERS
# Registers must pair by name with the RTL for the sign-off checks, so none is
# joined or dropped for being constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Enables shared by at least 16 register bits get a clock gate instead of the
# hold multiplexer. Their test enable is tied low here and moved to scan_en
# after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# DESIGN
read_rtl -top stavanger_dict $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Stages guide the equivalence proof and leave the netlist unchanged.
synthesize -stages [file dirname $netlist]/stages

# RESULTS
report_results
report_cell_usage
report_design_area
write_netlist $netlist
