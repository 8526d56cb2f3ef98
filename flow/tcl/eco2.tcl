# Routed ECO with the clock moves, on the flow's final database (ECO_SOURCE).
# A full route after a repair moved setup by up to 35 ps and hold by up to 12.5 ps (run
# eco_sixth_pass), so the repair works to margins that cover that. It gives the registers
# that launch the worst paths their clock one level up the tree, and brings the port
# registers that routing left outside the skew bound back inside it from both sides. Nets
# with input pins over 305 ps of slew get buffers here (flow/tcl/eco_slew.tcl), ahead of the
# route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source flow/tcl/setup.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set ::eco_tag eco2

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

set setup_margin 20
set hold_margin 15
set hold_cell HB4xp67_ASAP7_75t_R
# the bound at SS is 58.8 ps; routing moved port registers' clocks by up to 8 ps
set port_bound 45
# a register moved for useful skew may lose this much hold before the hold repair
set hold_floor -15

source flow/tcl/eco_timing.tcl
source flow/tcl/eco_procs.tcl
source flow/tcl/eco_slew.tcl

# With scan_en held at 1 through the clock gates' test enables, the timer passes no clock
# edge through a gate, so that the shift mode of the first round timed only the ungated
# registers; sign-off times them all, and read shift hold at FF -2.5 ps from scan_in[0]
# into a port register behind a gate that the first round never saw. Here the shift mode
# holds scan_en at the flip-flops' scan enables only, and scan_en's own paths into the
# gates are not timed.
proc load_shift {spef} {
  load_mode shift $spef
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]]} { lappend enables $pin }
  }
  set_case_analysis 1 $enables
  set_false_path -from [get_ports scan_en]
  puts "eco shift mode: scan_en held at [llength $enables] flip-flops"
}

# before
extract $::env(RESULTS_DIR)/7_eco_before.spef
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before
load_shift $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before

remove_fillers
eco_snapshot
set ::eco_leaves_removed 0

# clock-pin slew bound at SS
set clock_slew_bound 72
clock_slew_repair $clock_slew_bound

# clock arrivals first, in the functional mode, in which sign-off judges them
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
slew_repair 305 30
late_port_upsize slow $port_bound 40
port_skew_repair slow $port_bound BUFx4_ASAP7_75t_L
late_port_repair slow $port_bound $setup_margin $clock_slew_bound
useful_skew slow $setup_margin $hold_floor $clock_slew_bound
puts "FIGURE eco clock leaf_buffers_removed $::eco_leaves_removed"
estimate_edited
report_figures moved

# shift mode: hold only, as in the first round
load_shift $::env(RESULTS_DIR)/7_eco_before.spef
estimate_edited
hold_repair shift $setup_margin $hold_margin
set mended [mend_hold $hold_margin $hold_cell]
report_figures midway

# functional mode: slew and load, setup, then hold
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
estimate_edited
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_iterations 300 -verbose
hold_repair func $setup_margin $hold_margin
incr mended [mend_hold $hold_margin $hold_cell]
report_figures midway

eco_finish $mended
