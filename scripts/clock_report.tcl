proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {![info exists ::env(RESULTS_DIR)]} { fail "no $name and no RESULTS_DIR" }
  return $::env(RESULTS_DIR)/$default
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "$path not found or empty" }
  return $path
}

set database [existing [input CLOCK_DB 6_final.odb]]
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) eq "1"}]
if {!$estimate} { set spef [existing [input CLOCK_SPEF 6_final.spef]] }
set sdc [existing [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]]
set groups {core_registers port_registers macros mgmt_registers}
set corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}

if {![info exists ::env(CLOCK_CORNER)]} {
  # each corner gets a session of its own, because a fast library read beside the slow one
  # mixes their delays
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
  set figures [dict create]
  foreach {corner variable} $corners {
    set ::env(CLOCK_CORNER) $corner
    set session [open "|[list $executable -exit -no_splash -no_init -threads $threads [info script]] 2>@1" r]
    while {[gets $session line] >= 0} {
      puts $line
      if {[regexp {^FIGURE clock_(\S+) (\S+)$} $line -> name value]} { dict set figures $name $value }
    }
    if {[catch {close $session} message]} { fail "the $corner session stopped: [lindex [split $message \n] end]" }
    foreach group $groups {
      foreach figure {count min_ps max_ps mean_ps spread_ps off_mean_ps} {
        if {![dict exists $figures ${corner}_${group}_$figure]} { fail "the $corner session gave no ${group} $figure" }
      }
    }
  }
  puts "CLOCK REPORT PASS: [llength $groups] groups at [expr {[llength $corners] / 2}] corners"
  exit 0
}

# one corner
set corner $::env(CLOCK_CORNER)
if {![dict exists $corners $corner]} { fail "unknown corner $corner" }
set variable [dict get $corners $corner]
foreach name [list $variable ADDITIONAL_LIBS] {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach lib [concat $::env($variable) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
if {[catch {read_db $database} message]} { fail "$database cannot be read: $message" }

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "clkbuf*" [$inst getName]]} { incr buffers }
}
if {!$buffers} { fail "$database has no clock tree" }
puts "FIGURE clock_${corner}_tree_buffers $buffers"

# functional constraints against the built tree
set ::clock_tree_built 1
if {$estimate} {
  source flow/tcl/setup.tcl
  estimate_parasitics -placement
}
if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }
set_propagated_clock [all_clocks]
if {$estimate} {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  source [file join [file dirname [info script]] read_parasitics.tcl]
  read_parasitics $spef
}

# latency of the active edge at every register, midway between early and late
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk mgmt_clk} {
  if {![dict exists $latencies $clock]} { fail "$clock reaches no register through a propagated tree" }
}

proc instance_times {pins} {
  set times [dict create]
  dict for {pin by_corner} $pins {
    if {[dict size $by_corner] != 1} { fail "[get_full_name $pin] has [dict size $by_corner] corners" }
    dict set times [get_name [$pin instance]] [lindex $by_corner 1]
  }
  return $times
}
set core [instance_times [dict get $latencies core_clk]]
set mgmt [instance_times [dict get $latencies mgmt_clk]]

# registers on port paths
set port_instances {}
foreach port [get_ports {m2s_* s2m_* dispatch_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    lappend port_instances [get_name [$pin instance]]
  }
}
# clock gates on port paths are left out, since they are no sinks of the tree
set port_times {}
set gates 0
foreach inst [lsort -unique $port_instances] {
  if {[dict exists $core $inst]} {
    lappend port_times [dict get $core $inst]
    continue
  }
  set gate 0
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    if {[sta::is_clock $pin]} { set gate 1 }
  }
  if {!$gate} { fail "$inst is on a port path but is no register on core_clk" }
  incr gates
}
puts "FIGURE clock_${corner}_port_clock_gates $gates"

# macro clock pins
set macro_times {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk]} { fail "[$inst getName]/clk is not reached by core_clk" }
  lappend macro_times [lindex [dict get $arrival core_clk] 1]
}

set core_times [dict values $core]
set mgmt_times [dict values $mgmt]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set mgmt_mean [expr {[tcl::mathop::+ {*}$mgmt_times] / [llength $mgmt_times]}]
puts [format "FIGURE clock_%s_core_clk_period_ps %.1f" $corner [expr {[[sta::find_clock core_clk] period] * 1e12}]]
foreach {group times mean} [list core_registers $core_times $core_mean port_registers $port_times $core_mean \
                               macros $macro_times $core_mean mgmt_registers $mgmt_times $mgmt_mean] {
  if {![llength $times]} { fail "no $group found" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "FIGURE clock_${corner}_${group}_count [llength $times]"
  foreach {figure value} [list min_ps $low max_ps $high mean_ps $average spread_ps [expr {$high - $low}] \
                            off_mean_ps [expr {max($high - $mean, $mean - $low)}]] {
    puts [format "FIGURE clock_%s_%s_%s %.1f" $corner $group $figure [expr {$value * 1e12}]]
  }
}
