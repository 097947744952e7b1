#!/usr/bin/env bash
# =============================================================================
# occ_netlist_sim.sh   Routed controller simulation at SS and FF
# =============================================================================
# usage: scripts/occ_netlist_sim.sh [--out DIR] [--stuck-count OCC] [--plain-mux]
#                                   ODB [SPEF_SS SPEF_FF]
#   Without the two SPEF files the database is extracted here. OCC_SDC names
#   the constraints for the delays, constraints/capture.sdc by default.
#   --stuck-count OCC  bit 0 of the pulse counter of OCC (u_occ_smp or
#                      u_occ_est) reads 1 in the simulated netlist, so OCC
#                      passes one pulse per capture. This bad input must fail.
#   --plain-mux        every u_mode_mux selects by test_mode directly in the
#                      simulated netlist, as an AO22 without the switch's
#                      latches. This bad input must fail on runts.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
NETLIST_TIMEOUT=900
SIM_TIMEOUT=300
SEED=1
TRIALS=40

OUT=$ROOT/build/occ_netlist
STUCK=""
PLAIN_MUX=""
SDC=${OCC_SDC:-constraints/capture.sdc}
USAGE="usage: $0 [--out DIR] [--stuck-count OCC] [--plain-mux] ODB [SPEF_SS SPEF_FF]"
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)         [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; OUT=$2; shift 2 ;;
    --stuck-count) [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; STUCK=$2; shift 2 ;;
    --plain-mux)   PLAIN_MUX=1; shift ;;
    -*)            echo "$USAGE"; exit 2 ;;
    *)             positional+=("$1"); shift ;;
  esac
