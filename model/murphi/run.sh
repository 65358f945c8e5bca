#!/bin/sh
# Build and check the Murphi models; any error, counterexample, time-out or missing tool fails.
#
# usage: run.sh [model.m ...]   (default: both models in this folder)
# BUILD_DIR sets the scratch folder, THREADS the checker threads (default 2),
# TIME_LIMIT the seconds allowed per model (default 300).

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../../build/murphi}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

if [ $# -eq 0 ]; then
  set -- "$here/l1i_slot_protocol.m" "$here/l1i_predecode_pipe.m"
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$build" || exit 1
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if [ ! -f "$model" ]; then
    echo "FAIL $name: no such model $model" >&2
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck "$model" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log" >&2
    echo "FAIL $name: rumur could not translate the model" >&2
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log" >&2
    echo "FAIL $name: verifier did not compile" >&2
    status=1
    continue
  fi

  # The verifier exits non-zero on an error; the summary is checked as well,
  # because a crash or a time-out must never read as a pass.
  timeout "$limit" "$build/$name" > "$log" 2>&1
  rc=$?
  summary=$(grep -E "states, .* rules fired" "$log" | tail -n 1)
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit s" >&2
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$summary" ]; then
    sed -n '/error trace for/,/End of the error trace/p' "$log" | grep -E "^	|^Rule|^Startstate" >&2
    echo "FAIL $name (exit $rc), full log in $log" >&2
    status=1
  else
    echo "PASS $name:$summary"
  fi
done

exit $status
