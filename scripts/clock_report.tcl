# =============================================================================
# clock_report.tcl   Clock skew and insertion per domain and mode
# =============================================================================
# Run by scripts/clock_report.sh, one mode and corner a session.
# Environment: ODB, MODE (func, shift or capture), CORNER (slow or fast),
# SINKS (domain list file, written in func and read in the test modes),
# REPORT, and SPEF (optional; without it parasitics are estimated from
# placement).

set odb    $::env(ODB)
set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set sinks_file $::env(SINKS)

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${tag}_*.lib*]] {
  if {[string match *FAKE* $lib] || [string match *_SRAM_* $lib]} {
    continue
  }
  read_liberty $lib
}

foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_db $odb

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)

  # A SPEF of another database reads without an error, and the nets that it
  # misses then time as if they had no wire. Every driver with a load must
  # be annotated in full.
  set listing [file rootname $report]_unannotated.txt
  report_parasitic_annotation -report_unannotated > $listing
  set block   [ord::get_db_block]
  set section ""
  set missing {}
  set stream  [open $listing]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend missing $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set iterm [$block findITerm $name]
      set bterm [$block findBTerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } elseif {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        puts stderr "clock_report: no pin $name, from $listing"
        exit 2
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        if {$iterm ne "NULL"} {
          incr loads [llength [$net getBTerms]]
        }
      }
      if {$loads > 0} {
        lappend missing $name
      }
    } else {
      puts stderr "clock_report: unparsed line in $listing: $line"
      exit 2
    }
  }
  close $stream
  if {$section ne "partial"} {
    puts stderr "clock_report: no annotation summary in $listing"
    exit 2
  }
  if {[llength $missing] > 0} {
    puts stderr "clock_report: $mode $corner: [llength $missing] driven nets without full parasitics in $::env(SPEF), such as [lrange $missing 0 2]"
    exit 2
  }
} else {
  # Clock wires are estimated on M6, where the flow routes them. The
  # platform's clock wire model is four times as resistive.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The timing is updated in full before any arrival is read. With a SPEF
# loaded, reading an arrival first crashed OpenSTA in shift mode.
report_worst_slack -max

# -----------------------------------------------------------------------------
# Domain of every clock sink
# -----------------------------------------------------------------------------
# In func each sink has exactly its domain's clock. The test modes run every
# domain on scan_clk, so they reuse the func sort from the sinks file.
set domains {clk_smp clk_est clk_cfg clk_fec}

if {$mode eq "func"} {
  set listing [open $sinks_file w]
  foreach domain $domains {
    set names {}
    foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
      lappend names [get_full_name $pin]
    }
    if {[llength $names] == 0} {
      puts stderr "clock_report: no sinks on $domain"
      exit 2
    }
    puts $listing [list $domain $names]
  }
  close $listing
}

if {![file exists $sinks_file]} {
  puts stderr "clock_report: missing sinks file $sinks_file (run func first)"
  exit 2
}

set listing [open $sinks_file r]
while {[gets $listing line] >= 0} {
  set sinks([lindex $line 0]) [lindex $line 1]
}
close $listing

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Insertion is the late arrival from the clock port's edge. Skew compares late
# arrivals only, so the OCV spread between early and late is not counted twice.
set out [open $report w]

foreach domain $domains {
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  set missing 0

  foreach name $sinks($domain) {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e9 || $late < -1e9} {
      incr missing
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
  }

  # A sink that no clock reaches is an error, never a skip.
  if {$missing > 0} {
    puts stderr "clock_report: $mode $corner $domain: $missing sinks without a clock arrival"
    exit 2
  }

  puts $out [format "%s %s %s %d %.1f %.1f %.1f %s %s" \
    $mode $corner $domain [llength $sinks($domain)] \
    $latest $earliest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
}

close $out
puts "clock_report: wrote $report"
