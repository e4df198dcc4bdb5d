#!/bin/sh
# Floorplan check against planted faults
set -u
build=${BUILD_DIR:-build/engine}
work=$build/check_fault
mkdir -p "$work"
failures=0

# Expect the check to fail on one planted fault, and to name it
expect_miss() {
  label=$1
  pattern=$2
  shift 2
  echo "check_floorplan_fault: $label"
  if env "$@" LEVEL=engine BUILD_DIR="$build" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
      > "$work/$label.log" 2>&1; then
    echo "check_floorplan_fault: $label was not caught"
    failures=$((failures + 1))
  elif grep -q "MISS.*$pattern" "$work/$label.log"; then
    grep "MISS" "$work/$label.log"
  else
    echo "check_floorplan_fault: $label failed without naming it"
    failures=$((failures + 1))
  fi
}

# Turn the saved-list SRAM R90 in a copy of the placed database
cat > "$work/rotate.tcl" <<TCL
read_db $build/place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_lists* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
  }
}
write_db $work/rotated.odb
TCL
openroad -exit -no_init -no_splash "$work/rotate.tcl" > "$work/rotate.log" 2>&1
expect_miss rotated_macro "orientation R90" CHECK_DB="$work/rotated.odb"

# Raise the signal layers to M6 in a copy of the settings
sed 's/^set signal_layers .*/set signal_layers M2-M6/' flow/engine/settings.tcl > "$work/settings.tcl"
expect_miss wrong_layer "signal layers M2-M6" CHECK_SETTINGS="$work/settings.tcl"

if [ "$failures" -ne 0 ]; then
  echo "check_floorplan_fault: FAIL, $failures faults not caught"
  exit 1
fi
echo "check_floorplan_fault: PASS, every planted fault was caught"
