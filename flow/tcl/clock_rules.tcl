# clock spacing rules
# The tree builder gives the top nets of every clock gate's subtree double spacing. A stage
# gate's subtree spans at most STAGE_GATE_SPAN, where the spacing buys little and crowds
# the router, so only the subtrees of the port and of the root and macro gates keep it.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]]} {
      return [$master getName]
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

set kept 0
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set source [clock_source $net]
  if {$source eq $::env(STAGE_GATE) || [string match "ICGx1_*" $source]} {
    $net setNonDefaultRule NULL
    incr cleared
  } else {
    incr kept
  }
}
puts "clock spacing rules: $kept nets keep theirs, $cleared stage-gate subtree nets lose theirs"
