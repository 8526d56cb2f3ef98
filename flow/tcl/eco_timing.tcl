proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# OpenSTA holds one set of constraints, so a change of mode clears the timer and reads
# the parasitics and the mode's constraints again. The port budgets' helper keeps its
# own record of referenced input delays, which goes with them.
# The resizer estimates the nets that it changes from placement, because its trees from
# the global routes of a routed database can miss pins (RSZ-0074). Every other net keeps
# its extracted parasitics.
proc load_mode {mode spef} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  est::set_parasitics_src placement
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set ::mode $mode
}

proc report_figures {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "FIGURE eco %s %s %s %s wns_ps %.1f tns_ps %.1f" $stage $::mode $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  puts "FIGURE eco $stage $::mode endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
}

define_process_corner -ext_model_index 0 X
