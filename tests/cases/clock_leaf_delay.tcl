# =============================================================================
# clock_leaf_delay.tcl   Clock leaf of clk_fec behind four hold buffers
# =============================================================================

read_db $::env(MUTATE_FROM)
set block [ord::get_db_block]

# Leaf net of the first pass-through flop
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_fec_pass.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no pass-through scan flop in $::env(MUTATE_FROM)"
}
set leaf   [[$flop findITerm CLK] getNet]
set driver ""
set sinks  {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
}

# Four hold buffers between the leaf buffer and its sinks, as a hold repair
# that took a clock net for a data net would leave them. They sit on the
# leaf buffer, because only their delay matters here.
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
lassign [$driver getLocation] x y
set net $leaf
for {set level 1} {$level <= 4} {incr level} {
  set buffer [odb::dbInst_create $block $master clock_leaf_delay_$level]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_leaf_delay_net_$level]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $net
  puts "clock_leaf_delay: sink [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]"
}
puts "clock_leaf_delay: [llength $sinks] sinks of [$leaf getName] behind four HB1xp67"

file mkdir [file dirname $::env(MUTATE_TO)]
write_db $::env(MUTATE_TO)
