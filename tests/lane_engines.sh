#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/lane_engines
passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-36s %s\n' "$1" "$2"
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1
}

within() {
  awk -v value="$1" -v low="$2" -v high="$3" 'BEGIN { exit !(value != "" && value + 0 >= low && value + 0 <= high) }'
}

bench_passed() {
  grep -qx 'BENCH PASS' "$1" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$1"
}

cd "$root" || exit 1

for engines in 3 6; do
  build=$work/engines$engines
  mkdir -p "$build"

  # the define passes the engine count to the dut and to the bench's prediction
  if ! verilator --binary --timing -Wno-fatal -O2 --threads 1 --build-jobs 4 \
      --top-module mlse_lane_tb -DLANE_ENGINES=$engines -Mdir "$build" -o sim \
      rtl/common/*.sv rtl/lane/*.sv tb/models/fakeregfile_64x64.sv \
      tb/models/ICGx1_ASAP7_75t_R.sv tb/lane/mlse_lane_tb.sv > "$build/build.log" 2>&1; then
    result "build, $engines engines" FAIL
    continue
  fi

  for test in workload gaps; do
    timeout 120 "$build/sim" +test=$test +period_ns=1.25 > "$build/$test.log" 2>&1
    if bench_passed "$build/$test.log"; then
      result "$test, $engines engines" pass
    else
      result "$test, $engines engines" FAIL
      grep -m 5 ERROR "$build/$test.log"
    fi
  done

  # three engines take three segments in 64 cycles
  beats=$(figure beats_per_cycle "$build/workload.log")
  updates=$(figure updates_per_cycle "$build/workload.log")
  if [ $engines -eq 3 ]; then
    within "$beats" 0.70 0.76 && within "$updates" 2.8 3.05
  else
    within "$beats" 1 1 && within "$updates" 4 4
  fi
  if [ $? -eq 0 ]; then
    result "rate, $engines engines ($beats beats, $updates updates a cycle)" pass
  else
    result "rate, $engines engines ($beats beats, $updates updates a cycle)" FAIL
  fi

  # the lane bench predicts the survivor exit only at four engines, so the
  # latency bench measures it here: a run that prints no figure fails
  tests/lane_latency.sh $engines > "$build/latency.log" 2>&1
  status=$?
  latency=$(figure update_latency_max "$build/latency.log")
  if [ $status -eq 0 ] && within "$latency" 0 6; then
    result "update latency, $engines engines (${latency:-none} cycles)" pass
  else
    result "update latency, $engines engines (${latency:-none} cycles)" FAIL
    grep FAIL "$build/latency.log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
