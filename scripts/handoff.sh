#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
dest=$2
source_dir=$3
mkdir -p "$dest"

need() {
  local file
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "handoff: $file is missing, the $level's final stage has not run" >&2
      exit 1
    fi
  done
}

case $level in
  lane)
    views=$source_dir/views
    need "$source_dir/6_final.odb" "$source_dir/6_final.gds" "$source_dir/6_final.v" "$source_dir/6_final.spef" \
      "$views/mlse_lane.lef" "$views/mlse_lane_SS.lib" "$views/mlse_lane_TT.lib" "$views/mlse_lane_FF.lib"
    cp "$source_dir/6_final.gds" "$dest/mlse_lane.gds"
    cp "$source_dir/6_final.v" "$dest/mlse_lane.v"
    cp "$views/mlse_lane.lef" "$dest/mlse_lane.lef"

    # The kit has one set of extraction rules, so every corner gets the same
    # parasitics.
    for process in SS TT FF; do
      cp "$views/mlse_lane_$process.lib" "$dest/mlse_lane_$process.lib"
      cp "$source_dir/6_final.spef" "$dest/mlse_lane_$process.spef"
    done

    # The partition's constraints are written out resolved, since their
    # port delays count from this layout's mean clock arrival.
    mkdir -p "$source_dir/logs"
    for mode in func shift; do
      log=$source_dir/logs/handoff_sdc_$mode.log
      env RESULT_DIR="$source_dir" MODE=$mode SDC_OUT="$dest/mlse_lane_$mode.sdc" CORNERS=slow \
        openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl > "$log" 2>&1 \
        || { tail -n 20 "$log" >&2; exit 1; }
    done
    ;;
  top)
    lane_views=$4
    need "$source_dir/6_final.gds" "$source_dir/6_final.v" "$source_dir/6_final.spef" \
      "$source_dir/6_final_func.sdc" "$source_dir/6_final_shift.sdc" \
      "$source_dir/lane_views/mlse_lane.lef" "$lane_views/mlse_lane.lef"

    # The top is handed off only with the partition views that it was built on.
    for view in mlse_lane.lef mlse_lane_SS.lib mlse_lane_TT.lib mlse_lane_FF.lib; do
      if ! cmp -s "$source_dir/lane_views/$view" "$lane_views/$view"; then
        echo "handoff: the top was built on another $view than $lane_views/$view" >&2
        exit 1
      fi
    done

    cp "$source_dir/6_final.gds" "$dest/mlse_monitor.gds"
    cp "$source_dir/6_final.v" "$dest/mlse_monitor.v"
    for process in SS TT FF; do
      cp "$source_dir/6_final.spef" "$dest/mlse_monitor_$process.spef"
    done
    for mode in func shift; do
      cp "$source_dir/6_final_$mode.sdc" "$dest/mlse_monitor_$mode.sdc"
    done
    ;;
  *)
    echo "usage: $0 lane|top DEST SOURCE_DIR [LANE_VIEWS_DIR]" >&2
    exit 1
    ;;
esac

echo "handoff: $level views in $dest"
