source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source flow/tcl/setup.tcl
source flow/tcl/eco_timing.tcl

# the port budgets follow the built tree only with this set, as in the repair
set ::clock_tree_built 1

# after
extract $::env(RESULTS_DIR)/7_eco_after.spef
load_mode func $::env(RESULTS_DIR)/7_eco_after.spef
report_figures after
set over 0
set clock_slew_bound 72
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_bound} { incr over }
}
puts "FIGURE eco after clock_pins_over_bound $over"
load_mode shift $::env(RESULTS_DIR)/7_eco_after.spef
report_figures after
report_check_types -max_slew -max_capacitance -max_fanout -violators
