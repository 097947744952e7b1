#!/usr/bin/env bash
# =============================================================================
# occ_sim.sh   Netlist simulation of the clock controller and test mux
# =============================================================================
# usage: scripts/occ_sim.sh [--expect N] [--netlist FILE] [--tmux-netlist FILE]
#                           [--plain-mux] [--seed N] [--work DIR]
#   --expect N             pulses expected per occ capture (default 2). --expect 3 must fail.
#   --netlist FILE         simulate FILE (module occ in ASAP7 cells) instead of
#                          synthesising rtl/occ.sv. A broken netlist must fail.
#   --tmux-netlist FILE    the same for module clk_test_mux
#   --plain-mux            drive both mode multiplexers from test_mode itself
#                          (tests/cases/plain_mode_mux.pl). Must fail.
#   --seed N               seed of the random mode changes (default 1)
#   --work DIR             run folder (default build/cfg/occ_sim)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/cfg/occ_sim
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
LIB=$PLATFORM/lib/NLDM
MODELS=$PLATFORM/verilog/stdcell

EXPECT=2
SEED=1
PLAIN_MUX=0
declare -A NETLIST=([occ]="" [clk_test_mux]="")
USAGE="usage: $0 [--expect N] [--netlist FILE] [--tmux-netlist FILE] [--plain-mux] [--seed N] [--work DIR]"
while [ $# -gt 0 ]; do
  case $1 in
    --expect)       [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; EXPECT=$2; shift 2 ;;
    --netlist)      [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; NETLIST[occ]=$2; shift 2 ;;
    --tmux-netlist) [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; NETLIST[clk_test_mux]=$2; shift 2 ;;
    --plain-mux)    PLAIN_MUX=1; shift ;;
    --seed)         [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; SEED=$2; shift 2 ;;
    --work)         [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; BUILD=$2; shift 2 ;;
    *) echo "$USAGE"; exit 2 ;;
  esac
done
[[ $EXPECT =~ ^[0-9]+$ ]] || { echo "FAIL occ_sim: --expect takes a pulse count"; exit 1; }
[[ $SEED =~ ^[0-9]+$ ]] || { echo "FAIL occ_sim: --seed takes a number"; exit 1; }
for top in occ clk_test_mux; do
  if [ -n "${NETLIST[$top]}" ]; then
    [ -s "${NETLIST[$top]}" ] || { echo "FAIL occ_sim: netlist ${NETLIST[$top]} not found"; exit 1; }
    NETLIST[$top]=$(realpath "${NETLIST[$top]}")
  fi
done
BUILD=$(realpath -m "$BUILD")

for tool in yosys sta iverilog vvp python3 perl; do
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
# Netlists
# ----------------------------------------------------------------------------
synthesise() {
  local top=$1
  shift
  yosys -q -l ${top}_synth.log -p "
    read_liberty -lib AO_ss.lib
    read_liberty -lib INVBUF_ss.lib
    read_liberty -lib OA_ss.lib
    read_liberty -lib SIMPLE_ss.lib
    read_liberty -lib SEQ_ss.lib
    read_slang $*
    synth -top $top -flatten
    dfflibmap -liberty SEQ_ss.lib
    abc -liberty SIMPLE_ss.lib -liberty INVBUF_ss.lib -liberty AO_ss.lib -liberty OA_ss.lib
    opt_clean -purge
    write_verilog -noattr -noexpr ${top}_synth.v"
}

if [ -z "${NETLIST[occ]}" ]; then
  synthesise occ $ROOT/rtl/occ.sv $ROOT/rtl/sync_2ff.sv $ROOT/rtl/clock_gate.sv
  NETLIST[occ]=$BUILD/occ_synth.v
fi
if [ -z "${NETLIST[clk_test_mux]}" ]; then
  synthesise clk_test_mux $ROOT/rtl/clk_test_mux.sv $ROOT/rtl/sync_2ff.sv
  NETLIST[clk_test_mux]=$BUILD/clk_test_mux_synth.v
fi

