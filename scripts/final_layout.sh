#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# final_layout.sh  Floorplan, scan and spare targets on the final database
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
for file in "$1" "$2" scripts/check_floorplan.tcl scripts/check_spares.tcl; do
  [[ -f $file ]] || result FAIL "cannot run: $file is missing"
done
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Floorplan and scan targets, then the spare cells, one session each
# ---------------------------------------------------------------------------

log=$out/final_layout.floorplan.log
FLOW_FLOORPLAN=$1 FLOW_PLACED=$2 openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1 && code=0 || code=$?
grep '^check_floorplan' "$log" || true

spare_log=$out/final_layout.spares.log
FLOW_PLACED=$2 openroad -no_init -exit scripts/check_spares.tcl > "$spare_log" 2>&1 && spare_code=0 || spare_code=$?
grep -e '^check_floorplan' -e '^check_spares summary ' "$spare_log" || true

passed=$(grep -c '^check_floorplan ok ' "$log" || true)
failed=$(grep -c '^check_floorplan FAIL ' "$log" || true)
spare_passed=$(grep -c '^check_floorplan ok ' "$spare_log" || true)
spare_failed=$(grep -c '^check_floorplan FAIL ' "$spare_log" || true)
spares=$(sed -n 's/^check_spares summary //p' "$spare_log" | tail -n 1)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

(( passed + failed > 0 )) || result FAIL "cannot run: scripts/check_floorplan.tcl gave no verdict, exit code $code, see $log"
(( spare_passed + spare_failed > 0 )) && [[ -n $spares ]] \
  || result FAIL "cannot run: scripts/check_spares.tcl gave no verdict or summary, exit code $spare_code, see $spare_log"
if (( failed + spare_failed > 0 )); then
  names=$(awk '/^check_floorplan FAIL / { printf "%s%s", sep, $3; sep = ", " }' "$log" "$spare_log")
  result FAIL "$failed of $((passed + failed)) floorplan and $spare_failed of $((spare_passed + spare_failed)) spare verdicts fail on $2: $names; $spares"
fi
grep -q '^check_floorplan: all checks passed$' "$log" && (( code == 0 )) \
  || result FAIL "cannot run: scripts/check_floorplan.tcl stopped after $passed verdicts, exit code $code, see $log"
grep -q '^check_spares: all checks passed$' "$spare_log" && (( spare_code == 0 )) \
  || result FAIL "cannot run: scripts/check_spares.tcl stopped after $spare_passed verdicts, exit code $spare_code, see $spare_log"
result PASS "$passed of $passed floorplan and $spare_passed of $spare_passed spare verdicts hold on $2; $spares"
