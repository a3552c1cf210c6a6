#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# density_probe.sh  The kit's density deck on a block GDS
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

gds=${1:-}
top=${2:-}
out=${3:-}
threads=${DENSITY_PROBE_THREADS:-2}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
deck=$drc/tech/drc/rule_decks/density.drc

fail() {
  echo "FAIL density_probe: cannot run, $*"
  exit 1
}

[[ -n $out ]] || fail "usage density_probe.sh GDS TOP FOLDER"
[[ -f $gds ]] || fail "no GDS $gds"
[[ -f $deck ]] || fail "no density deck $deck"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$out"
# klayout reads a relative report path from the GDS's folder, so the folder is made absolute
out=$(realpath "$out")
rm -f "$out"/*.log "$out"/*.lyrdb "$out"/*.json

# The kit's rule values, its process file over the deck's defaults, as the deck merges them
jq -s '{drc_rules: (.[0].drc_rules * .[1].drc_rules)}' "$drc/tech/drc/rule_decks/sg13g2_tech_default.json" \
  "$drc/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" > "$out/kit_rules.json"

# The deck reports a window only where it breaks a bound. A second run with the lower window bounds
# at 100% reports every window with its density, and skips the slit rules.
jq '.drc_rules.AFil_g2 = 1.0 | .drc_rules.MFil_h = 1.0' "$out/kit_rules.json" > "$out/figure_rules.json"

# ---------------------------------------------------------------------------
# Both runs, side by side
# ---------------------------------------------------------------------------

# A run left behind when the other fails is stopped
trap 'kill $(jobs -p) 2> /dev/null || true' EXIT

start=$SECONDS
run() {
  local name=$1
  shift
  exec klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd run_mode=deep -rd threads="$threads" \
    -rd report="$out/$name.lyrdb" -rd log=/dev/null "$@" > "$out/$name.log" 2>&1
}
run kit &
kit=$!
run figures -rd drc_json="$out/figure_rules.json" -rd precheck_drc=true &
figures=$!
wait $kit || fail "the kit's run stopped, see $out/kit.log"
wait $figures || fail "the figures run stopped, see $out/figures.log"
grep -q "density table completed" "$out/figures.log" || fail "the figures run did not finish, see $out/figures.log"

echo "Density of $gds ($top), kit's deck in $((SECONDS - start)) s"
python3 scripts/density_table.py "$out/kit.log" "$out/kit.lyrdb" "$out/figures.lyrdb" "$out/kit_rules.json" \
  | tee "$out/summary.txt"
