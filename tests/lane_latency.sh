#!/bin/sh
# update latency from the survivor exit to the counter write, at full rate.
# An optional first argument gives the engine count (3 to 6, 4 without it);
# the rest are passed to the bench as plusargs.
root=$(cd "$(dirname "$0")/.." && pwd)
engines=4
define=
case "$1" in
  [0-9]*) engines=$1; define=-DLANE_ENGINES=$1; shift ;;
esac
build=$root/build/tests/lane_latency/engines$engines
mkdir -p "$build"
cd "$root" || exit 1

if ! verilator --binary --timing -Wno-fatal -O2 --threads 1 --build-jobs 4 \
    --top-module lane_latency_tb $define -Mdir "$build" -o sim \
    rtl/common/*.sv rtl/lane/*.sv tb/models/fakeregfile_64x64.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tests/lane_latency/lane_latency_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/sim" "$@" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"
