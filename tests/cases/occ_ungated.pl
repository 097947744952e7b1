#!/usr/bin/env perl
# =============================================================================
# occ_ungated.pl   Controller netlist with an AND2 for the clock gate
# =============================================================================
# The gate's latch holds the enable while the clock is high. An AND2 lets
# the enable, which changes just after the rising edge, cut a pulse short.
use strict;
use warnings;

local $/;
my $netlist = <>;
$netlist =~ s/ICGx1_ASAP7_75t_R\s+(\\\S+\s+)\(\s*\.CLK\(([^)]*)\),\s*\.ENA\(([^)]*)\),\s*\.GCLK\(([^)]*)\),\s*\.SE\([^)]*\)\s*\);/AND2x2_ASAP7_75t_R $1(.A($2), .B($3), .Y($4));/
  or die "occ_ungated: no ICGx1 clock gate in the netlist\n";
print $netlist;
