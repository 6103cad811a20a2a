#!/bin/bash
# ============================================================================
# eco_edges_bad.sh  PT_KEEP edge runs on RTL with one fault each
# ============================================================================

# Usage: scripts/eco_edges_bad.sh BENCH_FILE WORK_FOLDER [FAULT...]
# Each fault is one edit of its own copy of build/eco/rtl, on which
# scripts/eco_edges.sh runs in full; without FAULT every fault is run.
# Exit status 0 when every fault fails the check, 1 when a fault passes it
# and 2 when a fault cannot be run.

set -uo pipefail
cd "$(dirname "$0")/.."

error() {
    echo "eco_edges_bad: ERROR: $*"
    exit 2
}

[ $# -ge 2 ] || error "usage: $0 BENCH_FILE WORK_FOLDER [FAULT...]"
bench=$1
work=$2
shift 2
[ -d build/eco/rtl ] || error "no patched RTL in build/eco/rtl"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
declare -A file before after
file[keep_greater]=keep_compare.sv
before[keep_greater]='assign keep = enabled & (greater4 | equal4);'
after[keep_greater]='assign keep = enabled & greater4;'

# A write lands only while PT_KEEP is zero, so a rewrite is lost
file[rewrite_lost]=pt_keep_register.sv
before[rewrite_lost]='.enable    (rst | write),'
after[rewrite_lost]='.enable    (rst | (write & ~enabled)),'

# PT_KEEP is no longer an idle register, so a write lands while running
file[idle_rule]=apb_config.sv
before[idle_rule]='| select_pt_band2 | select_eta_bands | select_pt_keep | select_median'
after[idle_rule]='| select_pt_band2 | select_eta_bands | select_median'

faults=("$@")
[ ${#faults[@]} -gt 0 ] || faults=(keep_greater rewrite_lost idle_rule)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
unseen=()
for fault in "${faults[@]}"; do
    [ -n "${file[$fault]:-}" ] || error "unknown fault $fault"
    copy=$work/$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r build/eco/rtl "$copy/" || error "cannot copy build/eco/rtl"
    python3 - "$copy/rtl/${file[$fault]}" "${before[$fault]}" "${after[$fault]}" <<'EOF' || error "fault $fault does not apply"
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"{path}: '{before}' found {text.count(before)} times")
open(path, "w").write(text.replace(before, after))
EOF

    echo "=== fault $fault: ${file[$fault]}: ${after[$fault]}"
    scripts/eco_edges.sh "$copy/rtl" "$bench" "$copy/check"
    status=$?
    case $status in
        0) unseen+=("$fault") ;;
        1) echo "=== fault $fault: fails the check" ;;
        *) error "fault $fault: the check could not run" ;;
    esac
done

if [ ${#unseen[@]} -gt 0 ]; then
    echo "eco_edges_bad: FAIL, the check passes with fault ${unseen[*]}"
    exit 1
fi
echo "eco_edges_bad: PASS, every fault of ${#faults[@]} fails the check"
exit 0
