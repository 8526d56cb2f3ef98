# Third round of the routed ECO, on the second round's routed database (ECO_SOURCE): slew
# only (flow/tcl/eco_slew.tcl). The nets' wires and every other net's are routed again by
# the route stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source flow/tcl/setup.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set ::eco_tag eco3

set_dont_use $::env(DONT_USE_CELLS)

# 15 ps under the limit; a data pin is left alone unless its setup slack keeps 30 ps
set slew_bound 305
set setup_keep 30

source flow/tcl/eco_timing.tcl
source flow/tcl/eco_procs.tcl
source flow/tcl/eco_slew.tcl

extract $::env(RESULTS_DIR)/7_eco_before.spef
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before

remove_fillers
eco_snapshot

slew_repair $slew_bound $setup_keep

eco_finish 0
