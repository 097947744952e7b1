# =============================================================================
# expect.sh   Case runner for the tests of the project's checks
# =============================================================================
# Sourced by the scripts beside it, after they set WORK. A case runs one
# command into its own log, and expect judges the exit status and the lines
# that the log must hold. A bad input passes its case only by failing.

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
CHECKS_WORK=$(realpath -m "${CHECKS_WORK:-$ROOT/build/checks}")
failures=0
cases=0

# run_case NAME DESCRIPTION COMMAND...
run_case() {
  case_name=$1
  case_text=$2
  shift 2
  case_log=$WORK/$case_name.log
  local start=$SECONDS
  "$@" > "$case_log" 2>&1
  case_status=$?
  case_seconds=$((SECONDS - start))
}

# expect pass|fail|any PATTERN...
expect() {
  local want=$1
  shift
  local missing=""
  local pattern
  for pattern in "$@"; do
    grep -Eq -- "$pattern" "$case_log" || missing="$missing /$pattern/"
  done
  local status_ok=1
  [ "$want" = pass ] && [ $case_status -ne 0 ] && status_ok=0
  [ "$want" = fail ] && [ $case_status -eq 0 ] && status_ok=0
  cases=$((cases + 1))
  if [ $status_ok -eq 1 ] && [ -z "$missing" ]; then
    printf "PASS  %-16s %s: status %d in %d s\n" "$case_name" "$case_text" $case_status $case_seconds
    for pattern in "$@"; do
      printf "      %s\n" "$(grep -Em1 -- "$pattern" "$case_log")"
    done
  else
    failures=$((failures + 1))
    printf "FAIL  %-16s %s: status %d in %d s, expected %s\n" "$case_name" "$case_text" $case_status $case_seconds "$want"
    [ -n "$missing" ] && printf "      missing%s\n" "$missing"
    printf "      log %s\n" "$case_log"
  fi
  return 0
}

# finish CHECK
finish() {
  echo "$1: $cases cases, $((cases - failures)) as expected, $failures not"
  [ $failures -eq 0 ]
}
