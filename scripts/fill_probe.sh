#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fill_probe.sh  Timing with the metal fill as grounded metal
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

database=${1:-}
out=${2:-}
report=${3:-}
parallel=${FILL_PROBE_JOBS:-4}

fail() {
  echo "FAIL fill_probe: $*" | tee -a "$out/summary.txt"
  exit 1
}

[[ -n $out ]] || { echo "FAIL fill_probe: usage fill_probe.sh DATABASE FOLDER [SIGNOFF_REPORT]"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.spef "$out/summary.txt"
[[ -f ${FLOW_BLOCK:-}/setup.tcl ]] || fail "FLOW_BLOCK names no flow folder with a setup.tcl"
[[ -f $database ]] || fail "no database $database"
[[ -z $report || -f $report ]] || fail "no sign-off report $report"
command -v openroad > /dev/null || fail "no openroad"

session() {
  env FILL_PROBE_DB="$database" FILL_PROBE_OUT="$out" "$@" openroad -no_init -exit -threads 1 scripts/fill_probe.tcl
}

# ---------------------------------------------------------------------------
# Extraction, without and with the fill
# ---------------------------------------------------------------------------

start=$SECONDS
for variant in bare grounded; do
  session FILL_PROBE_STEP=extract FILL_PROBE_VARIANT=$variant > "$out/extract_$variant.log" 2>&1 &
done
wait
for variant in bare grounded; do
  for corner in slow typical fast; do
    log=$out/extract_$variant.log
    [[ -s $out/${variant}_$corner.spef ]] || fail "no $variant extraction: $(grep -m1 -E 'Error|ERROR' "$log" || tail -n 1 "$log")"
  done
done

shapes=$(awk '/^fill_probe: [0-9]+ fill shapes/ { total += $2 } END { print total + 0 }' "$out/extract_grounded.log")
(( shapes > 0 )) || fail "no fill shape was tied to ground"

# The extractor must see the grounded fill: the total net capacitance has to rise
total_pf() { awk '/^\*D_NET/ { sum += $3; nets++ } END { if (nets) printf "%.3f", sum }' "$1"; }
bare_pf=$(total_pf "$out/bare_typical.spef")
grounded_pf=$(total_pf "$out/grounded_typical.spef")
[[ -n $bare_pf && -n $grounded_pf ]] || fail "unparsed SPEF in $out"
awk -v bare="$bare_pf" -v grounded="$grounded_pf" 'BEGIN { exit !(grounded > bare) }' \
  || fail "the extractor did not see the fill: $bare_pf pF bare, $grounded_pf pF grounded"
extract_seconds=$((SECONDS - start))

# ---------------------------------------------------------------------------
# Timing, one corner, mode and variant a session
# ---------------------------------------------------------------------------

start=$SECONDS
for corner in slow typical fast; do
  for mode in func shift; do
    for variant in bare grounded; do
      while (( $(jobs -rp | wc -l) >= parallel )); do wait -n || true; done
      session FILL_PROBE_STEP=time FILL_PROBE_CORNER=$corner FILL_PROBE_MODE=$mode FILL_PROBE_VARIANT=$variant \
        > "$out/time_${corner}_${mode}_$variant.log" 2>&1 &
    done
  done
done
wait
time_seconds=$((SECONDS - start))

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

declare -A full=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
{
  echo "Fill probe of $database"
  echo "$shapes fill shapes tied to ground; net capacitance at typical $bare_pf pF bare, $grounded_pf pF grounded"
  echo "Extraction $extract_seconds s, timing $time_seconds s ($parallel sessions at a time)"
  if [[ -n $report ]]; then
    echo "Sign-off figures read from $report, which must be of this database"
  else
    echo "No sign-off report given, so the probe's own error is not measured"
  fi
  echo "Ends < 0 counts the endpoints under 0 ns with the fill grounded."
  echo
  printf "%-8s %-6s %-6s %11s %11s %11s %8s %11s %11s\n" Corner Mode Check Bare Grounded Difference "Ends < 0" Sign-off Error
} > "$out/summary.txt"

negative=()
paths=()
for corner in slow typical fast; do
  for mode in func shift; do
    for check in setup hold; do
      declare -A slack=() ending=()
      for variant in bare grounded; do
        log=$out/time_${corner}_${mode}_$variant.log
        line=$(grep "^fill_probe: $corner $mode $variant $check " "$log" || true)
        read -r _ _ _ _ _ value count start end <<< "$line"
        [[ $value =~ ^-?[0-9]+\.[0-9]+$ && $count =~ ^[0-9]+$ ]] \
          || { tail -n 5 "$log"; fail "unparsed $check of $corner $mode $variant, see $log"; }
        slack[$variant]=$value
        ending[$variant]=$count
        paths+=("$(printf "%-8s %-6s %-6s %-9s %s to %s" "$corner" "$mode" "$check" "$variant" "$start" "$end")")
      done
      signoff=- error=-
      if [[ -n $report ]]; then
        signoff=$(jq -r ".figures[\"${check}_slack_${mode}_${full[$corner]}_ns\"] // empty" "$report")
        [[ $signoff =~ ^-?[0-9.]+$ ]] || fail "no ${check}_slack_${mode}_${full[$corner]}_ns in $report"
        error=$(awk -v probe="${slack[bare]}" -v signoff="$signoff" 'BEGIN { printf "%+.6f", probe - signoff }')
        signoff=$(printf "%+.6f" "$signoff")
      fi
      printf "%-8s %-6s %-6s %+11.6f %+11.6f %+11.6f %8s %11s %11s\n" "$corner" "$mode" "$check" "${slack[bare]}" "${slack[grounded]}" \
        "$(awk -v a="${slack[grounded]}" -v b="${slack[bare]}" 'BEGIN { print a - b }')" "${ending[grounded]}" "$signoff" "$error" >> "$out/summary.txt"
      if awk -v value="${slack[grounded]}" 'BEGIN { exit !(value < 0) }'; then
        negative+=("$corner $mode $check ${slack[grounded]} ns")
      fi
    done
  done
done

{
  echo
  echo "Worst paths (startpoint to endpoint), reports in $out/*.rpt"
  printf "%s\n" "${paths[@]}"
  echo
} >> "$out/summary.txt"
cat "$out/summary.txt"

for miss in "${negative[@]}"; do
  echo "FAIL fill_probe: negative slack with the fill grounded, $miss" | tee -a "$out/summary.txt"
done
(( ${#negative[@]} == 0 )) || exit 1
echo "PASS fill_probe: every slack with the fill grounded is at least 0" | tee -a "$out/summary.txt"
