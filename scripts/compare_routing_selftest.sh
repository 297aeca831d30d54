#!/bin/sh
# def_splice and compare_routing must pass the good ECO of tests/cases/compare_routing and fail every bad one.

set -u
cd "$(dirname "$0")/.."

cases=tests/cases/compare_routing
work=build/compare-routing-test
routed=${ROUTED_DEF:-}
if [ -z "${TECH_LEF:-}" ] || [ ! -f "$TECH_LEF" ]; then
    echo "selftest: could not run: TECH_LEF must name the technology LEF"
    exit 1
fi
if [ -n "$routed" ] && [ ! -f "$routed" ]; then
    echo "selftest: could not run: no routed DEF $routed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

total=0
wrong=0

# verdict NAME EXPECTED TEXT LOG STATUS: the log must hold exactly one verdict
# line, PASS with exit 0 or FAIL with exit 1, and that line must contain TEXT.
verdict() {
    name=$1
    expected=$2
    text=$3
    log=$4
    status=$5
    total=$((total + 1))
    verdicts=$(grep -cE '^(PASS|FAIL) ' "$log")
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
    case $expected in
        PASS) wanted=0 ;;
        *) wanted=1 ;;
    esac
    if [ "$status" -eq "$wanted" ] && [ "$verdicts" -eq 1 ] \
            && printf '%s\n' "$line" | grep -q "^$expected " \
            && printf '%s\n' "$line" | grep -qF -- "$text"; then
        echo "as expected      $name: $line"
    else
        echo "NOT AS EXPECTED  $name (exit $status): ${line:-no verdict}"
        wrong=$((wrong + 1))
    fi
}

# splice NAME EXPECTED TEXT ROUTED NETS
splice() {
    python3 scripts/def_splice.py --connectivity $cases/connectivity.def --routed "$4" --nets "$5" \
        --output "$work/$1.def" > "$work/$1.log" 2>&1
    verdict "$1" "$2" "$3" "$work/$1.log" $?
}

# compare NAME EXPECTED TEXT START OTHER [OPTIONS]
compare() {
    name=$1
    expected=$2
    text=$3
    start=$4
    other=$5
    shift 5
    python3 scripts/compare_routing.py --start "$start" --other "$other" "$@" > "$work/$name.log" 2>&1
    verdict "$name" "$expected" "$text" "$work/$name.log" $?
}

# splicing
splice splice_good PASS "2 nets routed" $cases/routed.def $cases/nets.txt
total=$((total + 1))
if cmp -s "$work/splice_good.def" $cases/good.def; then
    echo "as expected      splice_exact: the spliced DEF equals good.def byte for byte"
else
    echo "NOT AS EXPECTED  splice_exact: the spliced DEF differs from good.def"
    wrong=$((wrong + 1))
fi
splice splice_unrouted FAIL "net n_b is not routed" $cases/routed_unrouted.def $cases/nets.txt
splice splice_missing FAIL "net n_b is not in the NETS of $cases/routed_missing.def" \
    $cases/routed_missing.def $cases/nets.txt
splice splice_truncated FAIL "NETS section is not closed" $cases/routed_truncated.def $cases/nets.txt
splice splice_other_pins FAIL "net n_a connects other pins" $cases/routed_other_pins.def $cases/nets.txt
splice splice_already_routed FAIL "net n_c already has routing" $cases/routed.def $cases/nets_routed.txt
total=$((total + 1))
if ls "$work"/splice_[!g]*.def > /dev/null 2>&1; then
    echo "NOT AS EXPECTED  splice_no_output: a failed splice left a DEF"
    wrong=$((wrong + 1))
else
    echo "as expected      splice_no_output: no failed splice left a DEF"
fi

# comparison of the hand-written layouts
lef="--lef $cases/tech.lef"
allow="--allow $cases/nets.txt"
compare same PASS "0 nets rerouted" $cases/start.def $cases/start.def $lef
compare good PASS "2 nets rerouted, 2 connected otherwise, all allowed; no cell added, removed, resized or moved; masks touched: M1 M2 V1" \
    $cases/start.def $cases/good.def $lef $allow
compare good_kept PASS "masks touched: M1 M2 V1" $cases/start.def $cases/good.def $lef $allow --keep M3,V2
compare good_not_allowed FAIL "net n_a rerouted and connected otherwise, and it is not allowed to change" \
    $cases/start.def $cases/good.def $lef
compare moved_cell FAIL "1 difference: cell u_buf moved from (8640, 1350) to (8694, 1350)" \
    $cases/start.def $cases/moved_cell.def $lef $allow
compare resized_cell FAIL "1 difference: cell u_nor resized from NOR2xp33_ASAP7_75t_L to NOR2x1_ASAP7_75t_L" \
    $cases/start.def $cases/resized_cell.def $lef $allow
compare unlisted_net FAIL "1 difference: net n_d rerouted, and it is not allowed to change" \
    $cases/start.def $cases/unlisted_net.def $lef $allow
compare clock_taper FAIL "1 difference: net clk rerouted, and it is not allowed to change" \
    $cases/start.def $cases/clock_taper.def $lef $allow
compare kept_layer FAIL "1 difference: layer M2 is to be kept but carries changed shapes" \
    $cases/start.def $cases/good.def $lef $allow --keep M2
compare unknown_via FAIL "via VIA12_MISSING is defined neither in the DEF nor in a LEF" \
    $cases/start.def $cases/unknown_via.def $lef $allow
compare no_lef FAIL "via VIA12 is defined neither in the DEF nor in a LEF" \
    $cases/start.def $cases/good.def $allow
compare missing FAIL "could not run: $cases/missing.def: no such file" $cases/start.def $cases/missing.def $lef

# routed DEF of the base revision
if [ -n "$routed" ]; then
    # Lengthen the first M2 wire of the NETS section by one track.
    awk '
        /^NETS / { inside = 1 }
        /^END NETS/ { inside = 0 }
        inside && $1 == "-" { name = $2 }
        !done && inside && $1 == "NEW" && $2 == "M2" && NF == 10 && $9 == "*" {
            $8 += 36
            $0 = "      " $0
            done = 1
            print name > "/dev/stderr"
        }
        { print }
        END { exit !done }
    ' "$routed" > "$work/routed_net.def" 2> "$work/net.txt"
    net=$(cat "$work/net.txt")

    awk '
        /^COMPONENTS / { inside = 1 }
        /^END COMPONENTS/ { inside = 0 }
        !done && inside && $1 == "-" && $(NF - 6) == "PLACED" {
            $(NF - 4) += 54
            $0 = "    " $0
            done = 1
            print $2 > "/dev/stderr"
        }
        { print }
        END { exit !done }
    ' "$routed" > "$work/routed_cell.def" 2> "$work/cell.txt"
    cell=$(cat "$work/cell.txt")

    compare routed_same PASS "0 nets rerouted" "$routed" "$routed" --lef "$TECH_LEF"
    compare routed_net FAIL "1 difference: net ${net:-?} rerouted, and it is not allowed to change" \
        "$routed" "$work/routed_net.def" --lef "$TECH_LEF"
    compare routed_cell FAIL "1 difference: cell ${cell:-?} moved" "$routed" "$work/routed_cell.def" --lef "$TECH_LEF"
else
    echo "the three cases on a routed layout are not run: ROUTED_DEF names none"
fi

if [ $wrong -ne 0 ]; then
    echo "selftest: $wrong of $total cases not as expected"
    exit 1
fi
echo "selftest: all $total cases as expected"
