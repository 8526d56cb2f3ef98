# Procedures of the routed ECO's repair sessions (flow/tcl/eco.tcl, the first round on the
# flow's final database, and flow/tcl/eco2.tcl, the second round on the first one's). The
# clock tree stage (flow/tcl/clock.tcl) uses the useful-skew move.

# the prefix of the cells and nets that a round adds, so that rounds don't reuse names
if {![info exists ::eco_tag]} { set ::eco_tag eco }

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
      set tag "${::eco_tag}_skew_${inserted}"
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name $tag -net_name ${tag}_net
      lappend ::eco_edited_nets $net ${tag}_net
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
      set tag "${::eco_tag}_hold_${::mode}_$added"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $tag -net_name ${tag}_net
      incr added
    }
    puts [format "eco hold mend %s: %.1f ps after %d cells" $name [get_property $pin slack_min] $i]
  }
  return $added
}

# what the repair may change: each cell's master and place, and each net's pins
proc eco_snapshot {} {
  set ::eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::eco_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
}

# Only new and resized cells move in the detailed placement. New, resized and moved cells
# and every net whose pins changed lose their wires, the design is routed globally, and the
# database is written for the router's own session.
proc eco_finish {mended} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $::eco_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set rerouted [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::eco_cells $name]} {
      if {[string match "BUF*" $master] || [string match "HB*" $master]} { incr added }
    } elseif {[dict get $::eco_cells $name] eq [list $master {*}[$inst getLocation]]} {
      continue
    } elseif {[lindex [dict get $::eco_cells $name] 0] ne $master} {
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
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne $now} { dict set rerouted $name $net }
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
}

# --- clock pins moved up the tree (second round) ---------------------------------------

# the clock's arrival at a pin, midway between early and late, in ps at the loaded corner
proc clock_arrival_ps {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival core_clk]} { return "" }
  set times [dict get $arrival core_clk]
  if {![dict exists $times $corner]} { return "" }
  return [expr {[dict get $times $corner] * 1e12}]
}

# A register's clock pin can take its clock one level up the tree where its leaf driver is a
# buffer of the tree: the pin then joins the net that feeds that buffer. A clock gate is
# never passed, so every register stays behind the gates that it had. Returns the leaf
# buffer's output pin and the net above it, or nothing.
proc clock_parent {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} { return {} }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return {} }
  set leaf [get_cells -of_objects $drivers]
  if {![string match "BUF*" [get_property $leaf ref_name]]} { return {} }
  set inputs [get_pins -of_objects $leaf -filter "direction == input"]
  if {[llength $inputs] != 1} { return {} }
  set parent [get_nets -quiet -of_objects $inputs]
  if {$parent eq ""} { return {} }
  return [list [get_full_name $drivers] [get_full_name $parent]]
}

# moves a clock pin to the net above its leaf buffer; a leaf buffer left without loads is
# removed with its net. The nets keep placement estimates until the route. The move is undone
# when a pin of the net above would then be slower than the slew bound, since the pin may sit
# far from that net's driver (a port register at 121.4 ps of slew at TT, run eco2_seventh_pass).
# Returns 1 for a move made.
proc move_clock_pin {pin parent slew_bound} {
  set leaf_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set leaf_driver [get_pins -of_objects [get_nets $leaf_net] -filter "direction == output"]
  disconnect_pin $leaf_net $pin
  connect_pin $parent $pin
  est::estimate_parasitic_net [get_nets $parent]
  set slew 0
  foreach load [get_pins -of_objects [get_nets $parent] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  if {$slew > $slew_bound} {
    disconnect_pin $parent $pin
    connect_pin $leaf_net $pin
    est::estimate_parasitic_net [get_nets $parent]
    puts [format "eco clock move: %s stays on its leaf, %.1f ps of slew above" $pin $slew]
    return 0
  }
  lappend ::eco_edited_nets $parent
  if {![llength [get_pins -quiet -of_objects [get_nets $leaf_net] -filter "direction == input"]]} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects $leaf_driver]]]
    set net [$block findNet $leaf_net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::eco_leaves_removed
  } else {
    lappend ::eco_edited_nets $leaf_net
  }
  return 1
}

