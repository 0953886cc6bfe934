#!/bin/bash
# Compile and run one netlist testbench

# Usage: simulate.sh BENCH NETLIST FOLDER CHECK [PLUSARGS...]
set -u
bench=$1
netlist=$2
folder=$3
check=$4
shift 4
scripts=$(dirname "$0")
timeout_seconds=${NETSIM_TIMEOUT:-900}

export TMPDIR=${TMPDIR:-/tmp}
if [ ! -f "$netlist" ]; then
  echo "FAIL $check: netlist $netlist missing"
  exit 1
fi
mkdir -p "$folder"

# Pick the cell models for this netlist
python3 "$scripts/models.py" "$netlist" --own "$scripts/cells.v" \
  --out "$folder/kit_cells.v" --files-out "$folder/models.f" || exit 1

# Compile
echo "[sim] compiling $bench with $netlist"
if ! iverilog -g2012 -o "$folder/$bench.vvp" -s "$bench" "$scripts/$bench.v" "$netlist" $(cat "$folder/models.f") \
    > "$folder/compile.log" 2>&1 ; then
  grep -v "Timing checks are not supported\|ifnone with an edge-sensitive path" "$folder/compile.log" | head -20
  echo "FAIL $check: $bench did not compile, see $folder/compile.log"
  exit 1
fi

# Run, keeping the log
echo "[sim] running $bench, log in $folder/$bench.log"
timeout "$timeout_seconds" vvp -n "$folder/$bench.vvp" "$@" 2>&1 | tee "$folder/$bench.log"
status=${PIPESTATUS[0]}
if [ $status -eq 124 ]; then
  echo "FAIL $check: $bench ran past ${timeout_seconds} s"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL $check: $bench stopped with status $status"
  exit 1
fi
if grep -q "^PASS $check:" "$folder/$bench.log"; then
  exit 0
fi
if ! grep -q "^FAIL $check:" "$folder/$bench.log"; then
  echo "FAIL $check: $bench gave no result line"
fi
exit 1
