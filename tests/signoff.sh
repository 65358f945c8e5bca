#!/usr/bin/env bash
# Full sign-off: every level rebuilt to GDS, the sign-off command on each, and
# the project's own checks, first on the frozen design and then after the late
# ECO. The last line gives the totals; any failure, an open sign-off included,
# fails the run.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff-run
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -25 "$out/$name.log"
    echo "FAIL $name (log: $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# Only SIGNOFF PASS counts
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$threads" --out "build/signoff/$level"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$level/report.json"
}

# Layouts
step layout-slice make gds-l1i_slice abstract-l1i_slice THREADS="$threads"
step layout-top make gds-l1i_top THREADS="$threads"

# Sign-off command, the slice first: the top's check of its levels reads the slice's run
step signoff-slice signoff_level l1i_slice
step signoff-top signoff_level l1i_top

# Own checks
step flat-timing tests/flat/run.sh
step ir-top tests/ir/run.sh
step scan-shift-slice tests/scan_shift/run.sh l1i_slice
step scan-shift-top tests/scan_shift/run.sh l1i_top
step four-state tests/xprop/run.sh
step targets tests/targets/run.sh

# Late ECO: the slice changed on its signed-off database, then the top's
# database, unchanged, with the changed slice's GDS and views. The slice's change,
# its full route, swap, final, GDS and view stages write build/eco/l1i_slice, and
# eco-change-l1i_top writes build/eco/l1i_top.
step eco-copies make eco-rtl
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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
