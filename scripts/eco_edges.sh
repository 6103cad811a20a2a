#!/bin/bash
# ============================================================================
# eco_edges.sh  PT_KEEP edge and rewrite runs on the ECO's RTL
# ============================================================================

# Usage: scripts/eco_edges.sh RTL_FOLDER BENCH_FILE WORK_FOLDER
# The bench is built as sign-off builds the ECO's bench, from the file list
# of designs/puppi_top_eco.json with build/eco/rtl replaced by RTL_FOLDER.
# Exit status 0 when every run passes, 1 when a run fails and 2 when the
# check cannot run.

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

BUILD_JOBS=4
BUILD_SECONDS=900
RUN_SECONDS=90
LOG_BLOCKS=400000

error() {
    echo "eco_edges: ERROR: $*"
    exit 2
}

[ $# -eq 3 ] || error "usage: $0 RTL_FOLDER BENCH_FILE WORK_FOLDER"
rtl=${1%/}
bench=$2
work=$3

for tool in verilator make python3 timeout sed grep awk; do
    command -v $tool > /dev/null || error "$tool is not installed"
done
[ -d "$rtl" ] || error "no RTL folder $rtl"
[ -f "$bench" ] || error "no bench $bench"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run also gets the error limit of the ECO's bench list and the core
# clock's period from the design file, last
runs=(
    "+test=stalls  +case=pt_keep_min +seed=21"
    "+test=stalls  +case=pt_keep_max +seed=22"
    "+test=rewrite +case=pt_keep_min +second=pt_keep_max +seed=23"
    "+test=rewrite +case=pt_keep_max +second=pt_keep_min +seed=24"
)

# Case files of the runs
for case_name in $(printf '%s\n' "${runs[@]}" | grep -o -E '\+(case|second)=[a-z_0-9]+' | cut -d= -f2 | sort -u); do
    for part in cfg chg neu exp info; do
        [ -f "tests/cases/$case_name/$part.hex" ] || error "no tests/cases/$case_name/$part.hex"
    done
done

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
design_json=designs/puppi_top_eco.json
[ -f "$design_json" ] || error "no $design_json"
settings=$(python3 - "$design_json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
EOF
) || error "cannot read $design_json"
{ read -r bench_top; read -r timescale; read -r period_ns; read -r listed_files; } <<< "$settings"

design_files=()
for file in $listed_files; do
    case $file in
        build/eco/rtl/*) ;;
        *) error "$design_json names $file outside build/eco/rtl" ;;
    esac
    file=$rtl/${file#build/eco/rtl/}
    [ -f "$file" ] || error "no RTL file $file"
    design_files+=("$file")
done
[ ${#design_files[@]} -gt 0 ] || error "$design_json lists no RTL file"

# ----------------------------------------------------------------------------
# Macro and cell models
# ----------------------------------------------------------------------------
# The kit's fakeram models OR a write into the old word, so each write is
# made to replace the word, as sign-off's bench does
rm -rf "$work"
mkdir -p "$work/runs" || error "cannot make $work"
models=$work/models.sv
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
{
    for macro in fakeram_256x64 fakeram7_256x32; do
        [ -f "$kit_models/$macro.v" ] || error "no kit model $kit_models/$macro.v"
        printf '`default_nettype wire\n`timescale 1ns/1ps\n'
        sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' "$kit_models/$macro.v"
    done
    printf '`default_nettype wire\n`timescale 1ns/1ps\n'
    cat scripts/sim_cells.sv
    printf '`default_nettype wire\n`timescale %s\n' "$timescale"
} > "$models" || error "cannot write $models"
[ "$(grep -c '<= wd_in;' "$models")" -eq 2 ] || error "the kit's fakeram writes were not found to correct"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
start=$SECONDS
timeout $BUILD_SECONDS verilator --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" \
    --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --x-initial unique --x-assign unique --output-groups $BUILD_JOBS --output-split-cfuncs 1000 \
    --threads 1 -I"$rtl" -I"$root" \
    "${design_files[@]}" "$models" "$bench" > "$work/build.log" 2>&1 \
    || { grep -m 3 '%Error' "$work/build.log"; error "Verilator did not build the bench, log $work/build.log"; }

MAKEFLAGS= timeout $BUILD_SECONDS make -C "$work/obj" -f Vbench.mk -j $BUILD_JOBS \
    OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 \
    || { tail -n 5 "$work/compile.log"; error "the bench did not compile, log $work/compile.log"; }
grep -q -- '-march=native' "$work/compile.log" && error "the compile used -march=native, log $work/compile.log"
[ -x "$work/obj/bench" ] || error "no bench program in $work/obj"
echo "eco_edges: bench built in $((SECONDS - start)) s by $(verilator --version) from $rtl and $bench"

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------
# verdict LOG STATUS prints PASS, or FAIL and the reason
verdict() {
    local log=$1
    local status=$2
    local line
    if [ "$status" -eq 124 ]; then
        echo "FAIL no verdict after $RUN_SECONDS s"
        return
    fi
    if grep -q 'BENCH FAIL' "$log"; then
        line=$(grep -m 1 -E '%Error|error|mismatch|differs' "$log")
        echo "FAIL BENCH FAIL, after: ${line:0:200}"
        return
    fi
    line=$(grep -m 1 -E '%(Error|Fatal)|readmem file not found' "$log")
    if [ -n "$line" ]; then
        echo "FAIL ${line:0:200}"
        return
    fi
    if [ "$status" -ne 0 ]; then
        echo "FAIL the bench exited with $status"
        return
    fi
    line=$(grep -v -E '^(- |FIGURE )' "$log" | sed '/^[[:space:]]*$/d' | tail -n 1)
    if [ "$line" != "BENCH PASS" ]; then
        echo "FAIL the last line is '${line:0:120}', not BENCH PASS"
        return
    fi
    echo PASS
}

# Each run writes its exit status beside its log, at most BUILD_JOBS at a time
start=$SECONDS
names=()
for run in "${runs[@]}"; do
    read -r -a arguments <<< "$run"
    name=$(printf '%s\n' "${arguments[@]}" | sed 's/^+//' | paste -sd,)
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge $BUILD_JOBS ]; do
        wait -n
    done
    (
        ulimit -f $LOG_BLOCKS
        ulimit -c 0
        timeout $RUN_SECONDS "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" \
            +verilator+error+limit+1000 +period_ns="$period_ns" > "$work/runs/$name.log" 2>&1
        echo $? > "$work/runs/$name.status"
    ) &
done
wait

failed=0
results=$work/results.txt
: > "$results"
for name in "${names[@]}"; do
    log=$work/runs/$name.log
    [ -f "$work/runs/$name.status" ] || error "run $name left no exit status"
    outcome=$(verdict "$log" "$(cat "$work/runs/$name.status")")
    summary=$(grep -m 1 -E '^[a-z_]+: [0-9]+ events' "$log")
    if [ "$outcome" = PASS ]; then
        printf 'PASS  %-55s %s\n' "$name" "$summary" >> "$results"
    else
        failed=$((failed + 1))
        beats=$(grep -c 'differs from the model' "$log")
        printf 'FAIL  %-55s %s\n' "$name" "${outcome#FAIL }" >> "$results"
        printf '      %-55s %s; %s beats printed as differing from the case; log %s\n' \
            "" "${summary:-no summary line}" "$beats" "$log" >> "$results"
    fi
done
cat "$results"
echo "eco_edges: runs took $((SECONDS - start)) s"

if [ $failed -gt 0 ]; then
    echo "eco_edges: FAIL, $failed of ${#names[@]} runs failed"
    exit 1
fi
echo "eco_edges: PASS, ${#names[@]} runs"
