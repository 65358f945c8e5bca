#!/usr/bin/env bash
# Build the l1i_top testbench with Verilator and run each test, then again with PREFIX_BYTES at 2 and 3
set -u
cd "$(dirname "$0")/.."

build=build/tb
jobs=${SIM_THREADS:-4}
mkdir -p "$build"
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=fetch"
  "+test=decode"
  "+test=carry"
  "+test=regs"
  "+test=resets"
  "+test=crossing"
  "+test=queued_fetch"
  "+test=admission"
  "+test=store_queue_full"
  "+test=predecode_off_fill"
  "+test=store_successor"
  "+test=carried_store"
  "+test=predecode_off_store"
  "+test=predecode_off_carry"
)

# The package goes first, so it is passed to each build on its own
design=()
for file in rtl/*.sv; do
  [ "$file" = rtl/l1i_pkg.sv ] || design+=("$file")
done
design+=(tb/models/*.sv model/*.sv tb/l1i_gen_pkg.sv tb/l1i_tb.sv)

passed=0
failed=0

# Build in a folder with a given package and run every test there. With a value given, a run also
# fails unless the bench reports that PREFIX_BYTES.
bench() {
  local dir=$1 package=$2 label=$3 value=$4
  local args name log last verdict figure
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module l1i_tb -Mdir "$dir/obj" "$package" "${design[@]}" > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -20
    echo "build failed, see $dir/build.log"
    failed=$((failed + ${#runs[@]}))
    return
  fi
  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$dir/$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/Vl1i_tb" $args +period_ns=1.25 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    verdict=FAIL
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      if [ -z "$value" ] || grep -qx "prefix bytes per pass $value" "$log"; then
        verdict=PASS
      else
        echo "    the bench did not report PREFIX_BYTES $value"
      fi
    fi
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    echo "$verdict $label$name $figure"
    [ "$verdict" = FAIL ] && grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -3 | sed 's/^/    /'
  done
}

bench "$build" rtl/l1i_pkg.sv "" ""

# The same runs with the other values the package accepts. The value is set in a copy of the
# package, as for a sizing run of synthesis, and the reference model takes it from there.
for value in 2 3; do
  dir=$build/prefix_bytes_$value
  mkdir -p "$dir"
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+PREFIX_BYTES[[:space:]]*=[[:space:]]*)[0-9]+/\1$value/" \
    rtl/l1i_pkg.sv > "$dir/l1i_pkg.sv"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+PREFIX_BYTES[[:space:]]*=[[:space:]]*$value;" "$dir/l1i_pkg.sv"; then
    echo "PREFIX_BYTES not found in rtl/l1i_pkg.sv"
    failed=$((failed + ${#runs[@]}))
    continue
  fi
  bench "$dir" "$dir/l1i_pkg.sv" "prefix_bytes=$value," "$value"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
