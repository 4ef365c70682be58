#!/bin/sh
# Builds the testbench with Verilator and runs the named tests, or every test
set -u
cd "$(dirname "$0")/.."

random_seed=""
if [ "${1:-}" = "-r" ]; then
    if [ $# -lt 2 ]; then
        echo "usage: tb/run_bench.sh [-r SEED] [TEST ...]"
        exit 1
    fi
    random_seed=$2
    shift 2
fi

files=${XRU_FILES:-rtl/files.f}
# Random starts: every flop and variable without a reset value starts from the seed
if [ -n "$random_seed" ]; then
    build=${XRU_TB_BUILD:-build/tb/verilator_random}
    build_flags="--x-initial unique"
    run_flags="+verilator+rand+reset+2 +verilator+seed+$random_seed"
    suffix=".seed$random_seed"
else
    build=${XRU_TB_BUILD:-build/tb/verilator}
    build_flags=""
    run_flags=""
    suffix=""
fi

# The models run joins the default list once the protocol models have written a trace.
all="workload align resets reset_cdc exchanges tracker errors backpressure rate_sweep stop_clock config scrub fill fill_lanes fill_sizes lane_gaps sof_cuts crc_pages"
if ls tests/cases/model_*.txt > /dev/null 2>&1; then
    all="$all models"
fi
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

# The bench's internal checks name signals inside the RTL. A file list of a netlist needs
# XRU_INTERNAL_CHECKS=0.
checks=""
if [ "${XRU_INTERNAL_CHECKS:-1}" != 0 ]; then
    checks="+define+XRU_INTERNAL_CHECKS"
fi

# Build again when a source, the tool or a flag has changed. Dates are never looked at.
mkdir -p "$build"
sources="$files $(cat "$files") $models tb/xru_tb.sv"
for source in $sources; do
    if [ ! -f "$source" ]; then
        echo "run_bench: source $source not found"
        exit 1
    fi
done
hash=$( { verilator --version; echo "$build_flags $checks"; sha256sum $sources; } | sha256sum | cut -c1-64 )
if [ ! -x "$build/xru_tb" ] || [ "$hash" != "$(cat "$build/sources.sha256" 2>/dev/null)" ]; then
    # Verilator's own skip of identical inputs starts from file dates, so it is cleared too.
    rm -f "$build/sources.sha256" "$build/Vxru_tb__verFiles.dat"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $build_flags $checks \
        --top-module xru_tb -f "$files" $models tb/xru_tb.sv --Mdir "$build" -o xru_tb \
        > "$build/build.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -30 "$build/build.log"
        echo "run_bench: build failed, see $build/build.log"
        exit 1
    fi
    echo "$hash" > "$build/sources.sha256"
fi

# Verilator stops at the first $error unless told otherwise, and we want every failure listed.
passed=0
failed=0
for test in $tests; do
    log="$build/$test$suffix.log"
    if [ ! -f "tests/cases/$test/events.hex" ]; then
        failed=$((failed + 1))
        if [ "$test" = models ]; then
            reason="no case: no tests/cases/model_*.txt was replayed"
        else
            reason="no case in tests/cases/$test"
        fi
        echo "$reason" > "$log"
        printf '%-12s %-10s %s\n' "$test" "BENCH FAIL" "$reason"
        continue
    fi
    start=$(date +%s.%N)
    "$build/xru_tb" +test="$test" +period_ns=0.909 +verilator+error+limit+1000 $run_flags > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    # Verilator's own lines after $finish start with "- "
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
        failed=$((failed + 1))
        verdict="BENCH FAIL"
    else
        passed=$((passed + 1))
    fi
    printf '%-12s %-10s %6.1f s\n' "$test" "$verdict" "$(echo "$end - $start" | bc)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
