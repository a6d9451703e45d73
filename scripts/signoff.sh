#!/bin/bash
# Both levels from the checkout to GDS, sign-off of each, and the project's
# own checks of the targets that sign-off does not measure. Every step runs,
# and the last line counts them. Steps that share no files run side by side:
# the layout stages keep their own thread counts (four for the partition,
# eight for the top, set in the Makefile), and the side-by-side groups are
# sized to stay within fifteen cores.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.status
passed=0
failed=0

source scripts/steps.sh

# The partition to its views, which the top is built from.
step lane_views make lane-views THREADS=$threads

# The partition's sign-off beside the top's layout. Each sign-off run records
# its figures in runs/signoff.csv.
step lane_signoff make lane-signoff THREADS=$threads SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record &
step top_build make top-handoff THREADS=$threads &
wait

# The top's sign-off beside the checks that sign-off does not measure, which
# read only the layouts. The top's run reads the partition's report for its
# levels check. Seven jobs, four drop threads and two for the rest stay
# within fifteen cores.
step top_signoff make top-signoff THREADS=$threads SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record &
step top_drop make top-check-drop TOP_DROP_DB=build/mlse_monitor/6_final.odb THREADS=4 &
(
  step lane_floorplan make lane-check-floorplan THREADS=2
  step top_floorplan make top-check-floorplan TOP_CHECK_DB=build/mlse_monitor/6_final.odb THREADS=2
  step top_wells make top-check-wells THREADS=2
  step lane_cells scripts/check_cells.py --planned 26000 build/mlse_lane/6_final.v
  step top_cells scripts/check_cells.py --planned 14000 build/mlse_monitor/6_final.v
  step handoff make handoff THREADS=2
  step lane_lef make check-lane-lef
  step withdrawn make check-withdrawn-all
  step lane_scan tests/scan_shift.sh lane
  step top_scan tests/scan_shift.sh top
  step project_tests tests/run_project_tests.sh tests/flat_timing.sh tests/model_check.py \
    tests/model_x_collision.sh tests/lane_engines.sh tests/lane_latency.sh tests/top_four_state.sh \
    tests/top_power_up.sh scripts/check_abstract_timing.sh
) &
wait

passed=$(grep -l '^pass$' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -L '^pass$' "$logs"/*.status 2>/dev/null | wc -l)
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 16 ]