done
if [ ${#positional[@]} -ne 1 ] && [ ${#positional[@]} -ne 3 ]; then
  echo "$USAGE"
  exit 2
fi
if [ -n "$STUCK" ] && [ "$STUCK" != u_occ_smp ] && [ "$STUCK" != u_occ_est ]; then
  echo "FAIL occ_netlist_sim: --stuck-count takes u_occ_smp or u_occ_est"
  exit 2
fi

fail() {
  echo "FAIL occ_netlist_sim: $1"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
for tool in openroad iverilog vvp python3 make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

ODB=${positional[0]}
[ -f "$ODB" ] || fail "database $ODB not found"
ODB=$(realpath "$ODB")
SPEF_SS=""
SPEF_FF=""
if [ ${#positional[@]} -eq 3 ]; then
  for spef in "${positional[1]}" "${positional[2]}"; do
    [ -f "$spef" ] || fail "parasitics $spef not found"
  done
  SPEF_SS=$(realpath "${positional[1]}")
  SPEF_FF=$(realpath "${positional[2]}")
fi

# The SDC paths are relative to the project root.
( cd "$ROOT" && [ -f "$SDC" ] ) || fail "constraints $SDC not found"
SDC=$(cd "$ROOT" && realpath "$SDC")

TESTBENCH=$ROOT/tests/occ/occ_netlist_tb.sv
[ -f "$TESTBENCH" ] || fail "$TESTBENCH not found"
CELL_MODELS=""
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls $MODELS/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $MODELS"
  CELL_MODELS="$CELL_MODELS $model"
done

# Library lists of the flow's slow and fast corners
FLOW_SETTINGS="--no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$ROOT/flow/config.mk FLOW_HOME=$FLOW_HOME"
SLOW_LIBS=$(make $FLOW_SETTINGS print-SLOW_LIB_FILES 2> /dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
FAST_LIBS=$(make $FLOW_SETTINGS print-FAST_LIB_FILES 2> /dev/null | sed -n 's/^FAST_LIB_FILES: //p')
[ -n "$SLOW_LIBS" ] && [ -n "$FAST_LIBS" ] || fail "no library lists from the flow settings"
for lib in $SLOW_LIBS $FAST_LIBS; do
  [ -f "$lib" ] || fail "library $lib not found"
done

mkdir -p "$OUT"
OUT=$(realpath "$OUT")
rm -rf "$OUT/models"
rm -f "$OUT"/{occ_cut.v,occ_cells.txt,occ_fault.svh,occ_rewire.txt,slow_full.sdf,fast_full.sdf,SS.sdf,FF.sdf,extracted.spef}
rm -f "$OUT"/{netlist.log,build.log,sim_SS.log,sim_FF.log,occ_netlist_tb.vvp}
START=$SECONDS

# -----------------------------------------------------------------------------
# Cut netlist and corner SDF
# -----------------------------------------------------------------------------
cd "$ROOT"
OCC_ODB=$ODB OCC_WORK=$OUT OCC_STUCK=$STUCK OCC_PLAIN_MUX=$PLAIN_MUX OCC_SDC=$SDC \
OCC_SPEF_SLOW=$SPEF_SS OCC_SPEF_FAST=$SPEF_FF OCC_SLOW_LIBS=$SLOW_LIBS OCC_FAST_LIBS=$FAST_LIBS \
  timeout $NETLIST_TIMEOUT openroad -no_init -no_splash -threads 2 -exit scripts/occ_netlist.tcl \
  > "$OUT/netlist.log" 2>&1
status=$?
grep -E "^(FAIL|occ_netlist)" "$OUT/netlist.log"
[ $status -eq 124 ] && fail "openroad timed out after $NETLIST_TIMEOUT s (netlist.log)"
[ $status -eq 0 ] || fail "openroad stopped with status $status (netlist.log)"
grep -q "^\[ERROR" "$OUT/netlist.log" && fail "openroad reported an error (netlist.log)"
for file in occ_cut.v occ_cells.txt occ_fault.svh slow_full.sdf fast_full.sdf; do
  [ -s "$OUT/$file" ] || fail "openroad wrote no $file (netlist.log)"
done

cd "$OUT"
[ -f occ_rewire.txt ] || fail "openroad wrote no occ_rewire.txt (netlist.log)"
python3 $ROOT/scripts/sdf_cut.py occ_cells.txt slow_full.sdf max occ_rewire.txt > SS.sdf || fail "SS SDF not cut"
python3 $ROOT/scripts/sdf_cut.py occ_cells.txt fast_full.sdf min occ_rewire.txt > FF.sdf || fail "FF SDF not cut"
rm -f slow_full.sdf fast_full.sdf extracted.spef
CUT=$SECONDS

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The kit models resolve 10 ps. Runtime copies at 1 ps show the widths of
# short pulses.
mkdir -p models
for model in $CELL_MODELS; do
  sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' $model > models/$(basename $model)
done

iverilog -g2012 -gspecify -ginterconnect -I "$OUT" -o occ_netlist_tb.vvp \
  $TESTBENCH occ_cut.v models/*.v > build.log 2>&1 \
  || fail "compile error (build.log)"

# -----------------------------------------------------------------------------
# Simulation per corner
# -----------------------------------------------------------------------------
# SS takes the latest delay of each arc and FF the earliest.
DOMAINS="smp est cfg fec"
REPORTS=(capture shift "test entry" insertion shortest)
failures=0
for corner in SS FF; do
  timeout $SIM_TIMEOUT vvp -n occ_netlist_tb.vvp -sdf-warn +sdf=$corner.sdf \
    +seed=$SEED +trials=$TRIALS > sim_$corner.log 2>&1
  status=$?
  grep -E "^(PASS|FAIL|clk_)" sim_$corner.log | sed "s/^/$corner /"

  problem=""
  unparsed=$(grep -cvE "^(PASS clk_|FAIL clk_|clk_(smp|est|cfg|fec): |occ_netlist_tb: |.*\\\$finish called)" sim_$corner.log)
  annotation=$(grep -c "SDF" sim_$corner.log)
  summary=$(grep -E "^occ_netlist_tb: seed $SEED, $TRIALS trials, [0-9]+ mode changes, [0-9]+ errors$" sim_$corner.log)
  passed=$(grep -cE "^PASS clk_(smp|est|cfg|fec)$" sim_$corner.log)
  missing=""
  for domain in $DOMAINS; do
    for report in "${REPORTS[@]}"; do
      [ $(grep -cE "^clk_$domain: $report " sim_$corner.log) -eq 1 ] || missing="$missing clk_$domain $report,"
    done
  done
  if [ $status -eq 124 ]; then
    problem="timed out after $SIM_TIMEOUT s"
  elif [ $status -ne 0 ]; then
    problem="simulator stopped with status $status"
  elif [ $annotation -gt 0 ]; then
    problem="$annotation SDF messages"
  elif [ $unparsed -gt 0 ]; then
    problem="$unparsed unparsed lines"
  elif [ -z "$summary" ] || [ -n "$missing" ]; then
    problem="summary lines missing:${missing%,}"
    [ -z "$missing" ] && problem="summary line missing"
  fi
  if [ -n "$problem" ]; then
    echo "FAIL occ_netlist_sim $corner: $problem (sim_$corner.log)"
    failures=$((failures + 1))
    continue
  fi

  # All four roots added up, with runts by mode change
  bursts=$(grep -E "^clk_(smp|est): capture " sim_$corner.log | awk '{ right += $3; all += $5 } END { print right " of " all }')
  quiet=$(grep -E "^clk_(cfg|fec): capture " sim_$corner.log | awk '{ right += $3; all += $5 } END { print right " of " all }')
  entries=$(grep -E "^clk_[a-z]+: test entry " sim_$corner.log | awk '{ right += $4; all += $6 } END { print right " of " all }')
  exits=$(grep -oE "test exit [0-9]+ of [0-9]+" sim_$corner.log | awk '{ right += $3; all += $5 } END { print right " of " all }')
  runts=$(grep -E "^clk_[a-z]+: shortest " sim_$corner.log | grep -oE "\([0-9]+ of [0-9]+" | tr -d '(' \
    | awk '{ runts[(NR - 1) % 4] += $1; all[(NR - 1) % 4] += $3 }
           END { printf "func->shift %d of %d, shift->capture %d of %d, capture->shift %d of %d, shift->func %d of %d",
                 runts[0], all[0], runts[1], all[1], runts[2], all[2], runts[3], all[3] }')
  errors=$(echo "$summary" | awk '{ print $(NF - 1) }')
  line="$bursts captures with 2 pulses and $quiet with none, test entries $entries, exits $exits, runts at $runts"
  if [ $passed -eq 4 ] && [ "$errors" -eq 0 ]; then
    echo "PASS occ_netlist_sim $corner: $line"
  else
    echo "FAIL occ_netlist_sim $corner: $line, $errors faults (sim_$corner.log)"
    failures=$((failures + 1))
  fi
done

echo "occ_netlist_sim: netlist and SDF $((CUT - START)) s, simulation $((SECONDS - CUT)) s, run folder $OUT"
[ $failures -eq 0 ]
