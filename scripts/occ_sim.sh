#!/usr/bin/env bash
# =============================================================================
# occ_sim.sh   Netlist simulation of the on-chip clock controller
# =============================================================================
# usage: scripts/occ_sim.sh [--expect N] [--netlist FILE] [--work DIR]
#   --expect N      pulses expected per capture (default 2). --expect 3 must fail.
#   --netlist FILE  simulate FILE (module occ in ASAP7 cells) instead of
#                   synthesising rtl/occ.sv. A broken netlist must fail.
#   --work DIR      run folder (default build/cfg/occ_sim)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/cfg/occ_sim
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
LIB=$PLATFORM/lib/NLDM
MODELS=$PLATFORM/verilog/stdcell

EXPECT=2
NETLIST=""
USAGE="usage: $0 [--expect N] [--netlist FILE] [--work DIR]"
while [ $# -gt 0 ]; do
  case $1 in
    --expect)  [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; EXPECT=$2; shift 2 ;;
    --netlist) [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; NETLIST=$2; shift 2 ;;
    --work)    [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; BUILD=$2; shift 2 ;;
    *) echo "$USAGE"; exit 2 ;;
  esac
done
[[ $EXPECT =~ ^[0-9]+$ ]] || { echo "FAIL occ_sim: --expect takes a pulse count"; exit 1; }
if [ -n "$NETLIST" ]; then
  [ -s "$NETLIST" ] || { echo "FAIL occ_sim: netlist $NETLIST not found"; exit 1; }
  NETLIST=$(realpath "$NETLIST")
fi
BUILD=$(realpath -m "$BUILD")

for tool in yosys sta iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL occ_sim: $tool not found"; exit 1; }
done

rm -rf "$BUILD"
mkdir -p "$BUILD"
cd "$BUILD"

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------
for group in AO INVBUF OA SIMPLE; do
  zcat $LIB/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > ${group}_ss.lib
done
cp $LIB/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib SEQ_ss.lib

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ -z "$NETLIST" ]; then
  yosys -q -l synth.log -p "
    read_liberty -lib AO_ss.lib
    read_liberty -lib INVBUF_ss.lib
    read_liberty -lib OA_ss.lib
    read_liberty -lib SIMPLE_ss.lib
    read_liberty -lib SEQ_ss.lib
    read_slang $ROOT/rtl/occ.sv $ROOT/rtl/sync_2ff.sv $ROOT/rtl/clock_gate.sv
    synth -top occ -flatten
    dfflibmap -liberty SEQ_ss.lib
    abc -liberty SIMPLE_ss.lib -liberty INVBUF_ss.lib -liberty AO_ss.lib -liberty OA_ss.lib
    opt_clean -purge
    write_verilog -noattr -noexpr occ_synth.v"
  NETLIST=$BUILD/occ_synth.v
fi

# Escaped hierarchical names become plain ones, because the SDF reader of
# Icarus cannot match an escaped instance name.
perl -pe 's/\\(\S+)\s/($name = $1) =~ tr|.|_|; "$name "/ge' "$NETLIST" > occ_netlist.v

# ----------------------------------------------------------------------------
# Cell delays at SS
# ----------------------------------------------------------------------------
cat > sdf.tcl <<TCL
foreach lib {SEQ_ss.lib INVBUF_ss.lib SIMPLE_ss.lib AO_ss.lib OA_ss.lib} { read_liberty \$lib }
read_verilog occ_netlist.v
link_design occ
write_sdf -no_timestamp -no_version occ.sdf
TCL
sta -no_init -exit sdf.tcl > sta.log 2>&1 || { echo "FAIL occ_sim: sta could not link the netlist (sta.log)"; exit 1; }
python3 $ROOT/scripts/sdf_plain.py occ.sdf > occ_plain.sdf

# ----------------------------------------------------------------------------
# Simulation, clk_smp and clk_est periods
# ----------------------------------------------------------------------------
status=0
for period in 1000 1250; do
  iverilog -g2012 -gspecify -o occ_tb_$period.vvp \
    -P occ_tb.PERIOD_PS=$period -P occ_tb.EXPECT=$EXPECT \
    $ROOT/tests/occ/occ_tb.sv occ_netlist.v \
    $MODELS/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > compile_$period.log 2>&1 \
    || { echo "FAIL occ_sim: compile error (compile_$period.log)"; status=1; continue; }
  vvp -n occ_tb_$period.vvp +sdf=occ_plain.sdf > sim_$period.log 2>&1 || true
  # An SDF cell that matches no instance leaves that cell without delays,
  # so a warning fails the run like an error.
  grep -E "^(FAIL|PASS|occ_tb)|SDF (ERROR|WARNING)" sim_$period.log || true
  if grep -q "SDF \(ERROR\|WARNING\)" sim_$period.log || ! grep -q "^PASS occ_tb period $period ps" sim_$period.log; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS occ_sim: $EXPECT pulses per capture at 1000 and 1250 ps, no runt"
else
  echo "FAIL occ_sim"
fi
exit $status
