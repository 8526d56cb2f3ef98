# Third round of the routed ECO, on the second round's routed database (ECO_SOURCE): slew
# only. After the second round's full route, the test enables of stage-gate clones on two
# scan_en nets read up to 330.4 ps of slew at SS against the 320 ps limit (run
# eco2_sixth_pass), from the wire of a buffer that drives 24 gates across the core. Each net
# with a pin over the bound gets a buffer at the centre of those pins, which then drives
# them; the nets' wires and every other net's are routed again by the route stage.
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

extract $::env(RESULTS_DIR)/7_eco_before.spef
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before

remove_fillers
eco_snapshot

set block [ord::get_db_block]
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_bound} continue
  set name [get_full_name $pin]
  if {![string match "*/SE" $name]} {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_keep} {
      puts [format "eco slew: %s at %.1f ps is left, setup slack %.1f ps" $name $slew $slack]
      continue
    }
  }
  puts [format "eco slew: %s at %.1f ps" $name $slew]
  dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
}
set added 0
dict for {net pins} $nets {
  set xs 0
  set ys 0
  foreach name $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set tag "${::eco_tag}_slew_$added"
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name $tag -net_name ${tag}_net
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $inst setLocation [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]
  $inst setPlacementStatus PLACED
  puts "eco slew: $net, [llength $pins] pins behind [$inst getName]"
  incr added
}
puts "FIGURE eco slew nets [dict size $nets] buffers $added"

eco_finish 0
