#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# views_trial.sh  Integration trial: the block's ports timed from the views, against the block's own
# ---------------------------------------------------------------------------
#
# For each mode (func, shift) and corner (slow, fast), one OpenROAD session a case:
#   top    the views in a fresh session with a small top netlist, as the chip's owner reads them
#   block  the block's own timing at its ports, as the sign-off command times it
# (scripts/views_trial.tcl), then scripts/views_compare.py. The trial fails when a session fails
# (a read that warns, a link that fails), when a port is timed on one side only, or when a port's
# slack through the model is negative.
#
# Usage: scripts/views_trial.sh OUT_DIR   (FLOW_BLOCK and FLOW_OUT set, as make sets them)

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: views_trial.sh OUT_DIR}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/compare.txt

cases=()
for mode in func shift; do
  for corner in slow fast; do
    for side in block top; do
      log=$out/${side}_${mode}_$corner.log
      TRIAL_SIDE=$side TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_OUT=$out \
        openroad -no_init -exit scripts/views_trial.tcl > "$log" 2>&1 \
        || { tail -20 "$log"; echo "views_trial: FAIL, the $side session of $mode $corner failed, see $log"; exit 1; }
      grep "^views_trial: $side" "$log"
    done
    cases+=("$mode" "$corner")
  done
done

"$python" scripts/views_compare.py "$out" "${cases[@]}"

problems=$(grep -c "timed on one side only" "$out/compare.txt" || true)
negative=$(awk -F'\t' '!/^#/ && (($3 != "-" && $3 < 0) || ($4 != "-" && $4 < 0)) { print FILENAME ": " $1 }' "$out"/top_*.tsv)
if (( problems )); then
  echo "views_trial: FAIL, $problems port groups timed on one side only (see $out/compare.txt)"
  exit 1
fi
if [[ -n $negative ]]; then
  echo "views_trial: FAIL, negative slack through the model:"
  echo "$negative"
  exit 1
fi
echo "views_trial: PASS, 4 cases read cleanly and every port is timed through the model; $out/compare.txt"
