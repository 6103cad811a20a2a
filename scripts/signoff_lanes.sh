#!/bin/bash
# ============================================================================
# signoff_lanes.sh  make signoff's steps in two lanes, with a pass and fail count
# ============================================================================
# The build lane makes the levels one after another at the flow's thread
# count: the tile and its views, the top, the ECO. The sign-off of each
# release 1.1 level runs in the check lane as soon as the build lane has made
# it, so it overlaps the next level's build. Once the ECO is made, its
# sign-off runs beside the own checks, which run one after another.
#
# Only one make at a time decides whether a stage is up to date: the
# sign-off steps in the check lane have no prerequisites (signoff-eco is
# called with its database marked as made), and the own checks start only
# once the build lane has ended.
#
# Usage: scripts/signoff_lanes.sh
#   SIGNOFF_LANE_JOBS  signoff's job count beside a build (default 6)
#   SIGNOFF_ECO_JOBS   signoff's job count for the ECO beside the own checks
#                      (default 8)
# Each step runs even when an earlier one failed; the last line counts them.
# A sign-off step passes only on its level's SIGNOFF PASS line, and the
# summary names each sign-off step's verdict.
# Each lane's log is in build/lanes and is printed when the lane ends.
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

lane_jobs=${SIGNOFF_LANE_JOBS:-6}
eco_jobs=${SIGNOFF_ECO_JOBS:-8}
state=build/lanes
rm -rf "$state"
mkdir -p "$state"

# step NAME COMMAND...: runs the command, prints its verdict, writes the
# verdict to the state folder for the summary and for the other lane
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo pass > "$state/$name"
        echo "=== $name: PASS"
    else
        echo fail > "$state/$name"
        echo "=== $name: FAIL"
    fi
}

target() {
    step "$1" make --no-print-directory "${@:2}" "$1"
}

# signoff_target NAME LEVEL MAKE_ARGS...: a sign-off step. signoff exits 0
# on SIGNOFF OPEN and PARTIAL, so the step passes only when make succeeds
# and the step's output holds the verdict line "SIGNOFF PASS LEVEL". OPEN,
# PARTIAL, FAIL, ERROR or no verdict line for the level fail the step. The
# verdict word (or "none") is kept for the summary.
signoff_target() {
    local name=$1 level=$2
    shift 2
    echo "=== $name: make $* $name"
    make --no-print-directory "$@" "$name" 2>&1 | tee "$state/$name.out"
    local rc=${PIPESTATUS[0]}
    local verdict
    verdict=$(sed -nE "s/^SIGNOFF ([A-Z]+) $level([: ].*)?\$/\1/p" "$state/$name.out" | tail -n 1)
    verdict=${verdict:-none}
    echo "$verdict" > "$state/$name.verdict"
    if [ "$rc" -eq 0 ] && [ "$verdict" = PASS ]; then
        echo pass > "$state/$name"
        echo "=== $name: PASS (make exit $rc, verdict $verdict for $level)"
    else
        echo fail > "$state/$name"
        echo "=== $name: FAIL (make exit $rc, verdict $verdict for $level)"
    fi
}

# wait_for NAME: until the build lane has ended step NAME, pass or fail
wait_for() {
    while [ ! -e "$state/$1" ]; do
        sleep 10
    done
}

build_lane() {
    target puppi_tile-views
    target puppi_top
    target puppi_top_eco
}

release_signoff_lane() {
    wait_for puppi_tile-views
    signoff_target signoff-tile puppi_tile "JOBS=$lane_jobs"
    wait_for puppi_top
    signoff_target signoff-top puppi_top "JOBS=$lane_jobs"
}

own_checks=(
    measure puppi_tile-measure-power puppi_top-measure-power
    four-state-rtl four-state-netlist puppi_tile-scan-shift puppi_top-scan-shift
    measure-eco puppi_top_eco-measure-power four-state-rtl-eco four-state-netlist-eco puppi_top_eco-scan-shift
    prove-keep-compare
)

build_lane > "$state/build.log" 2>&1 &
build_pid=$!
release_signoff_lane > "$state/release.log" 2>&1 &
release_pid=$!

wait "$build_pid"
cat "$state/build.log"

# The ECO's database is made (or its step failed and the sign-off says so)
signoff_target signoff-eco puppi_top_eco "JOBS=$eco_jobs" -o build/puppi_top_eco/6_final.odb > "$state/eco.log" 2>&1 &
eco_pid=$!
for name in "${own_checks[@]}"; do
    target "$name"
done

wait "$release_pid"
cat "$state/release.log"
wait "$eco_pid"
cat "$state/eco.log"

# ----------------------------------------------------------------------------
# Summary, in make signoff's order
# ----------------------------------------------------------------------------
order=(puppi_tile-views puppi_top puppi_top_eco signoff-tile signoff-top signoff-eco "${own_checks[@]}")
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    if [ "$(cat "$state/$name" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in signoff-tile signoff-top signoff-eco; do
    echo "$name: verdict $(cat "$state/$name.verdict" 2>/dev/null || echo none), step $(cat "$state/$name" 2>/dev/null || echo 'not run')"
done
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
