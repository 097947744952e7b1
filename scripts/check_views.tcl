# =============================================================================
# check_views.tcl   Worst slack of one mode on the hand-off views
# =============================================================================
# Run by scripts/check_views.sh in OpenSTA, one mode and corner a session.
# Environment: LIBRARIES, NETLIST, SPEF and SDC.

if {[catch {

  suppress_msg 1212
  foreach library $::env(LIBRARIES) {
    read_liberty $library
  }

  read_verilog $::env(NETLIST)
  link_design astilbe_tical
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)

  # -----------------------------------------------------------------------------
  # Parasitics and slack
  # -----------------------------------------------------------------------------
  # A driver without loads has no wire and no parasitics, which is fine.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $listing]} {
    error "cannot read report_parasitic_annotation"
  }

  set unannotated 0
  foreach line [lrange [split $listing \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "cannot find the unannotated driver $name"
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      puts "unannotated $name"
      incr unannotated
    }
  }
  puts "unannotated loaded drivers $unannotated"

  foreach side {max min} {
    puts [format "worst %s %.4f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }

} message]} {
  puts "check_views: $message"
  exit 1
}
