#!/bin/bash
# Netlist simulations on faulty netlist copies

# Usage: test_faults.sh NETLIST FOLDER
set -u
netlist=$1
folder=$2
scripts=$(dirname "$0")
failures=0

if [ ! -f "$netlist" ]; then
  echo "FAIL test_netsim: netlist $netlist missing"
  exit 1
fi
mkdir -p "$folder"

refused() {
  echo "[test] refused: $1"
}

missed() {
  echo "[test] MISSED: $1"
  failures=$((failures + 1))
}

# Trace the real chains for the lengths that every copy must shift
python3 "$scripts/chains.py" "$netlist" --args-out "$folder/chains.args" || exit 1

# Make the faulty copies
python3 "$scripts/faults.py" scan-cut "$netlist" "$folder/scan_cut.v" --chain 2 || exit 1
python3 "$scripts/faults.py" scan-swap "$netlist" "$folder/scan_swap.v" --chains 0 1 || exit 1
python3 "$scripts/faults.py" reset-tie "$netlist" "$folder/reset_tie.v" --output spi_miso || exit 1

# Check that the tracer refuses both broken chains
for copy in scan_cut scan_swap; do
  if python3 "$scripts/chains.py" "$folder/$copy.v" --args-out "$folder/$copy.trace.args" > "$folder/$copy.trace.log" 2>&1; then
    missed "the tracer passed $copy"
  elif grep -q "^FAIL scan_trace:" "$folder/$copy.trace.log"; then
    refused "$copy by the tracer, $(grep '^FAIL scan_trace:' "$folder/$copy.trace.log" | cut -d: -f2- | cut -c2-)"
  else
    missed "the tracer stopped on $copy without a result line"
  fi
done

# Shift both copies with the real chain lengths, two simulations at a time
echo "[test] shifting the two broken copies, logs in $folder/scan_cut and $folder/scan_swap"
"$scripts/simulate.sh" scan_tb "$folder/scan_cut.v" "$folder/scan_cut" scan_shift $(cat "$folder/chains.args") \
  > "$folder/scan_cut.out" 2>&1 &
cut_job=$!
"$scripts/simulate.sh" scan_tb "$folder/scan_swap.v" "$folder/scan_swap" scan_shift $(cat "$folder/chains.args") \
  > "$folder/scan_swap.out" 2>&1 &
swap_job=$!
wait $cut_job
cut_status=$?
wait $swap_job
swap_status=$?

# Each copy must fail in exactly the chains that were broken
check_chains() {
  local copy=$1 status=$2 expected=$3
  local wrong
  wrong=$(grep -E '^\[scan\] chain [0-9]+: .* bits wrong' "$folder/$copy/scan_tb.log" 2>/dev/null | sed -E 's/^\[scan\] chain ([0-9]+):.*/\1/' | tr '\n' ' ' | sed 's/ $//')
  if [ "$status" -eq 0 ]; then
    missed "the shift simulation passed $copy"
  elif ! grep -q "^FAIL scan_shift:" "$folder/$copy/scan_tb.log" 2>/dev/null; then
    missed "the shift simulation of $copy gave no FAIL line, see $folder/$copy.out"
  elif [ "$wrong" != "$expected" ]; then
    missed "the shift simulation of $copy found chains '$wrong' wrong, not '$expected'"
  else
    refused "$copy by the shift simulation, wrong chains $wrong: $(grep '^FAIL scan_shift:' "$folder/$copy/scan_tb.log" | cut -d: -f2- | cut -c2-)"
  fi
}
check_chains scan_cut $cut_status "2"
check_chains scan_swap $swap_status "0 1"

# Run the four-state check on the copy whose spi_miso flop has no reset
echo "[test] four-state check on reset_tie, log in $folder/reset_tie"
"$scripts/simulate.sh" xcheck_tb "$folder/reset_tie.v" "$folder/reset_tie" xcheck_reset > "$folder/reset_tie.out" 2>&1
tie_status=$?
if [ $tie_status -eq 0 ]; then
  missed "the four-state check passed reset_tie"
elif ! grep -q "^\[xcheck\] spi_miso: unknown" "$folder/reset_tie/xcheck_tb.log" 2>/dev/null; then
  missed "the four-state check of reset_tie did not find spi_miso unknown, see $folder/reset_tie.out"
else
  refused "reset_tie by the four-state check, $(grep '^\[xcheck\] spi_miso: unknown' "$folder/reset_tie/xcheck_tb.log" | cut -c10-)"
fi

if [ $failures -ne 0 ]; then
  echo "FAIL test_netsim: $failures faulty copies not refused"
  exit 1
fi
echo "PASS test_netsim: the tracer, the shift simulation and the four-state check refused every faulty copy"
