#!/bin/sh
# Build and check the reassembly models with Rumur.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/murphi}
mkdir -p "$out"

status=0
for model in reassembly_messages reassembly_pipeline; do
    rumur --threads 2 --pack-state off --output "$out/$model.c" "$here/$model.m"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    # A verifier that stops early, or ends without its verdict line, fails.
    if timeout 300 "$out/$model" > "$out/$model.log" 2>&1 \
        && grep -q 'No error found' "$out/$model.log"; then
        echo "$model: pass, $(grep -E 'states, .* rules fired' "$out/$model.log" | tr -s ' \t' ' ')"
    else
        echo "$model: FAIL, see $out/$model.log"
        status=1
    fi
done

exit $status
