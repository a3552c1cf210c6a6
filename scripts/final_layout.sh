#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# final_layout.sh  Floorplan and scan targets on the final database
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

name=final_layout
out=${CHECK_WORK:-build/checks}

result() {
  echo "CHECK $name $1 ${*:2}"
  [[ $1 == PASS ]]
  exit $?
}

(( $# == 2 )) || result FAIL "cannot run: usage final_layout.sh FLOORPLAN_DB FINAL_DB"
for file in "$1" "$2" scripts/check_floorplan.tcl; do
  [[ -f $file ]] || result FAIL "cannot run: $file is missing"
done
mkdir -p "$out"
log=$out/final_layout.floorplan.log

FLOW_FLOORPLAN=$1 FLOW_PLACED=$2 openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1 && code=0 || code=$?
grep '^check_floorplan' "$log" || true

passed=$(grep -c '^check_floorplan ok ' "$log" || true)
failed=$(grep -c '^check_floorplan FAIL ' "$log" || true)
(( passed + failed > 0 )) || result FAIL "cannot run: scripts/check_floorplan.tcl gave no verdict, exit code $code, see $log"
if (( failed > 0 )); then
  names=$(awk '/^check_floorplan FAIL / { printf "%s%s", sep, $3; sep = ", " }' "$log")
  result FAIL "$failed of $((passed + failed)) floorplan verdicts fail on $2: $names"
fi
grep -q '^check_floorplan: all checks passed$' "$log" && (( code == 0 )) \
  || result FAIL "cannot run: scripts/check_floorplan.tcl stopped after $passed verdicts, exit code $code, see $log"
result PASS "$passed of $passed floorplan verdicts hold on $2"
