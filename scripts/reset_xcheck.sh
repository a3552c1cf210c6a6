#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset simulation of RTL and netlist
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

name=reset_xcheck
out=${CHECK_WORK:-build/checks}/xcheck
least_lines=6
least_reply_beats=3

result() {
  echo "CHECK $name $1 ${*:2}"
  [[ $1 == PASS ]]
  exit $?
}

(( $# <= 1 )) || result FAIL "cannot run: usage reset_xcheck.sh [NETLIST]"
netlist=${1:-}
design=${XCHECK_DESIGN:-design.json}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$design" tests/xcheck/xcheck_tb.v "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ${netlist:+"$netlist"}; do
  [[ -f $file ]] || result FAIL "cannot run: $file is missing"
done
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# The kit's flip-flop models update Q in the active region, so a flip-flop whose clock arrives
# through more buffers or gates than its data's launching flip-flop would take the new value.
# The run-time copy gives every flip-flop output 50 ps of delay.
awk '/ihp_dff/ { flop = 1 } /^endmodule/ { flop = 0 } flop && /^\tbuf \(Q(_N)?, / { sub(/buf \(/, "buf #(0.05) (") } { print }' \
  "$cells/sg13g2_stdcell.v" > "$out/cells.v"
delayed=$(grep -c 'buf #(0.05)' "$out/cells.v" || true)
(( delayed > 0 )) || result FAIL "cannot run: no flip-flop output found in $cells/sg13g2_stdcell.v"

# ---------------------------------------------------------------------------
# One run: RTL or netlist
# ---------------------------------------------------------------------------

figures=()
failed=0

run() {
  local view=$1
  shift
  local log=$out/$view.log
  iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/$view.vvp" tests/xcheck/xcheck_tb.v "$@" \
    "$out/cells.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/$view.build.log" 2>&1 \
    || result FAIL "cannot run: $view build failed, see $out/$view.build.log"
  vvp -n "$out/$view.vvp" > "$log" 2>&1 || result FAIL "cannot run: $view simulation stopped, see $log"
  grep '^XCHECK' "$log" | sed "s/^/$view: /"

  local summary
  summary=$(grep '^XCHECK cycles [0-9]* unknown [0-9]* beats [0-9]* lines [0-9]* reply_beats [0-9]*$' "$log" || true)
  [[ -n $summary ]] || result FAIL "cannot run: no summary line in $log"
  local errors
  errors=$(sed -n '/^XCHECK armed/,$p' "$log" | grep -c -e '^ERROR' -e '^FATAL' -e 'Assertion' || true)
  read -r _ _ cycles _ unknown _ beats _ lines _ replies <<< "$summary"
  figures+=("$view $unknown unknown in $cycles cycles, $lines lines and $replies reply beats out")
  if (( unknown > 0 || errors > 0 || lines < least_lines || replies < least_reply_beats )); then
    failed=1
    (( errors == 0 )) || figures+=("$view has $errors error lines")
  fi
}

run rtl "${rtl[@]}"
[[ -z $netlist ]] || run netlist "$netlist"

figure=$(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g')
(( failed )) && result FAIL "$figure"
result PASS "$figure"
