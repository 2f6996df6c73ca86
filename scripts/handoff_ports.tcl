# Ports whose timing-view slacks the hand-off reads back, with direction and
# budget in ps, for each mode that has a view. Read by the read-back check and
# by the script that times the same ports on the final layout.
proc handoff_checked_ports {mode} {
  set streams {
    s_axis_tvalid {input 340}
    s_axis_tready {output 340}
    m_axis_tready {input 425}
    m_axis_tvalid {output 425}
  }
  switch $mode {
    func {
      return $streams
    }
    capture {
      return [dict filter $streams key s_axis_tvalid m_axis_tvalid]
    }
    shift {
      return {
        scan_in[0] {input 2000}
        scan_out[0] {output 2000}
      }
    }
    default {
      error "no timing check for mode $mode"
    }
  }
}
