#!/bin/sh
# spare_distance must pass the good block of tests/cases/spares and fail every bad one.

set -u
cd "$(dirname "$0")/../.."

platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME or PLATFORM_DIR must name the platform}/platforms/asap7}
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef"
cases=tests/cases/spares
work=${WORK:-build/scripts/spare_distance_selftest}
rm -rf "$work"
mkdir -p "$work"

total=0
wrong=0

# check NAME VERDICT TEXT DEF [OPTIONS...]: exactly one verdict line, PASS
# with exit 0 or FAIL with exit 1, and it must contain TEXT.
check() {
    name=$1
    expected=$2
    text=$3
    design=$4
    shift 4
    total=$((total + 1))
    python3 scripts/signoff/spare_distance.py --def "$design" --lef $lefs "$@" > "$work/$name.log" 2>&1
    status=$?
    verdicts=$(grep -cE '^(PASS|FAIL) ' "$work/$name.log")
    verdict=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -1)
    case $expected in
        PASS) wanted=0 ;;
        *) wanted=1 ;;
    esac
    if [ "$status" -eq "$wanted" ] && [ "$verdicts" -eq 1 ] \
            && printf '%s\n' "$verdict" | grep -q "^$expected " \
            && printf '%s\n' "$verdict" | grep -qF -- "$text"; then
        echo "as expected      $name: $verdict"
    else
        echo "NOT AS EXPECTED  $name (exit $status): ${verdict:-no verdict}"
        wrong=$((wrong + 1))
    fi
}

limits="--max-distance 30 --min-share 1 --max-share 2"

check good PASS "all 24 registers within 30 um of a cluster centroid (Euclidean), largest 26.93 um" \
    $cases/good.def $limits
check far_register FAIL "1 of 25 registers farther than 30 um from every cluster centroid (Euclidean), the farthest u_core.far_reg at 32.06 um" \
    $cases/far_register.def $limits
check share_low FAIL "spares 1.81% of the standard-cell area, under 2%" $cases/good.def --min-share 2
check share_high FAIL "spares 1.81% of the standard-cell area, over 1.5%" $cases/good.def --max-share 1.5
check no_registers FAIL "could not run: no registers" $cases/no_registers.def $limits
check no_spares FAIL "could not run: no spare cells" $cases/no_spares.def $limits
check unknown_master FAIL "could not run: component u_core.left_reg\\[5\\] has master SDFHx9_ASAP7_75t_L" \
    $cases/unknown_master.def $limits
check spare_name FAIL "could not run: spare spare_c00_nand2 does not follow" $cases/spare_name.def $limits
check spare_kind FAIL "could not run: spare spare_c01_mux2_1: kind mux2" $cases/spare_kind.def $limits
check spare_master FAIL "could not run: spare spare_c00_nand2_1 is a NOR2x1_ASAP7_75t_L, not a nand2" \
    $cases/spare_master.def $limits
check unplaced FAIL "could not run: 1 of the components not placed, among them u_core.right_reg\\[14\\]" \
    $cases/unplaced.def $limits
check miscounted FAIL "could not run: $cases/miscounted.def: COMPONENTS says 76 but holds 75" \
    $cases/miscounted.def $limits
check truncated FAIL "could not run: $cases/truncated.def line 48: COMPONENTS section is not closed" \
    $cases/truncated.def $limits
check missing FAIL "could not run: $cases/missing.def: no such file" $cases/missing.def $limits
check missing_lef FAIL "could not run: $cases/missing.lef: no such file" \
    $cases/good.def $limits --lef $cases/missing.lef
check bad_option FAIL "could not run: argument --max-distance" $cases/good.def --max-distance far

if [ $wrong -ne 0 ]; then
    echo "selftest: $wrong of $total cases not as expected"
    exit 1
fi
echo "selftest: all $total cases as expected"
