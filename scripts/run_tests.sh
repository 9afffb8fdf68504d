#!/bin/bash
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
LOGS=build/tests
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (log: $LOGS/$name.log)"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

signoff_ok() {
    # A partial run passes only when it ends on SIGNOFF PARTIAL with no failed check.
    grep -q "^SIGNOFF PARTIAL" "$1" && ! grep -q "^FAIL " "$1"
}

# FUNCTION CHECKS, BOTH LEVELS AT BOTH GRADES IN PARALLEL
run_function() {
    local level=$1
    signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
        --out build/signoff/ci_$level > "$LOGS/function_$level.log" 2>&1
    signoff_ok "$LOGS/function_$level.log"
}
run_function arc_lane & lane_function=$!
run_function mekong_arc & top_function=$!
run_function arc_lane_130mhz & lane_130mhz_function=$!
run_function mekong_arc_130mhz & top_130mhz_function=$!

# The 130 MHz design files must equal the 118 MHz ones but for the pixel clock.
$PYTHON scripts/check_design_files.py --period 7.69 --pair design.json designs/mekong_arc_130mhz.json \
    --pair designs/arc_lane.json designs/arc_lane_130mhz.json > "$LOGS/design_files.log" 2>&1
record design_files $?

# The model must write the committed case files.
make --no-print-directory cases-check PYTHON="$PYTHON" > "$LOGS/cases.log" 2>&1
record cases $?

# MODEL
$PYTHON -m pytest -q model > "$LOGS/model.log" 2>&1
record model $?

# FLOW THROUGH PLACEMENT
make --no-print-directory place-top early-lane PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/flow.log" 2>&1
record flow $?

make --no-print-directory check-floorplan-lane PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/floorplan.log" 2>&1
record floorplan $?
make --no-print-directory check-floorplan-top PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/floorplan_top.log" 2>&1
record floorplan_top $?

# RESET-DOMAIN CROSSINGS OF THE PLACED NETLISTS
make --no-print-directory check-resets-lane check-resets-top PYTHON="$PYTHON" \
    RESETS_LANE_NETLIST=build/arc_lane/place_detail.v RESETS_TOP_NETLIST=build/mekong_arc/place_detail.v \
    > "$LOGS/resets.log" 2>&1
record resets $?

# OWN CHECKS ON BAD INPUTS
make --no-print-directory check-resets-case check-views-case power-breakdown-case register-groups-case power-window-case check-cases \
    PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/check_cases.log" 2>&1
record check_cases $?

# SCAN SHIFT, FOUR-STATE RESET AND TESTBENCH IN FOUR STATES
make --no-print-directory scan-sim PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/scan_sim.log" 2>&1
record scan_sim $?
make --no-print-directory reset-sim PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/reset_sim.log" 2>&1
record reset_sim $?
bench_runs=$($PYTHON -c "import json; print(' '.join(entry.split('=')[1] for entry in json.load(open('design.json'))['bench']['plusargs']))")
status=0
: > "$LOGS/bench_four_state.log"
for run in $bench_runs; do
    for period in 8.47 7.69; do
        make --no-print-directory bench-four-state TEST="$run" PERIOD="$period" PYTHON="$PYTHON" THREADS="$THREADS" \
            >> "$LOGS/bench_four_state.log" 2>&1 || status=1
    done
done
record bench_four_state $status

# RESET TESTS
# Rows X3 and X4 and each reset at its minimum length, each with its planted faults. Leaving test mode runs
# on the placed netlists here, whose chains are stitched, and on the final ones in make signoff.
make --no-print-directory reset-x3 case-reset-x3 PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/reset_x3.log" 2>&1
record reset_x3 $?
make --no-print-directory reset-x4 case-reset-x4 PYTHON="$PYTHON" THREADS="$THREADS" \
    X4_TOP_NETLIST=build/mekong_arc/place_detail.v X4_LANE_NETLIST=build/arc_lane/place_detail.v \
    > "$LOGS/reset_x4.log" 2>&1
record reset_x4 $?
make --no-print-directory reset-minimum case-reset-minimum PYTHON="$PYTHON" THREADS="$THREADS" \
    > "$LOGS/reset_minimum.log" 2>&1
record reset_minimum $?

# EARLY SIGN-OFF
signoff run signoff/arc_lane.toml --early build/arc_lane/early.def -j "$THREADS" \
    --out build/signoff/ci_lane_early > "$LOGS/early_lane.log" 2>&1 && signoff_ok "$LOGS/early_lane.log"
record early_lane $?
signoff run signoff/mekong_arc.toml --early build/mekong_arc/place_detail.def -j "$THREADS" \
    --out build/signoff/ci_top_early > "$LOGS/early_top.log" 2>&1 && signoff_ok "$LOGS/early_top.log"
record early_top $?
signoff run signoff/arc_lane_130mhz.toml --early build/arc_lane/early.def -j "$THREADS" \
    --out build/signoff/ci_lane_130mhz_early > "$LOGS/early_lane_130mhz.log" 2>&1 && signoff_ok "$LOGS/early_lane_130mhz.log"
record early_lane_130mhz $?
signoff run signoff/mekong_arc_130mhz.toml --early build/mekong_arc/place_detail.def -j "$THREADS" \
    --out build/signoff/ci_top_130mhz_early > "$LOGS/early_top_130mhz.log" 2>&1 && signoff_ok "$LOGS/early_top_130mhz.log"
record early_top_130mhz $?

# EQUIVALENCE OF THE PLACED LANE
make --no-print-directory equiv-lane PYTHON="$PYTHON" THREADS="$THREADS" > "$LOGS/equiv_lane.log" 2>&1
record equiv_lane $?

wait $lane_function
record function_arc_lane $?
wait $top_function
record function_mekong_arc $?
wait $lane_130mhz_function
record function_arc_lane_130mhz $?
wait $top_130mhz_function
record function_mekong_arc_130mhz $?

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
