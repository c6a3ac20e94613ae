#!/usr/bin/env bash
# Bad inputs for the grade's clock check
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
    echo "usage: $0 GRADE_FINAL_ODB WORK_DIR"
    exit 2
fi
database=$1
work=$2
mkdir -p "$work"
openroad="openroad -exit -no_init -threads 1"

# Build the bad databases and their lists
# Each case is edited from the grade's own final database, so that only the edit is wrong.
for case in early_leaf offset; do
    echo "clock cases: building $case"
    LQ_ODB=$database LQ_CASE=$case LQ_CASE_ODB=$work/$case.odb $openroad tests/cases/clock_tree_case.tcl \
        >"$work/$case.build.log" 2>&1 || { echo "clock cases: FAIL, $case was not built (see $work/$case.build.log)"; exit 1; }
    grep "^clock case:" "$work/$case.build.log"
    LQ_ODB=$work/$case.odb LQ_SKEW_LIST=$work/$case.list $openroad flow/g900/skew_list.tcl \
        >"$work/$case.list.log" 2>&1 || { echo "clock cases: FAIL, no list for $case"; exit 1; }
done

# Run the check at FF with estimated parasitics, and expect it to fail
# The edited nets have no extracted parasitics, so the check estimates them from placement.
failures=0
expect_failure() {
    local name=$1 database=$2 list=$3
    shift 3
    echo "clock cases: checking $name"
    env -u LQ_SPEF LQ_SDC_PREFIX=g900_ LQ_SKEW_LIMIT=55.5 LQ_INSERTION_LIMIT=300 LQ_CORNER=ff \
        LQ_ODB="$database" LQ_SKEW_LIST="$list" $openroad scripts/check_clock.tcl >"$work/$name.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL)|earliest .* lq_skew|largest|does not match|^    (listed|skew buffer|register)" "$work/$name.log" | head -n 12
    if [ $status -eq 0 ]; then
        echo "clock cases: FAIL, the check passed $name"
        failures=$((failures + 1))
        return
    fi
    for pattern in "$@"; do
        if ! grep -Eq "$pattern" "$work/$name.log"; then
            echo "clock cases: FAIL, $name did not fail for the expected reason ($pattern)"
            failures=$((failures + 1))
            return
        fi
    done
    echo "clock cases: $name fails as expected"
}

expect_failure early_leaf "$work/early_leaf.odb" "$work/early_leaf.list" \
    "^FAIL tree skew at ff" "earliest .* lq_skew_buf_case_early_[0-9]+_0/A" "^PASS register offset"
expect_failure offset "$work/offset.odb" "$work/offset.list" \
    "^FAIL register offset at ff" "largest .* from lq_skew_buf_case_offset_0/A" "^PASS tree skew at ff"
expect_failure stale_list "$work/early_leaf.odb" "$work/offset.list" \
    "does not match the database" "listed skew buffer lq_skew_buf_case_offset_0 is not in the database"

if [ $failures -ne 0 ]; then
    echo "clock cases: $failures cases not caught"
    exit 1
fi
echo "clock cases: all 3 bad inputs caught"
