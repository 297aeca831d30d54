#!/bin/sh
# compare_layouts must pass equal layouts and fail every bad copy in tests/cases/compare_layouts.

set -u
cd "$(dirname "$0")/.."

cases=tests/cases/compare_layouts
work=build/compare-test
placed=${PLACED_DEF:-build/flow-base/07_repair.def}
rm -rf "$work"
mkdir -p "$work"

total=0
wrong=0

# check NAME VERDICT TEXT REFERENCE OTHER: the script must give exactly one
# verdict line, PASS with exit 0 or FAIL with exit 1, and that line must
# contain TEXT.
check() {
    name=$1
    expected=$2
    text=$3
    total=$((total + 1))
    python3 scripts/compare_layouts.py --reference "$4" --other "$5" > "$work/$name.log" 2>&1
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

# hand-written pair
check same PASS "6 rows, 7 pins, 2 macros equal" $cases/reference.def $cases/reference.def
check units_2000 PASS "die 30.00 x 21.60 um" $cases/reference.def $cases/units_2000.def
check pin_moved FAIL "pin data_out: PLACED (29.952 4.956) N vs PLACED (29.952 5.004) N" \
    $cases/reference.def $cases/pin_moved.def
check macro_flipped FAIL "macro u_ram1: orient N vs FN" $cases/reference.def $cases/macro_flipped.def
check supply_shape FAIL "pin VSS: shapes LAYER M9" $cases/reference.def $cases/supply_shape.def
check row_missing FAIL "only in the reference" $cases/reference.def $cases/row_missing.def
check pins_miscounted FAIL "could not run: $cases/pins_miscounted.def: PINS says 8 but holds 7" \
    $cases/reference.def $cases/pins_miscounted.def
check missing FAIL "could not run: $cases/missing.def: no such file" \
    $cases/reference.def $cases/missing.def

# placed DEF of the base revision
if [ -f "$placed" ]; then
    cp "$placed" "$work/placed.def"

    # Move the first signal pin by one track along its edge (M4 pins sit on the
    # left and right edges, M5 pins on the bottom and top).
    awk '
        /^UNITS DISTANCE MICRONS/ { track = 0.048 * $4 }
        /^PINS / { inside = 1 }
        /^END PINS/ { inside = 0 }
        inside && $1 == "-" { name = $2; signal = / USE SIGNAL/ }
        inside && $2 == "LAYER" { layer = $3 }
        !done && inside && signal && ($2 == "PLACED" || $2 == "FIXED") {
            if (layer == "M4") $5 += track; else $4 += track
            done = 1
            print name > "/dev/stderr"
        }
        { print }
        END { exit !done }
    ' "$work/placed.def" > "$work/placed_pin_moved.def" 2> "$work/moved_pin.txt"
    moved=$(cat "$work/moved_pin.txt")

    awk '
        /^COMPONENTS / { inside = 1 }
        /^END COMPONENTS/ { inside = 0 }
        !done && inside && $1 == "-" && $3 ~ /^fakeram/ && $NF == ";" && $(NF - 1) == "N" {
            $(NF - 1) = "FN"
            done = 1
            print $2 > "/dev/stderr"
        }
        { print }
        END { exit !done }
    ' "$work/placed.def" > "$work/placed_macro_flipped.def" 2> "$work/flipped_macro.txt"
    flipped=$(cat "$work/flipped_macro.txt")

    check placed_same PASS "macros equal" "$work/placed.def" "$placed"
    check placed_pin_moved FAIL "1 difference: pin ${moved:-?}:" \
        "$work/placed.def" "$work/placed_pin_moved.def"
    check placed_macro_flipped FAIL "1 difference: macro ${flipped:-?}: orient N vs FN" \
        "$work/placed.def" "$work/placed_macro_flipped.def"
else
    echo "skipped: no placed DEF ($placed)"
fi

if [ $wrong -ne 0 ]; then
    echo "selftest: $wrong of $total cases not as expected"
    exit 1
fi
echo "selftest: all $total cases as expected"
