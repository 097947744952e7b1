#!/usr/bin/env bash
# =============================================================================
# clock_report.sh   Skew and insertion check in every mode and corner
# =============================================================================
# Usage: scripts/clock_report.sh ODB OUT_DIR [SPEF_SLOW SPEF_FAST]
#        [--skew-limit PS] [--insertion-limit PS]
# A tighter limit given by flag shows the check failing on a good database.
set -euo pipefail

skew_limit=80
insertion_limit=350
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --skew-limit)      skew_limit=$2; shift 2 ;;
    --insertion-limit) insertion_limit=$2; shift 2 ;;
    *)                 positional+=("$1"); shift ;;
  esac
done

for limit in "$skew_limit" "$insertion_limit"; do
  [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "clock_report: limit '$limit' is not a number of ps" >&2; exit 2; }
done

[ ${#positional[@]} -le 4 ] || { echo "usage: clock_report.sh ODB OUT_DIR [SPEF_SLOW SPEF_FAST]" >&2; exit 2; }
odb=${positional[0]:?usage: clock_report.sh ODB OUT_DIR [SPEF_SLOW SPEF_FAST]}
out=${positional[1]:?usage: clock_report.sh ODB OUT_DIR [SPEF_SLOW SPEF_FAST]}
spef_slow=${positional[2]:-}
spef_fast=${positional[3]:-}

[ -f "$odb" ] || { echo "clock_report: no database $odb" >&2; exit 2; }
if [ -n "$spef_slow$spef_fast" ]; then
  for spef in "$spef_slow" "$spef_fast"; do
    [ -s "$spef" ] || { echo "clock_report: no parasitics file '$spef' (give both corners or none)" >&2; exit 2; }
  done
fi
command -v openroad >/dev/null || { echo "clock_report: openroad not found" >&2; exit 2; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# -- One session per mode and corner -------------------------------------------
for corner in slow fast; do
  spef=$spef_slow
  [ "$corner" = fast ] && spef=$spef_fast
  for mode in func shift capture; do
    ODB=$odb MODE=$mode CORNER=$corner SPEF=$spef \
    SINKS=$out/sinks_$corner.txt REPORT=$out/${mode}_${corner}.txt \
      openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
      > "$out/${mode}_${corner}.log" 2>&1 \
      || { grep -E "^(clock_report|Error):" "$out/${mode}_${corner}.log" >&2
           echo "clock_report: $mode $corner failed, see $out/${mode}_${corner}.log" >&2; exit 2; }
    [ -s "$out/${mode}_${corner}.txt" ] \
      || { echo "clock_report: $mode $corner wrote no report" >&2; exit 2; }
  done
done

# -- Judge against the limits ----------------------------------------------------
summary=$out/summary.txt
printf "%-8s %-5s %-8s %6s %10s %8s  %s\n" mode corner domain sinks insert_ps skew_ps verdict > "$summary"
failures=0
rows=0
number='^-?[0-9]+\.[0-9]+$'
for corner in slow fast; do
  for mode in func shift capture; do
    while read -r m c domain sinks latest earliest skew latest_pin earliest_pin; do
      if ! [[ $m == "$mode" && $c == "$corner" && $sinks =~ ^[0-9]+$ &&
              $latest =~ $number && $earliest =~ $number && $skew =~ $number ]]; then
        echo "clock_report: unparsed line in $out/${mode}_${corner}.txt: $m $c $domain $sinks $latest $earliest $skew" >&2
        exit 2
      fi
      rows=$((rows + 1))
      verdict=PASS
      if awk -v a="$latest" -v b="$insertion_limit" -v s="$skew" -v t="$skew_limit" \
           'BEGIN { exit !(a > b || s > t) }'; then
        verdict=FAIL
        failures=$((failures + 1))
      fi
      printf "%-8s %-5s %-8s %6d %10.1f %8.1f  %s\n" \
        "$m" "$c" "$domain" "$sinks" "$latest" "$skew" "$verdict" >> "$summary"
    done < "$out/${mode}_${corner}.txt"
  done
done

cat "$summary"
if [ "$rows" -ne 24 ]; then
  echo "clock_report: expected 24 rows, read $rows" >&2
  exit 2
fi
echo "$((24 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
