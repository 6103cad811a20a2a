#!/bin/bash
# ============================================================================
# signoff_lanes_test.sh  make signoff's step counting, run on a stub make
# ============================================================================
# Runs a copy of scripts/signoff_lanes.sh in a scratch folder with a stub
# `make` first on PATH. The stub builds nothing: every build and own-check
# target succeeds at once, and each sign-off target prints the verdict line
# that its case gives it and exits as `signoff run` does (0 on PASS, OPEN and
# PARTIAL, 1 on FAIL, 2 on ERROR). Each case states the exit status, the
# summary line and the verdicts that the lanes script must give.
#
# Cases: every level PASS (the script passes); the ECO OPEN, as in release
# 1.2's run 61 (it fails); the tile PARTIAL, the top with no verdict line and
# the ECO ERROR (it fails); the top's step printing another level's PASS line
# (it fails); the tile FAIL (it fails).
#
# Usage: scripts/signoff_lanes_test.sh [WORK_FOLDER]   (default build/lanes_test)
# Exit status 0 when every case gives what it states, 1 otherwise, 2 when
# the test cannot run.
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/lanes_test}
[ -f scripts/signoff_lanes.sh ] || { echo "signoff_lanes_test: ERROR: no scripts/signoff_lanes.sh"; exit 2; }
rm -rf "$work"
mkdir -p "$work/bin" "$work/scripts" || { echo "signoff_lanes_test: ERROR: cannot make $work"; exit 2; }
work=$(cd "$work" && pwd)
cp scripts/signoff_lanes.sh "$work/scripts/"

# The stub make: the last argument is the target. A sign-off target prints
# the line held in $STUB_<target with - as _> ("none" prints no verdict) and
# exits as signoff does for that verdict.
cat > "$work/bin/make" <<'EOF'
#!/bin/bash
target=${!#}
case "$target" in
    signoff-tile|signoff-top|signoff-eco)
        var=STUB_${target//-/_}
        line=${!var:-none}
        echo "stub signoff for $target"
        [ "$line" = none ] || echo "$line"
        case "$line" in
            "SIGNOFF FAIL"*) exit 1 ;;
            "SIGNOFF ERROR"*) exit 2 ;;
            *) exit 0 ;;
        esac
        ;;
    *)
        echo "stub make: $target made"
        exit 0
        ;;
esac
EOF
chmod +x "$work/bin/make"

pass_tile="SIGNOFF PASS puppi_tile: 27 passed; not applicable: frozen"
pass_top="SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen"
pass_eco="SIGNOFF PASS puppi_top_eco: 30 passed; not applicable: antenna"
open_eco="SIGNOFF OPEN puppi_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna"

bad=0
cases=0

# check_case NAME EXPECTED_EXIT SUMMARY TILE TOP ECO [VERDICT...]
# TILE, TOP and ECO are the stub's lines; each VERDICT is a line that the
# script's output must hold, such as "signoff-eco: verdict OPEN, step fail".
check_case() {
    local name=$1 want_rc=$2 summary=$3
    STUB_signoff_tile=$4 STUB_signoff_top=$5 STUB_signoff_eco=$6
    shift 6
    cases=$((cases + 1))
    local out="$work/$name.log"
    PATH="$work/bin:$PATH" STUB_signoff_tile=$STUB_signoff_tile STUB_signoff_top=$STUB_signoff_top \
        STUB_signoff_eco=$STUB_signoff_eco bash "$work/scripts/signoff_lanes.sh" > "$out" 2>&1
    local rc=$?
    local why=()
    if [ "$want_rc" = 0 ]; then
        [ "$rc" -eq 0 ] || why+=("exit $rc, not 0")
    else
        [ "$rc" -ne 0 ] || why+=("exit 0, not a failure")
    fi
    [ "$(tail -n 1 "$out")" = "$summary" ] || why+=("last line '$(tail -n 1 "$out")', not '$summary'")
    local line
    for line in "$@"; do
        grep -qxF "$line" "$out" || why+=("no line '$line'")
    done
    if [ ${#why[@]} -eq 0 ]; then
        echo "signoff_lanes_test: $name: as stated (exit $rc, '$summary')"
    else
        bad=$((bad + 1))
        echo "signoff_lanes_test: $name: WRONG: ${why[*]} (log $out)"
    fi
}

check_case all_pass 0 "19 passed, 0 failed" "$pass_tile" "$pass_top" "$pass_eco" \
    "signoff-tile: verdict PASS, step pass" "signoff-top: verdict PASS, step pass" \
    "signoff-eco: verdict PASS, step pass"

check_case eco_open 1 "18 passed, 1 failed" "$pass_tile" "$pass_top" "$open_eco" \
    "signoff-eco: verdict OPEN, step fail" "failed steps: signoff-eco"

check_case partial_none_error 1 "16 passed, 3 failed" \
    "SIGNOFF PARTIAL puppi_tile (--only): 12 passed" none "SIGNOFF ERROR puppi_top_eco: cannot read" \
    "signoff-tile: verdict PARTIAL, step fail" "signoff-top: verdict none, step fail" \
    "signoff-eco: verdict ERROR, step fail"

check_case other_level 1 "18 passed, 1 failed" "$pass_tile" "SIGNOFF PASS puppi_top_eco: 30 passed" "$pass_eco" \
    "signoff-top: verdict none, step fail"

check_case tile_fail 1 "18 passed, 1 failed" "SIGNOFF FAIL puppi_tile: 26 passed; failed: timing" "$pass_top" "$pass_eco" \
    "signoff-tile: verdict FAIL, step fail"

echo "signoff_lanes_test: $((cases - bad)) of $cases cases as stated"
[ "$bad" -eq 0 ]
