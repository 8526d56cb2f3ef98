proc view_constraints {left_out} {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
  set_propagated_clock [all_clocks]

  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # the views are written with ideal input slews, and their checks are scalars and their
  # clock-to-output tables run over load alone, so a slew at the ports would be seen by the
  # block and not by its view
  set_input_transition 0 [all_inputs]
  set_load 4.0 [all_outputs]

  # every interface and reset on the clock of its registers
  set skipped [dict create]
  foreach name $left_out {
    if {![llength [get_ports -quiet $name]]} { error "$name is left out but is no port" }
    dict set skipped $name 1
  }
  set compared {}
  set timed [dict create]
  foreach {pattern clock} {m2s_* core_clk s2m_* core_clk dispatch_* core_clk core_rst_n core_clk
                           reg_* mgmt_clk mgmt_rst_n mgmt_clk} {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[dict exists $skipped $name]} continue
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
      lappend compared $name
      dict set timed $name 1
    }
    if {[llength $inputs]} { set_input_delay 0 -clock $clock $inputs }
    if {[llength $outputs]} { set_output_delay 0 -clock $clock $outputs }
  }

  # the resets have no hold check, as in func.sdc. Its bound with -ignore_clock_latency is
  # left out, because a view holds the clock latency inside the reset's setup arc, where
  # the top cannot ignore it.
  set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

  # the rest are clocks and test ports
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $timed $name] || [dict exists $skipped $name]} continue
    set known 0
    foreach pattern {core_clk mgmt_clk scan_en test_mode scan_in* scan_out*} {
      if {[string match $pattern $name]} { set known 1 }
    }
    if {!$known} { error "port $name belongs to no interface" }
  }
  return $compared
}