# the nets that the moves edited get placement estimates again after each change of mode,
# since the extraction read then describes their old pins
proc estimate_edited {} {
  if {![info exists ::eco_edited_nets]} return
  foreach name [lsort -unique $::eco_edited_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The late port registers sit behind overloaded drivers of the tree (in the sixth pass's ECO,
# a delay buffer of the home clock at 62 fF and 77 ps of slew, and the leaf after it at
# 97 ps of delay). Walking up each late port register's clock path, every BUFx12 whose
# output slew at the corner is over the slew bound takes BUFx24, once.
proc late_port_upsize {corner bound slew_bound} {
  set ports [port_registers]
  lassign [port_arrivals $corner $ports] mean arrivals
  set mean_ps [expr {$mean * 1e12}]
  set drivers [dict create]
  set late 0
  foreach {pin time} $arrivals {
    if {$time * 1e12 - $mean_ps <= $bound} continue
    incr late
    set at [get_pins $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
      set net [get_nets -quiet -of_objects $at]
      if {$net eq ""} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set clock_in [lsearch -inline -all -regexp [lmap p $inputs {get_full_name $p}] {/(A|CLK)$}]
      if {[llength $clock_in] != 1} break
      if {[get_property $cell ref_name] eq "BUFx12_ASAP7_75t_L" && [get_property $driver slew_max] > $slew_bound} {
        dict set drivers [get_full_name $cell] [get_property $driver slew_max]
      }
      set at [get_pins [lindex $clock_in 0]]
    }
  }
  set larger [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
  dict for {name slew} $drivers {
    puts [format "eco late port: %s at %.1f ps of slew takes BUFx24" $name $slew]
    replace_cell [get_cells $name] $larger
  }
  puts "FIGURE eco late_ports late $late drivers_resized [dict size $drivers]"
}

# Port registers later than the bound after the mean take their clock one level up, if the
# level above is not earlier than the bound before it and the setup paths into the register
# keep the margin after the gain.
proc late_port_repair {corner bound setup_margin slew_bound} {
  set ports [port_registers]
  lassign [port_arrivals $corner $ports] mean arrivals
  set mean_ps [expr {$mean * 1e12}]
  set moved 0
  set kept 0
  foreach {pin time} $arrivals {
    set off [expr {$time * 1e12 - $mean_ps}]
    if {$off <= $bound} continue
    set above [clock_parent $pin]
    if {![llength $above]} {
      puts [format "eco late port: %s %.1f ps late, no buffer above it" $pin $off]
      incr kept
      continue
    }
    lassign $above leaf parent
    set parent_driver [get_pins -of_objects [get_nets $parent] -filter "direction == output"]
    set level [clock_arrival_ps [get_full_name $parent_driver] $corner]
    set gain [expr {$time * 1e12 - $level}]
    set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set setup [worst_slack -to [get_pins $inst/D] -path_delay max]
    if {$level eq "" || $level - $mean_ps < -$bound || ($setup ne "" && $setup - $gain < $setup_margin)} {
      puts [format "eco late port: %s %.1f ps late is kept (level above %s, setup in %s)" $pin $off $level $setup]
      incr kept
      continue
    }
    if {[move_clock_pin $pin $parent $slew_bound]} {
      incr moved
    } else {
      incr kept
    }
  }
  puts "FIGURE eco late_ports moved $moved kept $kept"
}

# Useful skew: a register that launches setup misses takes its clock one level up the tree
# where that raises the worse of its two sides, the paths that it launches and the paths that
# it captures, by 5 ps or more, and its hold paths at the loaded corners keep the floor.
# Port registers are left to the port-skew steps.
proc useful_skew {corner margin hold_floor slew_bound} {
  set ports [port_registers]
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $ports $inst] || [dict exists $starts $inst]} continue
    dict set starts $inst [get_property $path slack]
  }
  set moved 0
  foreach {inst slack} [lsort -stride 2 -index 1 -real $starts] {
    set pin $inst/CLK
    if {[get_pins -quiet $pin] eq ""} continue
    set above [clock_parent $pin]
    if {![llength $above]} continue
    lassign $above leaf parent
    set parent_driver [get_pins -of_objects [get_nets $parent] -filter "direction == output"]
    set now [clock_arrival_ps $pin $corner]
    set level [clock_arrival_ps [get_full_name $parent_driver] $corner]
    if {$now eq "" || $level eq ""} continue
    set gain [expr {$now - $level}]
    if {$gain < 5} continue
    set out [worst_slack -from [get_cells $inst] -path_delay max]
    set in [worst_slack -to [get_pins $inst/D] -path_delay max]
    set hold [worst_slack -from [get_cells $inst] -path_delay min]
    if {$out eq ""} continue
    if {$in eq ""} { set in 1e6 }
    set before [expr {min($in, $out)}]
    set after [expr {min($in - $gain, $out + $gain)}]
    if {$after < $before + 5 || ($hold ne "" && $hold - $gain < $hold_floor)} {
      puts [format "eco useful skew: %s kept (gain %.1f, launch %.1f, capture %s, hold %s)" $inst $gain $out $in $hold]
      continue
    }
    if {![move_clock_pin $pin $parent $slew_bound]} continue
    puts [format "eco useful skew: %s up one level, %.1f ps earlier: launch %.1f to %.1f, capture %.1f to %.1f" \
      $inst $gain $out [expr {$out + $gain}] $in [expr {$in - $gain}]]
    incr moved
  }
  puts "FIGURE eco useful_skew candidates [dict size $starts] moved $moved"
}
