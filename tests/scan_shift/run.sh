#!/usr/bin/env bash
# Scan shift simulation of one level's netlist
#
# usage: tests/scan_shift/run.sh l1i_slice|l1i_top   (env BUILD, default build; OUT)
#
# The netlist is written from build/LEVEL/final.odb, or route.odb before the
# final stage (the late change's route, whose final stage waits for the top), or
# place.odb before routing exists. Every chain is traced from scan_in to
# scan_out and compared with the flow's scan_chains.txt, every flop must be on a
# chain, and a Verilator run with scan_mode and scan_en at 1 shifts a
# pseudo-random stream through all chains at once. A chain passes when its
# stream comes out after exactly its listed length, inverted when the traced
# path has an odd number of inversions. The top is simulated flat with the slice
# netlist in its eight instances.
#
# The check was seen to fail on a slice database in which break_chain.tcl had
# taken one flop's scan input from the flop two places before it: the trace
# found two scan inputs after one flop and the shift measured 1159 cycles on the
# 1160-flop chain. With two neighbouring flops swapped instead, the shift passes
# and the trace reports the order against the list.

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
case $level in
  l1i_slice|l1i_top) ;;
  *) echo "usage: $0 l1i_slice|l1i_top"; exit 2 ;;
esac
build=${BUILD:-build}
out=${OUT:-$build/scan_shift/$level}
here=tests/scan_shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL $*"
  echo "scan shift $level: FAIL"
  exit 1
}

for tool in openroad verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.v "$out"/*.svh "$out"/chains.tsv "$out"/streams.txt

# Netlist of each level, from its routed database when there is one
levels=$level
[ "$level" = l1i_top ] && levels="l1i_slice l1i_top"
for name in $levels; do
  database=
  for stage in final route place; do
    if [ -f "$build/$name/$stage.odb" ]; then
      database=$build/$name/$stage.odb
      break
    fi
  done
  [ -n "$database" ] || fail "no final.odb, route.odb or place.odb in $build/$name"
  [ -f "$build/$name/scan_chains.txt" ] || fail "no $build/$name/scan_chains.txt"
  echo "database $name: $database"
  DB=$database NETLIST=$out/$name.v timeout 600 openroad -no_init -no_splash -exit $here/netlist.tcl \
    > "$out/netlist_$name.log" 2>&1 || fail "netlist of $name, see $out/netlist_$name.log"
  [ -s "$out/$name.v" ] || fail "empty netlist $out/$name.v"
done

# Cell models from the platform Liberty, one file for all threshold voltages
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "no Liberty $file"
done
netlists=()
for name in $levels; do netlists+=("$out/$name.v"); done
python3 $here/cells.py --netlist "${netlists[@]}" --liberty "${liberty[@]}" --out "$out/cells.v" \
  || fail "cell models"

# Chain trace and flop count
status=0
if [ "$level" = l1i_top ]; then
  python3 $here/chains.py trace --level l1i_top --netlist "$out/l1i_top.v" --chains "$build/l1i_top/scan_chains.txt" \
    --slice-netlist "$out/l1i_slice.v" --slice-chains "$build/l1i_slice/scan_chains.txt" --out "$out" || status=1
else
  python3 $here/chains.py trace --level l1i_slice --netlist "$out/l1i_slice.v" \
    --chains "$build/l1i_slice/scan_chains.txt" --out "$out" || status=1
fi
[ -f "$out/instance.svh" ] || fail "no testbench setup from the trace"

# Shift simulation. The top verilates the slice once as its own block, which
# takes about a third off the build time.
options=()
if [ "$level" = l1i_top ]; then
  printf '`verilator_config\nhier_block -module "l1i_slice"\n' > "$out/blocks.vlt"
  options=(--hierarchical "$out/blocks.vlt")
fi
rm -rf "$out/obj"
start=$SECONDS
timeout 1800 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${options[@]}" $here/scan_shift_tb.sv "${netlists[@]}" "$out/cells.v" "$out/physical.v" \
  tb/models/ICGx2_ASAP7_75t_R.sv tb/models/ICGx4_ASAP7_75t_SL.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv \
  > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; fail "Verilator build, see $out/build.log"; }
echo "build: $((SECONDS - start)) s"

(cd "$out" && timeout 600 ./obj/Vscan_shift_tb > sim.log 2>&1) || fail "simulation, see $out/sim.log"
[ -s "$out/streams.txt" ] || fail "no streams from the simulation"
python3 $here/chains.py compare --chains "$out/chains.tsv" --streams "$out/streams.txt" || status=1

if [ $status -eq 0 ]; then
  echo "scan shift $level: PASS"
else
  echo "scan shift $level: FAIL"
fi
exit $status
