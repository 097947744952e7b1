#!/usr/bin/env bash
# =============================================================================
# views_manifest.sh   Table of the hand-off views and their origin
# =============================================================================
# Usage: flow/views_manifest.sh VIEWS_DIR RESULTS_DIR > VIEWS_DIR/MANIFEST
set -euo pipefail

views=${1:?usage: views_manifest.sh VIEWS_DIR RESULTS_DIR}
run=$(realpath "${2:?usage: views_manifest.sh VIEWS_DIR RESULTS_DIR}")
root=$(cd "$(dirname "$0")/.." && pwd)

commit=$(git -C "$root" rev-parse HEAD)
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  commit="$commit-dirty"
fi

# -- Views -----------------------------------------------------------------------
rows=(
  "astilbe_tical.gds          layout          all  all"
  "astilbe_tical.lef          abstract        all  all"
  "astilbe_tical.v            netlist         all  all"
  "astilbe_tical_physical.v   netlist_physical all all"
  "astilbe_tical_SS.spef      parasitics      all  SS"
  "astilbe_tical_FF.spef      parasitics      all  FF"
)
for corner in SS FF; do
  for mode in func shift capture; do
    rows+=("astilbe_tical_${mode}_${corner}.sdc constraints $mode $corner")
    rows+=("astilbe_tical_${mode}_${corner}.lib timing_model $mode $corner")
  done
done

printf "%-28s %-16s %-8s %-7s %-47s %s\n" file view mode corner commit run
for row in "${rows[@]}"; do
  read -r file view mode corner <<< "$row"
  [ -s "$views/$file" ] || { echo "views_manifest: missing $views/$file" >&2; exit 2; }
  printf "%-28s %-16s %-8s %-7s %-47s %s\n" "$file" "$view" "$mode" "$corner" "$commit" "$run"
done
