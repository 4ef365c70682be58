#!/bin/sh
# Builds the testbench with Verilator into build/tb/ and runs the named tests, or every test
set -u
cd "$(dirname "$0")/.."

files=${XRU_FILES:-rtl/files.f}
build=${XRU_TB_BUILD:-build/tb/verilator}
all="workload align resets reset_cdc exchanges tracker errors backpressure rate_sweep stop_clock config models"
tests=${*:-$all}

if [ ! -f "$files" ]; then
    echo "run_bench: file list $files not found"
    exit 1
fi

# Kit cell and macro models, unless the file list already holds them
models=""
for model in tb/models/*.sv; do
    grep -q "$model" "$files" || models="$models $model"
done

# Build again only when a source is newer than the binary
mkdir -p "$build"
sources="$files $(cat "$files") $models tb/xru_tb.sv"
stale=1
if [ -x "$build/xru_tb" ]; then
    stale=0
    for source in $sources; do
        [ "$source" -nt "$build/xru_tb" ] && stale=1
    done
fi
if [ $stale -eq 1 ]; then
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module xru_tb -f "$files" $models tb/xru_tb.sv --Mdir "$build" -o xru_tb \
        > "$build/build.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -30 "$build/build.log"
        echo "run_bench: build failed, see $build/build.log"
        exit 1
    fi
fi

# Verilator stops at the first $error unless told otherwise, and we want every failure listed.
passed=0
failed=0
for test in $tests; do
    if [ "$test" = models ] && [ ! -d tests/cases/models ]; then
        printf '%-12s %-10s %s\n' "$test" "NOT RUN" "no tests/cases/model_*.txt to replay"
        continue
    fi
    start=$(date +%s.%N)
    "$build/xru_tb" +test="$test" +period_ns=0.909 +verilator+error+limit+1000 > "$build/$test.log" 2>&1
    status=$?
    end=$(date +%s.%N)
    # Verilator's own lines after $finish start with "- "
    verdict=$(grep -v '^- ' "$build/$test.log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|%Fatal" "$build/$test.log"; then
        failed=$((failed + 1))
        verdict="BENCH FAIL"
    else
        passed=$((passed + 1))
    fi
    printf '%-12s %-10s %6.1f s\n' "$test" "$verdict" "$(echo "$end - $start" | bc)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
