#!/bin/bash
# Rebuilds both levels to filled GDS and the hand-off views, runs the sign-off at both grades on the lane and
# then on the top, and the project's own checks of what the sign-off does not measure. The checks read only the built
# layouts, so they run beside the sign-off. RELEASE=1 runs the sign-off with its release bars,
# RECORD=1 writes its figures to runs/signoff.csv.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
PYTHON=${PYTHON:-python3}
RELEASE=${RELEASE:-0}
LOGS=build/signoff_logs
mkdir -p "$LOGS"
passed=0
failed=0
RECORD=${RECORD:-0}
release_flag=()
if [ "$RELEASE" = 1 ]; then
    release_flag=(--release)
elif [ "$RECORD" = 1 ]; then
    release_flag=(--record)
fi

peak() {
    local value
    value=$(sed -n 's/^peak_mib //p' "$1" 2>/dev/null)
    echo "${value:-unread} MiB"
}

record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name (${seconds} s, peak $(peak "$LOGS/$name.memory"))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (${seconds} s, peak $(peak "$LOGS/$name.memory"), log: $LOGS/$name.log)"
        tail -n 20 "$LOGS/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# $(timed name command...): runs the command with its output in the step's log, writes the exit status and
# the wall time in seconds to the step's .status file, and the peak resident memory of its processes to .memory.
timed() {
    local name=$1
    shift
    local start=$SECONDS
    local status
    "$@" > "$LOGS/$name.log" 2>&1 &
    local step=$!
    "$PYTHON" scripts/peak_memory.py --pid $step --out "$LOGS/$name.memory" &
    local sampler=$!
    wait $step
    status=$?
    wait $sampler
    echo "$status $((SECONDS - start))" > "$LOGS/$name.status"
}

report() {
    local name=$1 status seconds
    if [ -f "$LOGS/$name.status" ]; then
        read -r status seconds < "$LOGS/$name.status"
    else
        status=1
        seconds=0
        echo "no status written" >> "$LOGS/$name.log"
    fi
    record "$name" "$status" "$seconds"
}

signoff_level() {
    # Only SIGNOFF PASS counts; OPEN, with every miss listed as pending, is reported as a miss here.
    local level=$1
    signoff run signoff/$level.toml "${release_flag[@]}" -j "$(( (THREADS + 1) / 2 ))"
}

rm -f "$LOGS"/*.status "$LOGS"/*.memory
begin=$SECONDS

# The whole run's peak, sampled over this script's process tree.
"$PYTHON" scripts/peak_memory.py --pid $$ --out "$LOGS/whole.memory" &
whole_sampler=$!

# BUILD
timed build make --no-print-directory handoff picture-lane picture-top PYTHON="$PYTHON" THREADS="$THREADS"
report build

# PROJECT CHECKS, BESIDE THE SIGN-OFF
project_checks() {
    for target in check-lane check-top check-resets-lane check-resets-top scan-sim reset-sim reset-x3 reset-x4 reset-minimum; do
        timed $target make --no-print-directory $target PYTHON="$PYTHON" THREADS=2 SCAN_SIM_STAGE=final
    done
}
project_checks &
checks=$!

# The kit's decks across the lane outlines of the top's GDS, which the top's sign-off reads with the lanes
# as black boxes; a step of its own, since its windows run side by side.
timed check-interface-top make --no-print-directory check-interface-top PYTHON="$PYTHON" THREADS=4 &
interface=$!

# SIGN-OFF, LANE FIRST
# Each level is signed off at both grades on the same layout, the two grades side by side with half the
# threads each. The tops read the lane's views and GDS, so they start once both lane runs have passed.
signoff_verdict() {
    local level=$1
    timed signoff_$level signoff_level $level
    if [ -f "$LOGS/signoff_$level.status" ] && ! grep -q "^SIGNOFF PASS" "$LOGS/signoff_$level.log"; then
        echo "1 $(cut -d' ' -f2 "$LOGS/signoff_$level.status")" > "$LOGS/signoff_$level.status"
    fi
}
runs=()
for level in arc_lane arc_lane_130mhz; do
    signoff_verdict $level &
    runs+=($!)
done
wait "${runs[@]}"
report signoff_arc_lane
report signoff_arc_lane_130mhz
runs=()
for level in mekong_arc mekong_arc_130mhz; do
    signoff_verdict $level &
    runs+=($!)
done
wait "${runs[@]}"
report signoff_mekong_arc
report signoff_mekong_arc_130mhz

wait $checks $interface
report check-interface-top
for target in check-lane check-top check-resets-lane check-resets-top scan-sim reset-sim reset-x3 reset-x4 reset-minimum; do
    report $target
done

# TIMING CORRELATION AND LANE PORT BUDGETS
# The sign-off's worst paths read again as the flow and the flat timing read them, and every lane pin of
# the flat die held to the lane's port budgets.
timed correlate make --no-print-directory correlate PYTHON="$PYTHON"
report correlate
timed check-ports-top make --no-print-directory check-ports-top PYTHON="$PYTHON"
report check-ports-top

# POWER BY GROUP AND BY LANE UNIT
# Read from the four sign-off runs' own instance tables.
timed power_breakdown make --no-print-directory power-breakdown PYTHON="$PYTHON"
report power_breakdown

# ENDPOINTS NEAR THE 130 MHZ PERIOD
timed endpoints make --no-print-directory endpoints PYTHON="$PYTHON"
report endpoints

kill -TERM $whole_sampler
wait $whole_sampler
echo "signoff: $passed passed, $failed failed, $((SECONDS - begin)) s, peak $(peak "$LOGS/whole.memory")"
[ "$failed" -eq 0 ]
