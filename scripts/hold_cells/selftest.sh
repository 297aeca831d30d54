#!/bin/sh
# Each hold-cell script must pass its good input and fail each bad one in tests/cases/hold_cells.

set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/hold_cells
scripts=scripts/hold_cells
work=build/hold-cells/selftest
rm -rf "$work"
mkdir -p "$work"

total=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero with a line
# that matches the pattern.
expect() {
    name=$1
    pattern=$2
    shift 2
    total=$((total + 1))
    "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "failed as expected  $name: $(grep -E "$pattern" "$work/$name.log" | tail -1)"
    else
        echo "NOT AS EXPECTED     $name (exit $status): $(tail -1 "$work/$name.log")"
        failed=$((failed + 1))
    fi
}

# accept NAME PATTERN COMMAND...: the command must pass and print a line that
# matches the pattern.
accept() {
    name=$1
    pattern=$2
    shift 2
    total=$((total + 1))
    "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "passed as expected  $name: $(grep -E "$pattern" "$work/$name.log" | tail -1)"
    else
        echo "NOT AS EXPECTED     $name (exit $status): $(tail -1 "$work/$name.log")"
        failed=$((failed + 1))
    fi
}

# the tables of a small layout
accept summary "^13_finish +5 +4 +1 +0 +0 +0\.31" \
    python3 $scripts/hold_summary.py $cases/layout
expect summary_missing "could not run: .*07_repair.tsv" \
    python3 $scripts/hold_summary.py $cases/broken
accept batches "^call 2: 1 inserted for 0 ends failing, 3 ends padded" \
    python3 $scripts/hold_batches.py --tables $cases/layout --stage 10_global_route --log $cases/calls.txt
expect batches_table "could not run: .*10_global_route.tsv:5: unparsed line" \
    python3 $scripts/hold_batches.py --tables $cases/broken --stage 10_global_route --log $cases/calls.txt
expect batches_unparsed "could not run: .*calls_unparsed.txt:2: unparsed line" \
    python3 $scripts/hold_batches.py --tables $cases/layout --stage 10_global_route --log $cases/calls_unparsed.txt
expect batches_miscounted "could not run: 2 hold buffers added in 10_global_route, its log reports 3" \
    python3 $scripts/hold_batches.py --tables $cases/layout --stage 10_global_route --log $cases/calls_miscounted.txt
expect batches_no_log "could not run: .*No such file" \
    python3 $scripts/hold_batches.py --tables $cases/layout --stage 10_global_route --log $cases/missing.txt

# cost and the sign-off's tables
accept cost "HB1xp67_ASAP7_75t_L +4 cells, area 0.05832 um2, leakage 2.000 nW \(mean of every group\), 4.000 nW" \
    python3 $scripts/hold_cost.py --tables $cases/layout --power $cases/power.tsv --liberty $cases/cells.lib
expect cost_missing_cell "could not run: 1 hold cells missing from .*power_missing.tsv" \
    python3 $scripts/hold_cost.py --tables $cases/layout --power $cases/power_missing.tsv --liberty $cases/cells.lib
expect cost_no_liberty "could not run: .*No such file" \
    python3 $scripts/hold_cost.py --tables $cases/layout --power $cases/power.tsv --liberty $cases/missing.lib
accept fakeram_hold "1 hold ends at 1 fakerams, worst \+12.0 ps" \
    python3 $scripts/fakeram_hold.py --timing $cases/timing.tsv --instances $cases/power.tsv
expect fakeram_hold_unparsed "could not run: .*timing_unparsed.tsv:3: unparsed line" \
    python3 $scripts/fakeram_hold.py --timing $cases/timing_unparsed.tsv --instances $cases/power.tsv
accept spef_totals "1 nets, 2.5 pF, 0.020 Mohm summed" \
    python3 $scripts/spef_totals.py $cases/one_net.spef
expect spef_totals_unparsed "could not run: .*broken.spef:19: unparsed line" \
    python3 $scripts/spef_totals.py $cases/broken.spef

# sessions in the layout tool, on the small block of the sign-off scripts' cases
block="--design tests/cases/scripts/layout/small_block.def --lef ${TECH_LEF:?} ${SC_LEF:?}"
accept hold_cells "^hold_cells: 0 of 14 instances" \
    $scripts/hold_cells.tcl $block --out "$work/small_block.tsv"
expect hold_cells_no_database "FAIL hold_cells: could not run: no such file" \
    $scripts/hold_cells.tcl --design $cases/missing.odb --out "$work/missing.tsv"
expect port_hold_no_reference "FAIL port_hold: could not run: no reference pin before the input delay" \
    $scripts/port_hold.tcl $block --liberty ${LIB_FF:?} --sdc $cases/no_reference.sdc \
    --spef tests/cases/scripts/layout/small_block.spef --port d_in --clock core_clk
expect port_hold_no_spef "FAIL port_hold: could not run: no such file.*missing.spef" \
    $scripts/port_hold.tcl $block --liberty ${LIB_FF:?} --sdc $cases/no_reference.sdc \
    --spef $cases/missing.spef --port d_in --clock core_clk
expect hold_estimate_no_database "FLOW-ERROR: hold_estimate: no database" \
    env FLOW_DIR=$cases HOLD_STAGE=08_cts HOLD_PRICING=fitted HOLD_ESTIMATE=placement HOLD_MARGIN=5 \
    HOLD_REPORT="$work/estimate.txt" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" \
    -exit $scripts/hold_estimate.tcl
expect hold_estimate_pricing "FLOW-ERROR: hold_estimate: pricing measured" \
    env FLOW_DIR=$cases HOLD_STAGE=08_cts HOLD_PRICING=measured HOLD_ESTIMATE=placement HOLD_MARGIN=5 \
    HOLD_REPORT="$work/estimate.txt" ${ROUTER} -threads "${THREADS:-2}" -exit $scripts/hold_estimate.tcl

if [ $failed -ne 0 ]; then
    echo "FAIL hold-cells-test: $failed of $total cases not as expected"
    exit 1
fi
echo "PASS hold-cells-test: $total cases as expected"
