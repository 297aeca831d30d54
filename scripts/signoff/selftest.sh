#!/bin/sh
# Each own script must fail on its bad input in tests/cases/scripts.

set -u
cd "$(dirname "$0")/../.."

platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME or PLATFORM_DIR must name the platform}/platforms/asap7}
cases=tests/cases/scripts
work=build/scripts/selftest
rm -rf "$work"
mkdir -p "$work"

libraries() {
    for flavour in LVT SLVT; do
        for group in AO INVBUF OA SIMPLE SEQ; do
            ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$1_nldm_2*.lib* | head -1
        done
    done | tr '\n' ' '
}
lib_ss=$(libraries SS)
lib_ff=$(libraries FF)
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
block="--design $cases/layout/small_block.def --lef $lefs"

total=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero with a FAIL
# line that matches the pattern.
expect() {
    name=$1
    pattern=$2
    shift 2
    total=$((total + 1))
    "$@" > "$work/$name.log" 2>&1
    status=$?
    verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -1)
    if [ $status -ne 0 ] && printf '%s\n' "$verdict" | grep -Eq "^FAIL .*$pattern"; then
        echo "failed as expected  $name: $verdict"
    else
        echo "NOT AS EXPECTED     $name (exit $status): ${verdict:-no verdict}"
        failed=$((failed + 1))
    fi
}

expect clock_tree "skew 189.*over the slew limit" \
    scripts/signoff/clock_tree.tcl $block --liberty-ss $lib_ss --liberty-ff $lib_ff \
    --sdc-func $cases/layout/small_block.sdc --rc "$platform/setRC.tcl" \
    --clock core_clk --max-latency 350 --max-skew 80
expect clock_tree_internal "one port as its source" \
    scripts/signoff/clock_tree.tcl $block --liberty-ss $lib_ss --liberty-ff $lib_ff \
    --sdc-func $cases/layout/internal_clock.sdc --rc "$platform/setRC.tcl" \
    --clock core_clk --max-latency 350 --max-skew 80
expect utilization "band 42.0% to 46.0%" \
    scripts/signoff/utilization.tcl $block --halo 4.0 1.5 --freeze --target 44 --band 2
expect utilization_spares "62.72% .*logic alone 61.59%, 6 spares 1 um2" \
    scripts/signoff/utilization.tcl --design tests/cases/spares/good.def --lef $lefs "$platform/lef/fakeram_256x64.lef" \
    --halo 4.0 1.5 --freeze --target 44 --band 2
expect vt_share "SLVT 85.71%" \
    scripts/signoff/vt_share.tcl $block --max 32
expect vt_share_missing "could not run: no such file" \
    scripts/signoff/vt_share.tcl --design $cases/layout/missing.odb --max 32
expect clock_branches "could not run: no such file" \
    scripts/clock_branches.tcl $block --liberty $lib_ss --sdc $cases/layout/small_block.sdc \
    --spef $cases/layout/missing.spef --clock core_clk --above 340
expect clock_branches_unrouted "could not run: .* has no routed net" \
    scripts/clock_branches.tcl $block --liberty $lib_ss --sdc $cases/layout/small_block.sdc \
    --spef $cases/layout/small_block.spef --clock core_clk --above 0
expect scan_shift "chain 1 [0-9]+ of [0-9]+ bits wrong" \
    python3 scripts/signoff/scan_shift.py --design $cases/scan_shift/scan_block.v --lef $lefs \
    --liberty $lib_ss --netlist $cases/scan_shift/scan_block.v --top scan_block \
    --cells "$platform/verilog/stdcell" --hold scan_en=1 scan_mode=1 --work "$work/scan_shift"
expect xcheck "checks unknown" \
    python3 scripts/signoff/xcheck.py --netlist $cases/xcheck/groyne.v \
    --cells "$platform/verilog/stdcell" --work "$work/xcheck"
expect xcheck_no_simulator "SIM must" \
    env -u SIM python3 scripts/signoff/xcheck.py --netlist $cases/xcheck/groyne.v \
    --cells "$platform/verilog/stdcell" --work "$work/xcheck_no_simulator"

if [ $failed -ne 0 ]; then
    echo "selftest: $failed of $total bad inputs were not failed as expected"
    exit 1
fi
echo "selftest: all $total bad inputs failed as expected"
