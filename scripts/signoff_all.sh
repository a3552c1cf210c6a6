#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  make signoff: builds, sign-off runs and own checks of the three databases
# ---------------------------------------------------------------------------
#
# Called by make signoff on an emptied build folder, with the names of the two configurations in
# the environment (BLOCK, CONFIG, GRADE, GRADE_CONFIG).
#
# Schedule:
#   1. The 120 MHz grade's GDS (8 threads) beside the 144 MHz grade's (7 threads).
#   2. The sign-off run of each as soon as its build ends, 8 cores each (-j 8). Three runs side
#      by side once ran this 47 GB machine out of memory, so no more than two run at a time.
#   3. The own checks of both databases side by side.
# The grade's run starts only after the 120 MHz build, since its frozen check reads that final
# database. Any failure of a build, a run or an own check makes the exit status 1.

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
"$make" gds clock-reports picture > build/make_release.log 2>&1 &
release=$!
"$make" grade-picture > build/make_grade.log 2>&1 &
grade=$!

block_run=""
if wait "$release"; then
    run_signoff "$BLOCK" "$CONFIG" &
    block_run=$!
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
if [ -n "$block_run" ]; then wait "$block_run" || status=1; fi
if [ -n "$grade_run" ]; then wait "$grade_run" || status=1; fi
if [ $built != 0 ]; then
    echo "signoff_all: a build failed, so not every sign-off run was made" >&2
    exit 1
fi

for name in "$BLOCK" "$GRADE"; do cat "build/signoff_$name.log"; done

"$make" own-checks > "build/own_checks_$BLOCK.log" 2>&1 &
block_checks=$!
"$make" grade-own-checks > "build/own_checks_$GRADE.log" 2>&1 &
grade_checks=$!
wait $block_checks || status=1
wait $grade_checks || status=1
for name in "$BLOCK" "$GRADE"; do cat "build/own_checks_$name.log"; done

exit $status
