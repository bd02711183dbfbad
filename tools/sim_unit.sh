#!/bin/bash
# Runs a unit bench in Poppy, four-state:
#   tools/sim_unit.sh WORK TOP FILE... [+PLUSARG...]
# WORK takes the file list and sim.log. THREADS (default 1) caps the threads.
set -u
cd "$(dirname "$0")/.."
[ $# -ge 3 ] || { echo "UNIT FAIL: usage: tools/sim_unit.sh WORK TOP FILE... [+PLUSARG...]"; exit 2; }
work=$1
top=$2
shift 2
threads=${THREADS:-1}
mkdir -p "$work"

# SOURCES
files=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *)
      [ -e "$word" ] || { echo "UNIT FAIL: missing $word"; exit 2; }
      files+=("$word")
      ;;
  esac
done
printf '%s\n' "${files[@]}" > "$work/files.f"

# RUN
log="$work/sim.log"
poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --seed 1 --threads "$threads" \
  --build-threads "$threads" "${plusargs[@]}" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "UNIT FAIL: simulator exit $status: $(grep -m 1 -E 'ERROR|FAIL|rror' "$log" || grep -v '^\s*$' "$log" | tail -n 1)"
  exit 1
fi
if grep -q 'UNIT FAIL' "$log"; then
  echo "UNIT FAIL: $(grep -m 1 'UNIT FAIL' "$log")"
  exit 1
fi
exit 0
