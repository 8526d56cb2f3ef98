source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source flow/tcl/setup.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1

# the platform bars every xp cell, the hold buffers (HB) among them
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# both modes carry the specification's uncertainty and 5% derates, and the flow's
# extraction reads as sign-off's, so the margins only cover the rerouted nets, the
# typical corner and flat timing at the top
set setup_margin 0
set hold_margin 10
set hold_cell HB4xp67_ASAP7_75t_R

source flow/tcl/eco_timing.tcl
source flow/tcl/eco_procs.tcl

# before
extract $::env(RESULTS_DIR)/7_eco_before.spef
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before
load_mode shift $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before

# what the repair may change
remove_fillers
eco_snapshot

# clock pins first, so that the repairs see the final clock arrivals
set clock_slew_bound 72
clock_slew_repair $clock_slew_bound

# the port registers' arrivals with a margin for the rerouted clock nets
# Sign-off judges them in the functional mode. In shift mode the timer gives a core_clk
# arrival at only 9 of the 1,864 port registers, so the functional mode is loaded first.
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
port_skew_repair slow 52 BUFx4_ASAP7_75t_L
load_mode shift $::env(RESULTS_DIR)/7_eco_before.spef

# shift mode: hold only
# The shift repair comes first, on the extracted parasitics, because a change of mode
# reads the extraction again, which knows none of the nets that a repair has made. It
# touches only the reset and scan port paths, which the functional repair leaves alone.
hold_repair shift $setup_margin $hold_margin
set mended [mend_hold $hold_margin $hold_cell]
report_figures midway

# functional mode: slew and load, setup, then hold
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
repair_design -slew_margin 5 -cap_margin 5
# In the fifth pass the worst slack stopped moving after 200 iterations (at -42.6 ps on
# bank 0's address registers) and the next 100 gained only total slack, with the repair
# not finished after 54 minutes, so the repair is bounded by iterations.
repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_iterations 300 -verbose
hold_repair func $setup_margin $hold_margin
incr mended [mend_hold $hold_margin $hold_cell]
report_figures midway

eco_finish $mended
