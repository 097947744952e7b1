# =============================================================================
# scan_swap.tcl   Replace plain flops with scan flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Reset synchronisers and clock selectors stay out of the chains.
set excluded {u_rst_* u_occ_* u_tmux_*}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  # The scan flop has two more pins, so swapMaster refuses it: the flop is
  # created again under the same name with its nets.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Negative-edge or asynchronous flops would escape the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFL|DFFASR|ASYNC)} $master_name]} {
    lappend kept [$inst getName]
  }
}

utl::info FLW 902 "scan swap: $swapped flops to SDFH, [llength $kept] left out"
foreach name $kept {
  puts "  not scanned: $name"
}
