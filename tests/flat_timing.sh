#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

placed=0
case ${1:-} in
  "") ;;
  --placed) placed=1 ;;
  *) fail "usage: $0 [--placed]" ;;
esac

for tool in sta openroad; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

build=${BUILD:-build}
lane_views=${LANE_VIEWS_DIR:-$build/mlse_lane/views}
platform=${PLATFORM_DIR:-build/platform/asap7}
work=$build/scan/flat
mkdir -p "$work"
[ -d "$platform/lib/NLDM" ] || fail "missing $platform/lib/NLDM, run make setup"

# netlists
if [ $placed -eq 1 ]; then
  echo "development run on the placed netlists"
  lane_netlist=$build/mlse_lane/3_place.v
  top_netlist=$build/mlse_monitor/3_place.v
  if [ ! -f "$top_netlist" ] && [ -f "$build/mlse_monitor/3_place.odb" ]; then
    top_netlist=$work/mlse_monitor_3_place.v
    echo "read_db $build/mlse_monitor/3_place.odb; write_verilog $top_netlist" > "$work/write_placed.tcl"
    openroad -no_init -no_splash -exit -threads 2 "$work/write_placed.tcl" > "$work/write_placed.log" 2>&1 \
      || fail "cannot write the placed top netlist, see $work/write_placed.log"
  fi
else
  lane_netlist=$lane_views/6_final.v
  top_netlist=$build/mlse_monitor/6_final.v
fi
for file in "$lane_netlist" "$top_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done

# Tap and filler cells have no Liberty view. Instances without pins get an
# empty module, so that linking still stops on any other unknown cell.
grep -hoE '^ *[A-Za-z0-9_]+ +\S+ +\(\);' "$lane_netlist" "$top_netlist" | awk '{print $1}' | sort -u \
  | awk '{print "module " $1 " ();\nendmodule"}' > "$work/physical_cells.v"

# Each level's netlist and parasitics come from the same layout. The kit has
# one set of extraction rules, so one SPEF serves every corner.
lane_spef_file=$lane_views/6_final.spef
top_spef_file=$build/mlse_monitor/6_final.spef

passed=0
failed=0
for session in "SS func" "SS shift" "TT func" "TT shift" "FF func" "FF shift"; do
  read -r corner mode <<< "$session"
  name=${mode}_$corner
  lane_spef=
  top_spef=
  if [ $placed -eq 1 ]; then
    echo "$name: parasitics are missing, wires are not timed"
  else
    lane_spef=$lane_spef_file
    top_spef=$top_spef_file
    if [ ! -f "$lane_spef" ] || [ ! -f "$top_spef" ]; then
      echo "$name: parasitics are missing, $lane_spef or $top_spef"
      for check in setup hold; do
        echo "${mode}_${check}_$corner FAIL"
        failed=$((failed + 1))
      done
      continue
    fi
    echo "$name: parasitics from $top_spef and $lane_spef"
  fi

  # the port budgets' reference registers, from the top with the partition's view
  references=$work/$name.references
  if [ $placed -eq 0 ]; then
    log=$work/${name}_view.log
    rm -f "$references"
    env CORNER=$corner MODE=$mode IDEAL_CLOCKS=0 LIB_DIR="$platform/lib/NLDM" \
      LANE_LIB="$lane_views/mlse_lane_$corner.lib" TOP_NETLIST="$top_netlist" \
      PHYSICAL_CELLS="$work/physical_cells.v" TOP_SPEF="$top_spef" REFERENCE_FILE="$references" \
      timeout 1800 sta -no_splash -exit tests/flat_timing/flat_timing.tcl > "$log" 2>&1
    if [ $? -ne 0 ] || grep -qE '^Error' "$log" || [ ! -s "$references" ]; then
      grep -E '^Error' "$log" | head -n 5 | sed 's/^/  /'
      echo "$name: no reference registers from the view session, log $log"
      for check in setup hold; do
        echo "${mode}_${check}_$corner FAIL"
        failed=$((failed + 1))
      done
      continue
    fi
    grep -E '^reference registers' "$log" | sed 's/^/  /'
  fi

  log=$work/$name.log
  start=$(date +%s)
  env CORNER=$corner MODE=$mode IDEAL_CLOCKS=$placed LIB_DIR="$platform/lib/NLDM" \
    LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" PHYSICAL_CELLS="$work/physical_cells.v" \
    LANE_SPEF="$lane_spef" TOP_SPEF="$top_spef" REFERENCE_FILE="$references" WORK_DIR="$work" \
    timeout 3600 sta -no_splash -exit tests/flat_timing/flat_timing.tcl > "$log" 2>&1
  status=$?
  echo "$name: $(($(date +%s) - start)) s, log $log"
  grep -E '^(worst (setup|hold) path|crossing |[0-9]+ drivers have no parasitics)' "$log" | sed 's/^/  /'

  for check in setup hold; do
    item=${mode}_${check}_$corner
    result=$(grep -E "^result $check " "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$result" ] || grep -qE '^Error' "$log"; then
      if grep -qE '^Error' "$log"; then
        grep -E '^Error|not found for instance' "$log" | sort -u | head -n 5 | sed 's/^/  /'
      else
        tail -n 3 "$log" | sed 's/^/  /'
      fi
      echo "$item FAIL"
      failed=$((failed + 1))
      continue
    fi
    read -r _ _ _ _ _ slack _ violators <<< "$result"
    echo "  $check: worst slack $slack ps, $violators violating endpoints"
    if [ "$violators" -eq 0 ] && awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
      echo "$item PASS"
      passed=$((passed + 1))
    else
      echo "$item FAIL"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
