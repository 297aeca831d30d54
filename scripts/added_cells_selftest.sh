#!/bin/sh
# flow/added_cells.tcl must count the layout of tests/cases/added_cells and stop on each bad set of stages.

set -u
cd "$(dirname "$0")/.."

cases=tests/cases/added_cells
work=build/added-cells-test
for name in ROUTER TECH_LEF SC_LEF MACRO_LEF; do
    eval "value=\${$name:-}"
    if [ -z "$value" ]; then
        echo "selftest: could not run: $name is not set"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# build NAME CASE...: the stage databases of the cases, in $work/NAME
build() {
    name=$1
    shift
    STAGE_CASES="$*" STAGE_DIR="$work/$name" $ROUTER -threads 1 -exit $cases/build_stages.tcl > "$work/$name.build.log" 2>&1 \
        || { echo "selftest: could not run: no stage databases for $name"; tail -3 "$work/$name.build.log"; exit 1; }
}

total=0
wrong=0

# count NAME EXPECTED TEXT: the count of $work/NAME must end with EXPECTED
# (0 or 1) and print TEXT
count() {
    total=$((total + 1))
    FLOW_DIR="$work/$1" THREADS=1 $ROUTER -threads 1 -exit flow/added_cells.tcl > "$work/$1.log" 2>&1
    status=$?
    if [ "$status" -eq "$2" ] && grep -qF -- "$3" "$work/$1.log"; then
        echo "as expected      $1: $(grep -F -- "$3" "$work/$1.log" | head -1)"
    else
        echo "NOT AS EXPECTED  $1 (exit $status): $(grep 'FLOW-ERROR' "$work/$1.log" | head -1)"
        wrong=$((wrong + 1))
    fi
}

build good $cases/layout.txt
count good 0 "1 chains hold 2 of 2 scan flops"
for line in "^total( +[0-9]+){8} +5 +0\.35 +4$" "^0 +2 +2 +0\.15 +1$" "^12_eco +ECO repair .* slew repair, buffers along long wires +1 "; do
    if ! grep -qE "$line" "$work/good/reports/added_cells.txt"; then
        echo "NOT AS EXPECTED  good: no line $line in the report"
        wrong=$((wrong + 1))
    fi
done

build unknown $cases/layout.txt $cases/unknown.txt
count unknown 1 "1 cells of no known step, such as mystery13"
if ! grep -qE "^any +other +1 " "$work/unknown.log"; then
    echo "NOT AS EXPECTED  unknown: no other row"
    wrong=$((wrong + 1))
fi

cp -r "$work/good" "$work/missing"
rm "$work/missing/08_cts.odb"
count missing 1 "no stage database 08_cts.odb"

cp -r "$work/good" "$work/swapped"
mv "$work/swapped/09_cts_repair.odb" "$work/swapped/swap.odb"
mv "$work/swapped/10_global_route.odb" "$work/swapped/09_cts_repair.odb"
mv "$work/swapped/swap.odb" "$work/swapped/10_global_route.odb"
count swapped 1 "FILLER_0_1 is new in 09_cts_repair but 10_global_route makes it"

cp -r "$work/good" "$work/returned"
mv "$work/returned/11_detailed_route.odb" "$work/returned/swap.odb"
mv "$work/returned/12_eco.odb" "$work/returned/11_detailed_route.odb"
mv "$work/returned/swap.odb" "$work/returned/12_eco.odb"
count returned 1 "wire12, taken out at 12_eco, is back in 13_finish"

cp -r "$work/good" "$work/unreadable"
echo "not a database" > "$work/unreadable/03_pdn.odb"
count unreadable 1 "03_pdn.odb could not be read"

echo "$((total - wrong)) passed, $wrong failed"
[ "$wrong" -eq 0 ]
