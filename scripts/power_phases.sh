#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_phases.sh  Workload activity per phase, then power per phase
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

name=power_phases
out=${CHECK_WORK:-build/checks}/power
workload=tests/cases/workload

result() {
  echo "CHECK $name $1 ${*:2}"
  [[ $1 == PASS ]]
  exit $?
}

(( $# >= 2 && $# <= 3 )) || result FAIL "cannot run: usage power_phases.sh DATABASE NETLIST [SPEF]"
database=$1
netlist=$2
[[ -n ${CHECK_PERIOD_PS:-} && -n ${CHECK_SDC_FUNC:-} ]] || result FAIL "cannot run: CHECK_PERIOD_PS and CHECK_SDC_FUNC must be set"
spef=${3:-}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$database" "$netlist" "$workload.stim" "$workload.meta" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            ${spef:+"$spef"}; do
  [[ -f $file ]] || result FAIL "cannot run: $file is missing"
done
mkdir -p "$out/saif"
rm -f "$out"/saif/*.saif

# ---------------------------------------------------------------------------
# Workload on the netlist
# ---------------------------------------------------------------------------

scripts/cell_models.sh "$out/models" > "$out/models.log" 2>&1 || result FAIL "cannot run: cell models, see $out/models.log"

verilator --cc --exe --build --trace-saif --trace-underscore --timescale 1ns/1ps --top-module power_harness -o power_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --x-initial unique --x-assign unique --threads 1 -j 3 --Mdir "$out/obj" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$out/models/cells.v" "$out/models/clock_gates.v" "$netlist" tests/power/power_harness.sv tests/power/power_main.cpp \
  > "$out/build.log" 2>&1 || result FAIL "cannot run: Verilator build failed, see $out/build.log"

"$out/obj/power_sim" +verilator+seed+1 +case="$workload" +saif_dir="$out/saif" +period_ps="$CHECK_PERIOD_PS" > "$out/workload.log" 2>&1 \
  || result FAIL "cannot run: workload run failed, see $out/workload.log"
grep '^POWER' "$out/workload.log"
for window in sweep full partial idle; do
  [[ -s $out/saif/$window.saif ]] || result FAIL "cannot run: no activity for the $window window"
done

# ---------------------------------------------------------------------------
# Power per window
# ---------------------------------------------------------------------------

CHECK_DB=$database CHECK_SAIF_DIR=$out/saif CHECK_SPEF=$spef \
  openroad -no_init -exit scripts/power_phases.tcl > "$out/power.log" 2>&1 || true
grep -e '^WINDOW' -e '^ANNOTATED' -e '^CHECK' "$out/power.log" || true

# Full and partial windows by unit and class, for reading only: it does not change the result
CHECK_DB=$database CHECK_SAIF_DIR=$out/saif CHECK_SPEF=$spef \
  openroad -no_init -exit scripts/power_breakdown.tcl > "$out/breakdown.log" 2>&1 || true
grep '^BREAKDOWN' "$out/breakdown.log" || echo "no breakdown, see $out/breakdown.log"

line=$(grep '^CHECK power_phases ' "$out/power.log" || true)
[[ -n $line ]] || result FAIL "cannot run: no result from scripts/power_phases.tcl, see $out/power.log"
[[ $line == "CHECK power_phases PASS "* ]]
