#!/usr/bin/env bash
# Static IR drop of l1i_top, each slice drawing its current through its own power pins
set -u
cd "$(dirname "$0")/../.."

build=${IR_BUILD:-build}
out=${IR_OUT:-$build/ir}
toml=${IR_TOML:-signoff/l1i_top.toml}
threads=${IR_THREADS:-2}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
slice=l1i_slice
here=tests/ir

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in openroad python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
# Another set of databases, such as the one after the late ECO, is named by
# IR_DATABASE (the top's routed database), IR_TOP_SIGNOFF and IR_SLICE_SIGNOFF
odb=${IR_DATABASE:-$build/l1i_top/final.odb}
power=${IR_TOP_SIGNOFF:-$build/signoff/l1i_top}/power/instances.tsv
slice_dir=${IR_SLICE_SIGNOFF:-$build/signoff/$slice}
for file in "$odb" "$power" "$toml"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/limit "$out"/supply "$out"/{VDD,VSS}.{points,bumps,vsrc,summary,voltage.csv,log}
start=$(date +%s)

# Slice pin currents and bump points
python3 $here/ir.py prepare --slice "$slice_dir" --toml "$toml" --out "$out" --liberty "$liberty" \
  || fail "the inputs do not hold"
supply=$(cat "$out/supply") || fail "no supply from the inputs"

# One session per rail
for net in VDD VSS; do
  echo "analysing $net"
  IR_NET=$net IR_SUPPLY=$supply IR_OUT=$out IR_ODB=$odb IR_POWER=$power IR_SLICE=$slice \
    IR_POINTS=$out/$net.points IR_BUMPS=$out/$net.bumps \
    openroad -no_init -no_splash -threads "$threads" -exit $here/ir.tcl > "$out/$net.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^IR FINISHED $net" "$out/$net.log"; then
    tail -5 "$out/$net.log"
    fail "$net: the analysis did not finish (status $status, log $out/$net.log)"
  fi
  # A warning of the solver (an open shape, an unconnected source) voids the figures
  if grep -q '^\[\(WARNING\|ERROR\) PSM' "$out/$net.log"; then
    grep '^\[\(WARNING\|ERROR\) PSM' "$out/$net.log" | head -5
    fail "$net: the solver warned (log $out/$net.log)"
  fi
done

# Verdict
python3 $here/ir.py report --slice "$slice_dir" --toml "$toml" --out "$out" --power "$power"
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  echo "FAIL static IR drop of l1i_top ($seconds s, logs in $out)"
  exit 1
fi
echo "PASS static IR drop of l1i_top ($seconds s, logs in $out)"
