#!/usr/bin/env bash
# usage: run.sh [run ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-/tmp/murphi}
threads=4
limit=300

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
        exit 2
    fi
done
mkdir -p "$build"

failures=0

# first error of a log, pass or time-out
outcome() {
    local log=$1 rc=$2
    if [ "$rc" -eq 124 ]; then
        echo "time-out"
    elif grep -q "No error found" "$log"; then
        echo "pass"
    elif grep -q "liveness property .* violated" "$log"; then
        grep -m1 -o 'liveness property "[^"]*" violated' "$log"
    else
        awk '/error trace for the error:/ { getline; getline; sub(/^\t/, ""); print; exit }' "$log" \
            | sed -E 's/^Assertion failed: [^ ]*: //'
    fi
}

# check RUN MODEL EXPECTED [CONSTANT=VALUE ...]
# expected is pass, deadlock or the message of the assertion that must fail.
# a run that must fail uses one thread, so that the search is breadth first
# and finds the same counterexample every time.
check() {
    local run=$1 model=$2 expected=$3
    shift 3
    local source=$build/$run.m log=$build/$run.log
    local run_threads=$threads
    [ "$expected" = pass ] || run_threads=1

    cp "$here/$model" "$source"
    local setting name value
    for setting in "$@"; do
        name=${setting%%=*}
        value=${setting#*=}
        if [ "$name" = NO_LIVENESS ]; then
            sed -i 's/^liveness /-- liveness /' "$source"
            continue
        fi
        if ! grep -q "^  $name: " "$source"; then
            echo "$run: $model has no constant $name" >&2
            failures=$((failures + 1))
            return
        fi
        sed -i -E "s/^  $name: [^;]*;/  $name: $value;/" "$source"
    done

    if ! rumur --quiet --threads "$run_threads" --pack-state off \
            --set-capacity 2000000000 --output "$build/$run.c" "$source" \
        || ! cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread; then
        echo "$run: build failed" >&2
        failures=$((failures + 1))
        return
    fi

    local start rc=0 seconds result states
    start=$(date +%s)
    timeout "$limit" "$build/$run" >"$log" 2>&1 || rc=$?
    seconds=$(( $(date +%s) - start ))
    result=$(outcome "$log" "$rc")
    states=$(sed -n -E 's/^\t([0-9]+) states, .*/\1/p' "$log" | tail -n 1)

    local verdict=ok
    [ "$result" = "$expected" ] || { verdict=FAILED; failures=$((failures + 1)); }
    printf '%-22s %-7s %10s states %5d s  %s\n' "$run" "$verdict" "${states:-?}" "$seconds" "$result"
    [ "$verdict" = ok ] || echo "    expected: $expected (log $log)"
}

plan_fill="fill writes a row other than its miss's"
lost_row="row captured from outputs that hold no row"
stale_merge="merge with a read of another table"
late_hit="hit classified after its row's error response cleared the valid bit"

runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(protocol protocol-no-stale
    pipeline-staggered pipeline-replay pipeline-plan pipeline-set-wins
    scenario1-plan scenario2-plan scenario3-plan
    scenario1-replay scenario2-replay scenario3-replay
    scenario1-staggered scenario2-staggered scenario3-staggered)

for run in "${runs[@]}"; do
    case $run in
        protocol)            check "$run" ebp_protocol.m pass ;;
        protocol-no-stale)   check "$run" ebp_protocol.m "$stale_merge" STALE_FLAG=false ;;
        pipeline-staggered)  check "$run" ebp_pipeline.m pass ;;
        pipeline-replay)     check "$run" ebp_pipeline.m pass SCHEME=SCHEME_REPLAY NO_LIVENESS=1 ;;
        pipeline-plan)       check "$run" ebp_pipeline.m deadlock SCHEME=SCHEME_PLAN ;;
        pipeline-set-wins)   check "$run" ebp_pipeline.m "$late_hit" CLEAR_WINS=false ;;
        scenario1-plan)      check "$run" ebp_pipeline.m deadlock SCHEME=SCHEME_PLAN SCENARIO=1 DEPTH=3 ;;
        scenario2-plan)      check "$run" ebp_pipeline.m "$lost_row" SCHEME=SCHEME_PLAN SCENARIO=2 DEPTH=3 NO_LIVENESS=1 ;;
        scenario3-plan)      check "$run" ebp_pipeline.m "$plan_fill" SCHEME=SCHEME_PLAN SCENARIO=3 DEPTH=3 NO_LIVENESS=1 ;;
        scenario1-replay)    check "$run" ebp_pipeline.m pass SCHEME=SCHEME_REPLAY SCENARIO=1 DEPTH=3 ;;
        scenario2-replay)    check "$run" ebp_pipeline.m pass SCHEME=SCHEME_REPLAY SCENARIO=2 DEPTH=3 NO_LIVENESS=1 ;;
        scenario3-replay)    check "$run" ebp_pipeline.m pass SCHEME=SCHEME_REPLAY SCENARIO=3 DEPTH=3 NO_LIVENESS=1 ;;
        scenario1-staggered) check "$run" ebp_pipeline.m pass SCENARIO=1 DEPTH=3 ;;
        scenario2-staggered) check "$run" ebp_pipeline.m pass SCENARIO=2 DEPTH=3 NO_LIVENESS=1 ;;
        scenario3-staggered) check "$run" ebp_pipeline.m pass SCENARIO=3 DEPTH=3 NO_LIVENESS=1 ;;
        *) echo "run.sh: unknown run $run" >&2; failures=$((failures + 1)) ;;
    esac
done

if [ "$failures" -ne 0 ]; then
    echo "$failures run(s) did not give the expected result"
    exit 1
fi
echo "every run gave the expected result"
