proc fail {message} {
  puts "VIEW CHECK FAIL: $::corner, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "$path not found or empty" }
  return $path
}

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "no corner"}]
if {$corner ni {slow fast}} { fail "VIEW_CORNER must be slow or fast" }
set design [setting DESIGN_NAME]
set source [setting VIEW_SOURCE]
set parasitics [setting VIEW_PARASITICS]

if {![info exists ::env(VIEW_SIDE)]} {
  existing [setting VIEW_LEF]
  existing [setting VIEW_LIB]
  existing $source.odb
  if {$parasitics eq "spef"} { existing $source.spef }
  set config [existing [setting VIEW_CONFIG]]
  set work [setting VIEW_WORK]
  file mkdir $work

  # the constant outputs and unread inputs have no arc in the model and no path in the block
  set listing {
import sys, tomllib
with open(sys.argv[1], "rb") as config:
    allowed = tomllib.load(config).get("allow", [])
for entry in allowed:
    if entry["what"] in ("constant_output", "unread_input"):
        print("\n".join(entry["names"]))
  }
  if {[catch {exec python3 -c $listing $config} names]} { fail "$config: [lindex [split $names \n] end]" }
  set ::env(VIEW_LEFT_OUT) [join [split [string trim $names] \n]]

  # one session for the view as the top reads it, one for the block it came from
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
  set slacks [dict create top {} flat {}]
  foreach side {top flat} {
    set ::env(VIEW_SIDE) $side
    set session [open "|[list $executable -exit -no_splash -no_init -threads $threads [info script]] 2>@1" r]
    set count ""
    while {[gets $session line] >= 0} {
      if {[string match "SLACK *" $line]} {
        set number {(-?[0-9]+\.[0-9]+|none)}
        if {![regexp "^SLACK (\\S+) (input|output) $number $number $number $number\$" $line -> port direction \
                setup hold late arrival]} {
          fail "unparsed line from the $side session: $line"
        }
        dict set slacks $side $port [list $direction $setup $hold $late $arrival]
        continue
      }
      puts $line
      if {[regexp {^PORTS (\d+)$} $line -> count]} { puts "$side session compares $count ports" }
    }
    if {[catch {close $session} message]} { fail "the $side session stopped: [lindex [split $message \n] end]" }
    if {$count eq ""} { fail "the $side session gave no port count" }
    set given [dict size [dict get $slacks $side]]
    if {$given != $count} { fail "the $side session counted $count ports but gave slacks for $given" }
  }

  set top [dict get $slacks top]
  set flat [dict get $slacks flat]
  set missing {}
  foreach port [lsort -unique [concat [dict keys $top] [dict keys $flat]]] {
    foreach side {top flat} {
      if {![dict exists [set $side] $port]} { lappend missing "$port (not in the $side session)" }
    }
  }
  if {[llength $missing]} { fail "[llength $missing] ports on one side only, such as [lrange $missing 0 4]" }
  if {![dict size $top]} { fail "no ports compared" }

  # an input's check arc is one number, taken at the slew that both sides use, so inputs
  # are held to 0.5 ps, the least difference that sign-off allows a rebuilt Liberty figure.
  # An output's table adds a load as if it sat on the driver, not behind the block's own wire
  # to the pin, so outputs get the 1% of their clock-to-output delay that it allows too.
  set worst {setup 0.0 hold 0.0}
  set spread 0.0
  set differing 0
  set unmatched {}
  set untimed {}
  dict for {port values} $top {
    lassign $values direction top_setup top_hold
    lassign [dict get $flat $port] flat_direction flat_setup flat_hold flat_late flat_arrival
    if {$direction ne $flat_direction} { lappend unmatched "$port direction" }
    if {$top_setup eq "none" && $flat_setup eq "none"} { lappend untimed $port }
    set tolerance 0.5
    if {$direction eq "output" && $flat_arrival ne "none"} {
      set tolerance [expr {max(0.5, 0.01 * $flat_arrival)}]
      set spread [expr {max($spread, $flat_late - $flat_hold)}]
    }
    foreach check {setup hold} top_slack [list $top_setup $top_hold] flat_slack [list $flat_setup $flat_late] {
      if {$top_slack eq "none" || $flat_slack eq "none"} {
        if {$top_slack ne $flat_slack} { lappend unmatched "$port $check" }
        continue
      }
      set difference [expr {$top_slack - $flat_slack}]
      if {abs($difference) > abs([dict get $worst $check])} { dict set worst $check $difference }
      if {abs($difference) > $tolerance} {
        if {!$differing} {
          puts [format "%-28s %-5s %10s %10s %10s %10s" port check "top ps" "flat ps" difference tolerance]
        }
        puts [format "%-28s %-5s %10.1f %10.1f %10.1f %10.1f" $port $check $top_slack $flat_slack $difference $tolerance]
        incr differing
      }
    }
  }
  puts [format "outputs: hold taken at the late arrival, which the block's early arrival precedes by up to %.1f ps" $spread]

  set ports [dict size $top]
  puts "FIGURE view_check_${corner}_ports $ports"
  puts [format "FIGURE view_check_%s_setup_difference_ps %.2f" $corner [dict get $worst setup]]
  puts [format "FIGURE view_check_%s_hold_difference_ps %.2f" $corner [dict get $worst hold]]
  puts [format "FIGURE view_check_%s_output_hold_spread_ps %.2f" $corner $spread]
  if {[llength $unmatched]} {
    fail "[llength $unmatched] checks are timed on one side only, such as [lrange $unmatched 0 4]"
  }
  if {[llength $untimed]} { fail "[llength $untimed] ports are timed on neither side, such as [lrange $untimed 0 4]" }
  set summary [format "worst setup %.2f ps, hold %.2f ps" [dict get $worst setup] [dict get $worst hold]]
  if {$differing} { fail "$differing checks of $ports ports differ by more than their tolerance ($summary)" }
  puts "VIEW CHECK PASS: $corner, $ports ports agree ($summary)"
  exit 0
}

