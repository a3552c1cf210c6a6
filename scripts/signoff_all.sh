#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  make signoff: builds, sign-off runs and own checks of the three databases
# ---------------------------------------------------------------------------
#
# Called by make signoff on an emptied build folder, with the names of the three
# configurations in the environment (BLOCK, CONFIG, ECO1, ECO1_CONFIG, GRADE, GRADE_CONFIG).
#
# Schedule:
#   1. Release 1.2's and the ECO's GDS (8 threads) beside the 144 MHz grade's (7 threads).
#   2. Once the first is built, the sign-off runs of sarmiento_dpc and then of sarmiento_dpc_eco1,
#      one after the other; once the grade is built, the grade's run beside them. At most two
#      sign-off runs are under way at a time, since three side by side ran this 47 GB machine out
#      of memory and the kernel killed one of them. Each run gets 8 cores (-j 8).
#   3. The own checks of the three databases side by side.
# The grade's run starts only after Release 1.3's build, since its frozen check reads the ECO's
# final database. Any failure of a build, a run or an own check makes the exit status 1.

set -uo pipefail

cd "$(dirname "$0")/.."

make=make
cores=8

# Peak resident memory of a job, summed over its process group, sampled every 5 s until it ends
watch_memory() {
    local group=$1 out=$2 peak=0 total
    while kill -0 "$group" 2> /dev/null; do
        total=$(ps -eo pgid=,rss= | awk -v group="$group" '$1 == group { sum += $2 } END { print sum + 0 }')
        (( total > peak )) && peak=$total
        sleep 5
    done
    echo "$peak kB peak resident, summed over the process group" > "$out"
}

# Each sign-off run in a process group of its own, with its time and memory beside its log
run_signoff() {
    setsid /usr/bin/time -f "%e s, largest process %M kB" -o "build/signoff_$1.time" \
        signoff run -j "$cores" "$2" > "build/signoff_$1.log" 2>&1 &
    local job=$!
    watch_memory "$job" "build/signoff_$1.memory" &
    wait "$job"
}

status=0
"$make" gds clock-reports picture eco-gds eco-picture > build/make_release.log 2>&1 &
release=$!
"$make" grade-picture > build/make_grade.log 2>&1 &
grade=$!

released_runs=""
if wait "$release"; then
    ( s=0
      run_signoff "$BLOCK" "$CONFIG" || s=1
      run_signoff "$ECO1" "$ECO1_CONFIG" || s=1
      exit $s ) &
    released_runs=$!
else
    status=1
    tail -30 build/make_release.log
fi

grade_run=""
if wait "$grade"; then
    if [ $status = 0 ]; then
        run_signoff "$GRADE" "$GRADE_CONFIG" &
        grade_run=$!
    fi
else
    status=1
    tail -30 build/make_grade.log
fi

built=$status
if [ -n "$released_runs" ]; then wait "$released_runs" || status=1; fi
if [ -n "$grade_run" ]; then wait "$grade_run" || status=1; fi
if [ $built != 0 ]; then
    echo "signoff_all: a build failed, so not every sign-off run was made" >&2
    exit 1
fi

for name in "$BLOCK" "$ECO1" "$GRADE"; do cat "build/signoff_$name.log"; done

"$make" own-checks > "build/own_checks_$BLOCK.log" 2>&1 &
block_checks=$!
"$make" eco-own-checks > "build/own_checks_$ECO1.log" 2>&1 &
eco_checks=$!
"$make" grade-own-checks > "build/own_checks_$GRADE.log" 2>&1 &
grade_checks=$!
wait $block_checks || status=1
wait $eco_checks || status=1
wait $grade_checks || status=1
for name in "$BLOCK" "$ECO1" "$GRADE"; do cat "build/own_checks_$name.log"; done

exit $status
