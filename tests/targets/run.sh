#!/usr/bin/env bash
# Targets of the design plan that signoff does not judge, each against its limit.
#
#   tests/targets/run.sh [--build DIR] [--stage final|place] [--flat SUMMARY] [--bench LOG...] [--out DIR]
#
# Layout figures come from BUILD/LEVEL/STAGE.odb (default build, final), clock insertion
# and skew from the flat timing summary (default build/flat/summary.txt, written
# by tests/flat/run.sh), and the fetch latency from the fetch run of the bench
# (build/signoff/l1i_top/bench/run.test=fetch.log or build/tb/test=fetch.log).
# Exit status 1 when a target is over its limit or cannot be measured.
#
# Seen to fail on a bad input: --flat naming a summary without the FF corner
# reports "not measured" for insertion and skew at FF and exits with status 1.
set -u
cd "$(dirname "$0")/../.."

for tool in openroad python3; do
  command -v $tool > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done
exec python3 tests/targets/targets.py "$@"
