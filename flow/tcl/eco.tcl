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

# the hold repair can go on adding buffers that gain nothing at its tail, so it is bounded
# by a share of the instances, and the resizer's error at that bound ends the repair only
proc hold_repair {mode setup_margin hold_margin} {
  if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent 2 -verbose} message]} {
    utl::warn FLW 934 "$mode hold repair stopped: $message"
  }
}

# Sign-off bounds clock-pin slew at TT, which the ECO does not load. At SS the same pins
# read about 1.3 times their TT slew, so pins over the SS bound get the next larger
# driver. Drivers other than the tree's buffers are only reported.
proc clock_slew_repair {bound} {
  set larger {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set drivers [dict create]
  set slow 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $bound} continue
    incr slow
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![dict exists $larger $master]} {
      puts "eco clock slew: $name ($master) is not resized"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */[dict get $larger $master]] 0]
    incr resized
  }
  puts "FIGURE eco clock_pins_over_bound $slow drivers [dict size $drivers] resized $resized"
}

# Sign-off bounds each port register's clock arrival at SS to 58.8 ps from the mean of all
# registers. Routing moves the tree's leaves: in the sixth pass the port registers were
# within 56.9 ps at the tree and 235 of them up to 75.4 ps early after routing. Each leaf net
# gets one buffer ahead of its early port registers, and again while any stays early; a
# late port register is only reported, since a buffer cannot make a clock earlier.
proc port_registers {} {
  set found {}
  foreach port [get_ports {m2s_* s2m_* dispatch_*}] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins { dict set found [get_full_name [$pin instance]] 1 }
  }
  return $found
}

proc port_arrivals {corner ports} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set all {}
  set arrivals {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    set time [dict get $corners $corner]
    lappend all $time
    if {[dict exists $ports [get_full_name [$pin instance]]]} { lappend arrivals [get_full_name $pin] $time }
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $arrivals]
}

proc port_skew_repair {corner bound cell} {
  set ports [port_registers]
  set inserted 0
  for {set round 1} {$round <= 3} {incr round} {
    lassign [port_arrivals $corner $ports] mean arrivals
    set early [dict create]
    set late 0
    set worst 0
    foreach {pin time} $arrivals {
      set off [expr {($time - $mean) * 1e12}]
      if {abs($off) > abs($worst)} { set worst $off }
      if {$off > $bound} { incr late }
      if {$off >= -$bound} continue
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    puts [format "FIGURE eco port_skew round %d mean_ps %.1f worst_off_ps %.1f early %d late %d" \
      $round [expr {$mean * 1e12}] $worst [llength [concat {*}[dict values $early]]] $late]
    if {![dict size $early]} break
    dict for {net pins} $early {
      set tag "eco_skew_${inserted}"
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name $tag -net_name ${tag}_net
      incr inserted
    }
  }
  puts "FIGURE eco port_skew buffers $inserted"
}

# hold endpoints that repair_timing leaves (RSZ-0064) get delay cells at the pin
proc mend_hold {margin cell} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set ends [lmap path $paths { get_property $path endpoint }]
  set added 0
  foreach pin $ends {
    set name [get_full_name $pin]
    for {set i 0} {$i < 4 && [get_property $pin slack_min] < $margin} {incr i} {
      if {[get_property $pin slack_max] < 2 * $margin} break
      set tag "eco_hold_${::mode}_$added"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $tag -net_name ${tag}_net
      incr added
    }
    puts [format "eco hold mend %s: %.1f ps after %d cells" $name [get_property $pin slack_min] $i]
  }
  return $added
}

# before
extract $::env(RESULTS_DIR)/7_eco_before.spef
load_mode func $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before
load_mode shift $::env(RESULTS_DIR)/7_eco_before.spef
report_figures before

# what the repair may change
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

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

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# new, resized and moved cells and every net whose pins changed lose their wires
set rerouted [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    if {[string match "BUF*" $master] || [string match "HB*" $master]} { incr added }
  } elseif {[dict get $cells $name] eq [list $master {*}[$inst getLocation]]} {
    continue
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} { dict set rerouted $name $net }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "FIGURE eco cells buffers_added $added resized $resized hold_mended $mended nets_rerouted [dict size $rerouted]"

# incremental global routing on the routed database stopped in repair_timing on a net
# whose wires miss a pin (GRT-0703), so the design is routed globally after the repair,
# and the detailed router's first passes take only the nets without wires
global_route -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

# The router runs in a session of its own: beside the timer, both corners' parasitics and
# the resizer, the fifth pass's ECO ran out of the machine's 47 GB in its detailed route.
write_db $::env(RESULTS_DIR)/7_eco_grt.odb
