# Stage-gate clones on the scan_en nets read up to 330.4 ps of slew at SS against the 320 ps
# limit after a full route (run eco2_sixth_pass), from the wire of a buffer that drives 24
# gates across the core. Each net with input pins over the bound gets a buffer at the
# centre of those pins, which then drives them. A single pin over the bound is at the end of
# a long wire from a weak driver (a hold buffer, run eco2_seventh_pass), so its buffer goes
# halfway along that wire instead. A data pin is left alone unless its setup slack keeps
# setup_keep.
proc slew_repair {bound setup_keep} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $bound} continue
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
    set x [expr {$xs / [llength $pins]}]
    set y [expr {$ys / [llength $pins]}]
    set source [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $pins] == 1 && [llength $source] == 1} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $source]] getLocation] source_x source_y
      set x [expr {($x + $source_x) / 2}]
      set y [expr {($y + $source_y) / 2}]
    }
    set tag "${::eco_tag}_slew_$added"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name $tag -net_name ${tag}_net
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco slew: $net, [llength $pins] pins behind [$inst getName]"
    lappend ::eco_edited_nets $net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr added
  }
  puts "FIGURE eco slew nets [dict size $nets] buffers $added"
}
