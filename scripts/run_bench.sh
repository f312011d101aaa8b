#!/usr/bin/env bash
# Builds the haddock_obr testbench with Verilator and runs every run, or the runs named.
#   scripts/run_bench.sh                 all runs
#   scripts/run_bench.sh errors pages    some runs
#   BENCH_OUT=DIR scripts/run_bench.sh   another output folder
#   BENCH_EB_DEPTH=24 scripts/run_bench.sh   the design built at another elastic buffer depth
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The depth reaches the design through the bench, never through the sign-off build.
depth=()
out=${BENCH_OUT:-build/tb/bench}
if [ -n "${BENCH_EB_DEPTH:-}" ]; then
    if ! [[ "$BENCH_EB_DEPTH" =~ ^[0-9]+$ ]] || [ "$BENCH_EB_DEPTH" -lt 14 ] || [ "$BENCH_EB_DEPTH" -gt 24 ]; then
        echo "run_bench: BENCH_EB_DEPTH=$BENCH_EB_DEPTH lies outside 14 to 24" >&2
        exit 1
    fi
    depth=("+define+OBR_TB_EB_DEPTH=$BENCH_EB_DEPTH")
    out=${BENCH_OUT:-build/tb/bench_depth$BENCH_EB_DEPTH}
fi
mkdir -p "$out"

runs=(workload deskew resets reset_sweep schedule errors pages backpressure back_to_back lane_reset markers leading_lane
      leading_lane_abort leading_lane_header leading_lane_reset leading_lane_double stray_word
      lagging_lane full_buffer long_abort stray_words lost_pair_stray abort_backlog stray_lead
      double_loss reset_abort reset_in_burst held_marker reset_flush stray_four rest_double
      reset_between_edges reset_flush_short reset_flush_start held_short reset_flush_sweep core_flush_sweep
      reset_pattern ageing_short_epochs reset_repeat_tags reset_payload_marker reset_unplaced_epochs
      reset_unplaced_pattern reset_second_lane reset_twice)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# the design's files as design.json lists them, then the macro and cell models
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing $file" >&2
        exit 1
    fi
done
models=(rtl/macros/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv)
bench=(tb/obr_tb_pkg.sv tb/obr_tb.sv tb/obr_probe_tb.sv)

verilator --binary --timing -j 2 --top-module obr_probe_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style "${depth[@]}" \
    --Mdir "$out/obj" -o obr_tb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "run_bench: build failed" >&2
    exit 1
}

failed=0
total=0
for run in "${runs[@]}"; do
    log="$out/$run.log"
    start=$(date +%s%N)
    set +e
    timeout 120 "$out/obj/obr_tb" "+test=$run" +period_ns=0.94117 > "$log" 2>&1
    status=$?
    set -e
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    total=$((total + milliseconds))
    seconds=$(printf '%d.%01d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
    # Verilator prints its report after $finish, so the verdict is the last bench line.
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        printf '%-20s FAIL  %6s s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "exit $status")"
        failed=1
    else
        printf '%-20s pass  %6s s  %s\n' "$run" "$seconds" "$(grep -h FIGURE "$log" | tr '\n' ' ')"
    fi
done
echo "all runs $((total / 1000)) s"
exit $failed
