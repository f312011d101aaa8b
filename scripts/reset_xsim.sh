#!/usr/bin/env bash
# Four-state reset simulation of haddock_obr in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/reset_xsim
mkdir -p "$out"

fail() {
    echo "RESET_XSIM FAIL: $*"
    exit 1
}

# A folder of stand-ins (NAME.sv) fills in modules that are not written yet.
# Such a run never counts as a pass.
stand_ins=""
if [ $# -eq 2 ] && [ "$1" = "--stand-ins" ]; then
    stand_ins=$(cd "$2" && pwd) || fail "no folder $2"
elif [ $# -ne 0 ]; then
    fail "usage: scripts/reset_xsim.sh [--stand-ins DIR]"
fi

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"

# sources
listing=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
mapfile -t listed <<< "$listing"
[ -n "$listing" ] || fail "design.json lists no files"

sources=()
missing=()
for file in "${listed[@]}"; do
    if [ -f "$file" ]; then
        sources+=("$file")
    else
        missing+=("$file")
    fi
done
if [ ${#missing[@]} -gt 0 ] && [ -z "$stand_ins" ]; then
    fail "missing ${missing[*]}"
fi

models=(rtl/macros/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv)
for file in "${models[@]}" tests/reset_xsim_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# The RTL has no timescale of its own and no delays, so the command file gives
# every module the bench's.
{
    echo "+timescale+1ns/1fs"
    if [ -n "$stand_ins" ]; then
        echo "-y $stand_ins"
        echo "+libext+.sv"
    fi
    printf '%s\n' "${models[@]}" "${sources[@]}" tests/reset_xsim_tb.sv
} > "$out/files.f"

# compile
# Icarus has no concurrent assertions. -gsupported-assertions skips them and
# keeps the immediate ones, which still stop the run below.
iverilog -g2012 -gsupported-assertions -s reset_xsim_tb -o "$out/reset_xsim.vvp" -c "$out/files.f" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E ':[0-9]+: (error|syntax error|sorry)' "$out/compile.log" | sort -u | head -40 | while IFS= read -r line; do
        file=${line%%:*}
        rest=${line#*:}
        number=${rest%%:*}
        echo "$line"
        if [ -f "$file" ] && [[ "$number" =~ ^[0-9]+$ ]]; then
            echo "    $(sed -n "${number}p" "$file" | sed 's/^ *//')"
        fi
    done
    tail -5 "$out/compile.log"
    fail "iverilog could not read the sources (exit $status, $out/compile.log)"
fi

# run
timeout 600 vvp -n "$out/reset_xsim.vvp" > "$out/run.log" 2>&1
status=$?
grep '^RESET_XSIM' "$out/run.log"

grep -q '^RESET_XSIM FAIL' "$out/run.log" && exit 1

# Any message from an immediate assertion in the RTL also fails the check.
if grep -qE '^(ERROR|FATAL|Error|Assertion)' "$out/run.log"; then
    grep -E '^(ERROR|FATAL|Error|Assertion)' "$out/run.log" | head -20
    fail "the simulation reported errors ($out/run.log)"
fi
[ $status -eq 124 ] && fail "the simulation timed out"
verdict=$(grep -cE '^RESET_XSIM PASS' "$out/run.log")
if [ $status -ne 0 ] || [ "$verdict" -ne 1 ]; then
    fail "no verdict, exit $status ($out/run.log)"
fi

if [ ${#missing[@]} -gt 0 ]; then
    echo "RESET_XSIM NOTE: stand-ins from $stand_ins for ${missing[*]}, so this pass is not a result"
    exit 2
fi
exit 0
