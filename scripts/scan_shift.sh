#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every scan chain
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

name=scan_shift
chains=8
balance_pct=10
out=${CHECK_WORK:-build/checks}/scan

result() {
  echo "CHECK $name $1 ${*:2}"
  [[ $1 == PASS ]]
  exit $?
}

(( $# == 2 )) || result FAIL "cannot run: usage scan_shift.sh NETLIST CHAIN_FILE"
netlist=$1
chain_file=$2
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$chain_file" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
  [[ -f $file ]] || result FAIL "cannot run: $file is missing"
done
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------

# Lines are "chain stage instance cell", and a lockup latch repeats the stage of the flop ahead of it
unparsed=$(grep -v -e '^#' -e '^[0-9]\+ [0-9]\+ [^ ]\+ sg13g2_[a-z0-9_]\+$' "$chain_file" | head -n 1 || true)
[[ -z $unparsed ]] || result FAIL "cannot run: unparsed line in $chain_file: $unparsed"

mapfile -t lengths < <(awk -v chains=$chains '
  !/^#/ && $4 ~ /^sg13g2_sdf/ { count[$1]++; if ($2 + 1 > top[$1]) top[$1] = $2 + 1 }
  END { for (i = 0; i < chains; i++) print ((count[i] == top[i]) ? count[i] + 0 : -1) }' "$chain_file")
for i in "${!lengths[@]}"; do
  (( lengths[i] > 0 )) || result FAIL "cannot run: chain $i of $chain_file is empty or its stages are not consecutive"
done

# Spare flip-flops have their scan pins tied and stay off the chains
stitched=$(IFS=+; echo $(( ${lengths[*]} )))
scan_flops=$(grep '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -c -v '^ *sg13g2_sdf[a-z0-9_]* \\\?spare_' || true)
spare_flops=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* \\\?spare_' "$netlist" || true)
chained_spares=$(awk '!/^#/ && $3 ~ /^\\?spare_/' "$chain_file" | wc -l)
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -n 1)
shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -n 1)
spread_pct=$(awk -v a="$longest" -v b="$shortest" 'BEGIN { printf "%.1f", 100 * (a - b) / a }')
echo "chain lengths ${lengths[*]}, $stitched stitched of $scan_flops scan flip-flops in $netlist, $spare_flops spare flip-flops left out"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

scripts/cell_models.sh "$out/models" > "$out/models.log" 2>&1 || result FAIL "cannot run: cell models, see $out/models.log"

verilator --binary --timing --timescale 1ns/1ps --top-module scan_harness -o scan_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --x-initial unique --x-assign unique --threads 1 -j 3 --Mdir "$out/obj" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$out/models/cells.v" "$out/models/clock_gates.v" "$netlist" tests/scan/scan_harness.sv \
  > "$out/build.log" 2>&1 || result FAIL "cannot run: Verilator build failed, see $out/build.log"

plusargs=()
for i in "${!lengths[@]}"; do plusargs+=("+length$i=${lengths[i]}"); done
"$out/obj/scan_sim" +verilator+seed+1 "${plusargs[@]}" > "$out/shift.log" 2>&1 \
  || result FAIL "cannot run: simulation stopped, see $out/shift.log"
grep '^SCAN' "$out/shift.log"

grep -q '^SCAN done$' "$out/shift.log" || result FAIL "cannot run: no end line in $out/shift.log"
reported=$(grep -c '^SCAN chain [0-9]* length [0-9]* compared [0-9]* mismatches [0-9]* first at -\?[0-9]*$' "$out/shift.log" || true)
(( reported == chains )) || result FAIL "cannot run: $reported of $chains chain lines in $out/shift.log"
broken=$(awk '/^SCAN chain/ && $9 != 0 { printf "%s%s", sep, $3; sep = " " }' "$out/shift.log")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

figure="lengths ${lengths[*]}, spread ${spread_pct}% (at most ${balance_pct}%), $stitched of $scan_flops flip-flops,\
 $spare_flops spare flip-flops left out"
if [[ -n $broken ]]; then
  result FAIL "chains $broken do not shift; $figure"
elif (( chained_spares > 0 )); then
  result FAIL "$figure: $chained_spares spare cells are on a chain in $chain_file"
elif (( stitched != scan_flops )); then
  result FAIL "$figure: not every scan flip-flop is on a chain"
elif awk -v s="$spread_pct" -v b="$balance_pct" 'BEGIN { exit !(s > b) }'; then
  result FAIL "$figure"
fi
result PASS "$figure"
