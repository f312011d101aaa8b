#!/usr/bin/env bash
# Bad inputs that the pin plan check of check_floorplan.py must catch
set -uo pipefail

fail() {
    echo "PIN_PROBE FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/check_floorplan_probe.sh PLACED_ODB OUT_DIR"
placed=$1
out=$2
plan=flow/pin_plan.csv
mkdir -p "$out" || fail "no folder $out"
[ -f "$placed" ] || fail "no database $placed"

# one pin moved
# m_axis_tlast goes two M4 tracks up its own edge, so the side and layer
# rules still pass and only the plan can tell.
moved=m_axis_tlast
cat > "$out/move_pin.tcl" <<EOF
read_db {$placed}
set bterm [[ord::get_db_block] findBTerm $moved]
set box [lindex [[lindex [\$bterm getBPins] 0] getBoxes] 0]
set layer [\$box getTechLayer]
lassign [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy [lindex [\$bterm getBPins] 0]
set bpin [odb::dbBPin_create \$bterm]
odb::dbBox_create \$bpin \$layer \$x0 [expr { \$y0 + 96 }] \$x1 [expr { \$y1 + 96 }]
\$bpin setPlacementStatus FIRM
write_db {$out/moved_pin.odb}
EOF
openroad -no_splash -no_init -exit "$out/move_pin.tcl" > "$out/move_pin.log" 2>&1 || fail "openroad could not move $moved, see $out/move_pin.log"

python3 scripts/check_floorplan.py "$out/moved_pin.odb" --config flow/config.mk > "$out/moved_pin.log" 2>&1
status=$?
grep "pin_plan" "$out/moved_pin.log"
[ $status -ne 0 ] || fail "check_floorplan passed a database with $moved moved"
grep -q "^FAIL pin_plan: $moved is at" "$out/moved_pin.log" || fail "check_floorplan did not name the moved pin $moved"

# plan without rx0_valid, and with rx4_valid that the design does not have
sed -e 's/^rx0_valid,/rx4_valid,/' "$plan" > "$out/renamed_plan.csv"
python3 scripts/check_floorplan.py "$placed" --config flow/config.mk --plan "$out/renamed_plan.csv" > "$out/renamed_plan.log" 2>&1
status=$?
grep "pin_plan" "$out/renamed_plan.log"
[ $status -ne 0 ] || fail "check_floorplan passed a plan without rx0_valid"
grep -q "^FAIL pin_plan: rx0_valid is a signal pin that the plan does not hold" "$out/renamed_plan.log" \
    || fail "check_floorplan did not name rx0_valid as missing from the plan"
grep -q "^FAIL pin_plan: rx4_valid is in the plan but not in the design" "$out/renamed_plan.log" \
    || fail "check_floorplan did not name rx4_valid as missing from the design"

echo "PIN_PROBE PASS: the moved pin, the unplanned pin and the pin missing from the design all fail the check"