source [file join [file dirname [info script]] view_constraints.tcl]
set side $::env(VIEW_SIDE)

if {$side eq "top"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  if {[catch {read_lef $::env(VIEW_LEF)} message]} { fail "$::env(VIEW_LEF): $message" }
  set kit [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach library $::env($kit) { read_liberty $library }
  if {[catch {read_liberty $::env(VIEW_LIB)} message]} { fail "$::env(VIEW_LIB): $message" }

  # a top with every signal pin of the abstract on a port of its own name
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { fail "$::env(VIEW_LEF) has no macro $design" }
  set widths [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend widths $bus $bit
      dict set directions $bus $direction
    } else {
      dict set widths $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $widths {
    set range ""
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      set low [lindex $bits 0]
      set high [lindex $bits end]
      if {$high - $low + 1 != [llength $bits]} { fail "bus $name of $::env(VIEW_LEF) has gaps" }
      set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file join $::env(VIEW_WORK) ${design}_${corner}_top.v]
  set file [open $wrapper w]
  puts $file "module ${design}_top ([join [dict keys $widths] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  if {[catch {link_design ${design}_top} message]} { fail "$wrapper does not link: $message" }

  # the abstract's signal pins and the model's pins must be the same
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} { fail "$::env(VIEW_LIB) has no single cell $design" }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] } else { lappend lef_pins [$mterm getName] }
  }
  set model_pins {}
  set ports [[lindex $cell 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} {
      if {[get_name $port] ni $supplies} { lappend model_pins [get_name $port] }
      continue
    }
    set bits [$port member_iterator]
    while {[$bits has_next]} { lappend model_pins [get_name [$bits next]] }
    $bits finish
  }
  $ports finish
  foreach {name list other missing} [list abstract $lef_pins $model_pins model model $model_pins $lef_pins abstract] {
    set only {}
    foreach pin $list {
      if {$pin ni $other} { lappend only $pin }
    }
    if {[llength $only]} { fail "[llength $only] of the $name's pins are not in the $missing, such as [lrange $only 0 4]" }
  }
} else {
  foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
  if {[catch {read_db $source.odb} message]} { fail "$source.odb cannot be read: $message" }
  if {[[ord::get_db_block] getName] ne $design} { fail "$source.odb holds [[ord::get_db_block] getName], not $design" }
}

if {[catch {view_constraints $::env(VIEW_LEFT_OUT)} compared]} { fail "$side session: $compared" }

# loads are set before the parasitics are read, since a reduced net keeps the load it was reduced with
if {$side eq "flat"} {
  if {$parasitics eq "spef"} {
    source [file join [file dirname [info script]] read_parasitics.tcl]
    read_parasitics $source.spef
  } else {
    source flow/tcl/setup.tcl
    estimate_parasitics -$parasitics
  }
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return $value
}

proc earliest {pin side} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend times $value }
  }
  if {![llength $times]} { fail "[get_full_name $pin] has a hold slack but no $side arrival" }
  return [tcl::mathfunc::min {*}$times]
}

# a clock-to-output arc holds one delay, the late arrival, and the top times hold with
# it too, so each output also gets its hold slack at the late arrival
puts "PORTS [llength $compared]"
foreach name $compared {
  set pin [sta::get_port_pin_error port [get_ports $name]]
  set direction [get_property $pin direction]
  set setup [slack $pin max]
  set hold [slack $pin min]
  set late $hold
  set arrival none
  if {$direction eq "output" && $hold ne "none"} {
    set arrival [earliest $pin max]
    set late [expr {$hold + $arrival - [earliest $pin min]}]
  }
  foreach variable {setup hold late arrival} {
    if {[set $variable] ne "none"} { set $variable [format %.3f [set $variable]] }
  }
  puts "SLACK $name $direction $setup $hold $late $arrival"
}