# Escaped hierarchical names become plain ones, because the SDF reader of
# Icarus cannot match an escaped instance name.
for top in occ clk_test_mux; do
  perl -pe 's/\\(\S+)\s/($name = $1) =~ tr|.|_|; "$name "/ge' "${NETLIST[$top]}" > ${top}_netlist.v
  if [ $PLAIN_MUX -eq 1 ]; then
    perl $ROOT/tests/cases/plain_mode_mux.pl ${top}_netlist.v > ${top}_plain.v
    mv ${top}_plain.v ${top}_netlist.v
  fi
done

# ----------------------------------------------------------------------------
# Cell delays at SS
# ----------------------------------------------------------------------------
for top in occ clk_test_mux; do
  cat > ${top}_sdf.tcl <<TCL
foreach lib {SEQ_ss.lib INVBUF_ss.lib SIMPLE_ss.lib AO_ss.lib OA_ss.lib} { read_liberty \$lib }
read_verilog ${top}_netlist.v
link_design $top
write_sdf -no_timestamp -no_version $top.sdf
TCL
  sta -no_init -exit ${top}_sdf.tcl > ${top}_sta.log 2>&1 \
    || { echo "FAIL occ_sim: sta could not link the $top netlist (${top}_sta.log)"; exit 1; }
  python3 $ROOT/scripts/sdf_plain.py $top.sdf > ${top}_plain.sdf
done

# ----------------------------------------------------------------------------
# Simulation, occ at clk_smp and clk_est, clk_test_mux at clk_cfg and clk_fec
# ----------------------------------------------------------------------------
status=0
for run in occ:1000 occ:1250 clk_test_mux:2000 clk_test_mux:1111; do
  top=${run%:*}
  period=${run#*:}
  name=${top}_$period
  defines=""
  [ $top = clk_test_mux ] && defines="-DCLK_TEST_MUX"

  # The case analysis checks read these instances by name
  missing=""
  for cell in u_mode_inv u_func_latch u_test_and u_test_latch; do
    grep -Eq "^\s*\S+_ASAP7_75t_\S+\s+$cell\s*\(" ${top}_netlist.v || missing="$missing $cell"
  done
  if [[ $missing == *u_mode_inv* ]]; then
    echo "FAIL occ_sim: no u_mode_inv in the $top netlist"
    status=1
    continue
  fi
  if [ -n "$missing" ]; then
    echo "FAIL occ_sim: no$missing in the $top netlist"
    defines="$defines -DNO_SWITCH_CELLS"
    status=1
  fi

  iverilog -g2012 -gspecify -o $name.vvp $defines \
    -P occ_tb.PERIOD_PS=$period -P occ_tb.EXPECT=$EXPECT \
    $ROOT/tests/occ/occ_tb.sv ${top}_netlist.v \
    $MODELS/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > compile_$name.log 2>&1 \
    || { echo "FAIL occ_sim: compile error (compile_$name.log)"; status=1; continue; }
  vvp -n $name.vvp +sdf=${top}_plain.sdf +seed=$SEED > sim_$name.log 2>&1 || true

  # An SDF cell that matches no instance leaves that cell without delays,
  # so a warning fails the run like an error.
  grep -E "^(FAIL|PASS|occ_tb)|SDF (ERROR|WARNING)" sim_$name.log || true
  grep -Eq "^(PASS|FAIL) occ_tb" sim_$name.log \
    || echo "FAIL occ_sim: $name simulation ended without a result (sim_$name.log)"
  pass_line="^PASS occ_tb period $period ps"
  [ $top = clk_test_mux ] && pass_line="^PASS occ_tb clk_test_mux period $period ps"
  if grep -q "SDF \(ERROR\|WARNING\)" sim_$name.log || ! grep -q "$pass_line" sim_$name.log; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS occ_sim: $EXPECT pulses per capture at 1000 and 1250 ps, clk_test_mux at 2000 and 1111 ps, 40 test entries and exits at random phases (seed $SEED), no runt"
else
  echo "FAIL occ_sim"
fi
exit $status
