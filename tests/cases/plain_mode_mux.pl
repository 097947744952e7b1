#!/usr/bin/env perl
# =============================================================================
# plain_mode_mux.pl   Mode multiplexer selected by test_mode directly
# =============================================================================
# The arms of u_mode_mux take test_mode and the output of u_mode_inv instead
# of the latched enables, as in the mode multiplexer before the glitch-free
# switch. The latches stay in the netlist, so only the pulse checks see the
# change.
use strict;
use warnings;

local $/;
my $netlist = <>;

my ($mode, $mode_n) = $netlist =~ /INVx\w+_ASAP7_75t_\w+\s+u_mode_inv\s*\(\s*\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)\s*\);/
  or die "plain_mode_mux: no u_mode_inv in the netlist\n";
$netlist =~ s/(AO22x\w+_ASAP7_75t_\w+\s+u_mode_mux\s*\(\s*\.A1\()[^)]*(\),\s*\.A2\([^)]*\),\s*\.B1\()[^)]*(\))/$1$mode$2$mode_n$3/
  or die "plain_mode_mux: no u_mode_mux in the netlist\n";
print $netlist;
