proc read_parasitics {spef} {
  if {[catch {read_spef $spef} message]} { fail "$spef: $message" }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { fail "unparsed parasitic annotation report: $report" }

  # drivers with no load (dummy clock loads, unused macro outputs and port bits) need none
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "Unannotated*" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "unannotated driver $name is not in the design" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} { incr loads }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { incr loads }
    }
    if {$loads} { lappend missing $name }
  }
  puts "parasitics $spef: $count drivers without parasitics, [llength $missing] of them loaded"
  if {[llength $missing]} {
    fail "$spef leaves [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
  }
}
