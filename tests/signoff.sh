#!/usr/bin/env bash
# Full sign-off: every level rebuilt to GDS, the sign-off command on each, and
# the project's own checks, first on the frozen design and then after the late
# ECO. The last line gives the totals; any failure, an open sign-off included,
# fails the run.
#
# Two streams run side by side once the slice is laid out, because the top's
# layout takes about four hours: the frozen top and its checks in the first,
# the slice's sign-off and the late change in the second. The second stream
# uses SIDE_THREADS while the top is laid out, and THREADS after that.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
side_threads=${SIDE_THREADS:-3}
jobs=${SIGNOFF_JOBS:-6}
out=build/signoff-run
mkdir -p "$out"
rm -f "$out"/*.done "$out/results.txt"
echo "commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown), THREADS $threads, SIDE_THREADS $side_threads, SIGNOFF_JOBS $jobs"

step() {
  local name=$1
  shift
  echo "== $name $(date +%T)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" >> "$out/results.txt"
    echo "PASS $name $(date +%T)"
  else
    echo "FAIL $name" >> "$out/results.txt"
    tail -25 "$out/$name.log"
    echo "FAIL $name $(date +%T) (log: $out/$name.log)"
  fi
  touch "$out/$name.done"
}

# The other stream's step has ended, whatever its result
wait_for() {
  while [ ! -e "$out/$1.done" ]; do
    sleep 30
  done
}

# Only SIGNOFF PASS counts
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "${2:-$jobs}" --out "build/signoff/$level"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$level/report.json"
}

# Slice sign-off, then the late ECO: the slice changed on its signed-off
# database, then the top's database, unchanged, with the changed slice's GDS
# and views. The slice's change and full route need only the slice; its swap
# stage reads the top's hold slack at the slice outputs, so the rest waits for
# the top. The stages write build/eco/l1i_slice, and eco-change-l1i_top writes
# build/eco/l1i_top.
second_stream() {
  step signoff-slice signoff_level l1i_slice "$side_threads"
  step eco-copies make eco-rtl
  step eco-route-slice make eco-change-l1i_slice THREADS="$side_threads"
  wait_for layout-top
  step eco-slice make eco-change-gds-l1i_slice eco-change-abstract-l1i_slice THREADS="$threads"
  step eco-top make eco-change-l1i_top THREADS="$threads"
  step signoff-slice-eco signoff_level l1i_slice_eco
  step signoff-top-eco signoff_level l1i_top_eco

  # Own checks after the ECO
  step flat-timing-eco tests/flat/run.sh --top build/signoff/l1i_top_eco --slice build/signoff/l1i_slice_eco \
    --views build/eco/l1i_slice --out build/flat_eco
  step ir-top-eco env IR_OUT=build/ir_eco IR_TOML=signoff/l1i_top_eco.toml IR_DATABASE=build/eco/l1i_top/final.odb \
    IR_TOP_SIGNOFF=build/signoff/l1i_top_eco IR_SLICE_SIGNOFF=build/signoff/l1i_slice_eco tests/ir/run.sh
  step scan-shift-slice-eco env BUILD=build/eco OUT=build/scan_shift/l1i_slice_eco tests/scan_shift/run.sh l1i_slice
  step scan-shift-top-eco env BUILD=build/eco OUT=build/scan_shift/l1i_top_eco tests/scan_shift/run.sh l1i_top
  step four-state-eco env RTL=build/eco/rtl OUT=build/xprop_eco tests/xprop/run.sh
  step targets-eco tests/targets/run.sh --build build/eco --flat build/flat_eco/summary.txt \
    --bench build/signoff/l1i_top_eco/bench/run.test=fetch.log --out build/targets_eco
}

# Layouts
step layout-slice make gds-l1i_slice abstract-l1i_slice THREADS="$threads"
second_stream &
step layout-top make gds-l1i_top THREADS="$threads"

# The top's check of its levels reads the slice's sign-off
wait_for signoff-slice
step signoff-top signoff_level l1i_top

# Own checks
step flat-timing tests/flat/run.sh
step ir-top tests/ir/run.sh
step scan-shift-slice tests/scan_shift/run.sh l1i_slice
step scan-shift-top tests/scan_shift/run.sh l1i_top
step four-state tests/xprop/run.sh
step targets tests/targets/run.sh

wait
passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
