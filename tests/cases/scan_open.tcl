# =============================================================================
# scan_open.tcl   Placed database with an open scan input
# =============================================================================

read_db $::env(MUTATE_FROM)
set block [ord::get_db_block]

# SI of the 200th scan flop of the pass-through left open, so chain 7 stops
set count 0
foreach inst [$block getInsts] {
  if {[string match u_fec_pass.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    if {[incr count] == 200} {
      [$inst findITerm SI] disconnect
      puts "scan_open: SI of [$inst getName] disconnected"
      break
    }
  }
}

file mkdir [file dirname $::env(MUTATE_TO)]
write_db $::env(MUTATE_TO)
