#!/usr/bin/env bash
# Measures the worst latency from the last lane's marker to payload word 0 in a bank
# macro, in core cycles, and fails above the limit (14 unless given).
#   scripts/measure_latency.sh [limit]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
limit=${1:-14}
out=${LATENCY_OUT:-build/tb/latency}
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "measure_latency: missing $file" >&2
        exit 1
    fi
done

verilator --binary --timing -j 2 --top-module latency_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/obj" -o latency_tb \
    rtl/macros/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    "${rtl[@]}" tb/obr_tb_pkg.sv tb/obr_tb_write_probe.sv tb/latency_tb.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "measure_latency: build failed" >&2
    exit 1
}

set +e
timeout 300 "$out/obj/latency_tb" +period_ns=0.94117 "+limit=$limit" > "$out/run.log" 2>&1
status=$?
set -e
grep -E '^(latency:|BENCH FAIL)' "$out/run.log" || true

worst=$(sed -n 's/^LATENCY_WORST_CYCLES //p' "$out/run.log")
if [ $status -ne 0 ] || [ -z "$worst" ] || ! grep -q '^LATENCY PASS' "$out/run.log"; then
    echo "measure_latency: FAIL (worst ${worst:-not measured}, limit $limit core cycles)"
    exit 1
fi
if ! python3 -c "import sys; sys.exit(0 if float('$worst') <= float('$limit') else 1)"; then
    echo "measure_latency: FAIL, worst $worst above $limit core cycles"
    exit 1
fi
echo "measure_latency: pass, worst $worst core cycles, limit $limit"
