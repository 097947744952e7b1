#!/usr/bin/env bash
# =============================================================================
# check_views.sh   Standalone SDC views against sign-off's slack
# =============================================================================
# Usage: scripts/check_views.sh VIEWS_DIR SIGNOFF_DIR
#
# Each mode's SDC at each corner is read in OpenSTA with the hand-off netlist
# and SPEF, from an empty folder, and its worst setup and hold slack must be
# within 1 ps of sign-off's figure for that mode and corner. A copy of the
# views with constraints/func.sdc as astilbe_tical_func_SS.sdc, or with a view
# removed, shows the check failing.
set -euo pipefail

views=$(realpath "${1:?usage: check_views.sh VIEWS_DIR SIGNOFF_DIR}")
signoff=$(realpath "${2:?usage: check_views.sh VIEWS_DIR SIGNOFF_DIR}")
report=$signoff/report.json
tolerance_ps=1.0
root=$(cd "$(dirname "$0")/.." && pwd)

[ -f "$report" ] || { echo "check_views: no sign-off report $report" >&2; exit 2; }
command -v sta >/dev/null || { echo "check_views: sta not found" >&2; exit 2; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# -- Libraries as the flow reads them --------------------------------------------
flow_setting() {
  make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$FLOW_HOME" WORK_HOME="$views/work" "print-$1" | sed -n "s/^$1: //p"
}
declare -A libraries
libraries[SS]=$(flow_setting SLOW_LIB_FILES)
libraries[FF]=$(flow_setting FAST_LIB_FILES)
for corner in SS FF; do
  [ -n "${libraries[$corner]}" ] || { echo "check_views: no libraries for $corner" >&2; exit 2; }
done

# Relative sources then find nothing, as in the chip's own sessions.
empty=$(mktemp -d)
logs=$views/work/check
mkdir -p "$logs"
trap 'rm -rf "$empty"' EXIT

# -- One session per mode and corner ---------------------------------------------
printf "%-8s %-6s %10s %10s %10s %10s  %s\n" mode corner setup_ps signoff hold_ps signoff verdict
failures=0
rows=0
for corner in SS FF; do
  for mode in func shift capture; do
    rows=$((rows + 1))
    name=astilbe_tical_${mode}_${corner}
    log=$logs/$name.log
    problem=""

    for file in astilbe_tical.v "astilbe_tical_$corner.spef" "$name.sdc"; do
      [ -f "$views/$file" ] || problem="missing $file"
    done
    if [ -z "$problem" ] && grep -Eq '^[[:space:]]*(source|include|read_sdc)[[:space:]]' "$views/$name.sdc"; then
      problem="$name.sdc reads another file"
    fi

    if [ -z "$problem" ]; then
      if ! (cd "$empty" && LIBRARIES="${libraries[$corner]}" NETLIST=$views/astilbe_tical.v \
            SPEF=$views/astilbe_tical_$corner.spef SDC=$views/$name.sdc \
            sta -no_init -no_splash -threads 2 -exit "$root/scripts/check_views.tcl") > "$log" 2>&1; then
        problem="sta failed, see $log"
      elif grep -Eq '^(Warning|Error|\[WARNING|\[ERROR)' "$log"; then
        problem="sta warned, see $log"
      elif ! grep -q '^unannotated loaded drivers 0$' "$log"; then
        problem="nets without parasitics, see $log"
      fi
    fi

    setup=$(awk '$1 == "worst" && $2 == "max" { print $3 }' "$log" 2>/dev/null || true)
    hold=$(awk '$1 == "worst" && $2 == "min" { print $3 }' "$log" 2>/dev/null || true)
    read -r signoff_setup signoff_hold < <(python3 - "$report" "$mode" "$corner" <<'PY' || true
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
keys = [f"{side}_slack_{sys.argv[2]}_{sys.argv[3]}_ns" for side in ("setup", "hold")]
print(" ".join(f"{figures[key] * 1000:.4f}" if key in figures else "none" for key in keys))
PY
)
    if [ -z "$problem" ]; then
      if [ -z "$setup" ] || [ -z "$hold" ]; then
        problem="no slack in $log"
      elif [ -z "${signoff_setup:-}" ] || [ "$signoff_setup" = none ] || [ "$signoff_hold" = none ]; then
        problem="no $mode $corner slack in $report"
      elif ! awk -v a="$setup" -v b="$signoff_setup" -v c="$hold" -v d="$signoff_hold" -v t="$tolerance_ps" \
             'BEGIN { exit !((a - b) <= t && (b - a) <= t && (c - d) <= t && (d - c) <= t) }'; then
        problem="differs from sign-off by more than $tolerance_ps ps"
      fi
    fi

    verdict=PASS
    if [ -n "$problem" ]; then
      verdict="FAIL  $problem"
      failures=$((failures + 1))
    fi
    printf "%-8s %-6s %10s %10s %10s %10s  %s\n" "$mode" "$corner" "${setup:--}" "${signoff_setup:--}" \
      "${hold:--}" "${signoff_hold:--}" "$verdict"
  done
done

echo "$((rows - failures)) of $rows passed"
[ "$failures" -eq 0 ]
