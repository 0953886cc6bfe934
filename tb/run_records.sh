#!/usr/bin/env bash
# Record queue, frame count and carrier error runs

# Usage: run_records.sh FOLDER KIT_MODEL...
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
models=("$@")
cd "$root" || exit 1

# Copy the top with a LANES default of 4. Verilator sets -G parameters on the top module only, which
# here is the bench, and the bench may not override the design's parameters.
rm -rf "$out"
mkdir -p "$out/lanes4" "$out/lanes2"
sed 's/^  parameter int LANES = 2$/  parameter int LANES = 4/' rtl/gouda_trk.sv > "$out/lanes4/gouda_trk.sv"
if ! grep -q '^  parameter int LANES = 4$' "$out/lanes4/gouda_trk.sv"; then
  echo "[bench-records] FAIL: rtl/gouda_trk.sv has no LANES default of 2 to change"
  exit 1
fi
rtl=()
for file in rtl/*.sv; do
  [ "$file" = rtl/gouda_trk.sv ] || rtl+=("$file")
done

# Build both lane counts side by side, two threads each
build() {
  local lanes=$1
  local top=$2
  verilator --binary --timing -Itb -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module gouda_trk_tb --Mdir "$out/lanes$lanes" -o bench \
    "${rtl[@]}" "$top" "${models[@]}" tb/gouda_trk_tb.sv > "$out/lanes$lanes/build.log" 2>&1
}

echo "[bench-records] build the bench at LANES=4 and at the default LANES=2 in $out"
build 4 "$out/lanes4/gouda_trk.sv" &
four=$!
build 2 rtl/gouda_trk.sv &
two=$!
failed=0
wait $four || { echo "[bench-records] FAIL: the LANES=4 build failed, see $out/lanes4/build.log"; failed=1; }
wait $two || { echo "[bench-records] FAIL: the LANES=2 build failed, see $out/lanes2/build.log"; failed=1; }
[ $failed -eq 0 ] || exit 1

# Run one entry; it passes only when it exits normally with BENCH PASS as its last line
run() {
  local lanes=$1
  local name=$2
  shift 2
  local log=$out/lanes$lanes/$name.log
  local status
  local last
  timeout 300 "$out/lanes$lanes/bench" "$@" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "[bench-records] PASS LANES=$lanes $*"
    return 0
  fi
  printf '%s\n%s\n' "$(grep -m 3 "ERROR" "$log")" \
    "[bench-records] FAIL LANES=$lanes $*: exit $status, last line '${last}', see $log"
  return 1
}

runs=(
  "4 record_burst +test=record_burst"
  "4 record_burst_disable +test=record_burst_disable"
  "4 record_burst_fast +test=record_burst +smp_fast_pct=4.5"
  "2 record_fast +test=record_fast"
  "2 frame_count_reset +test=frame_count_reset"
  "2 carrier_saturation +test=carrier_saturation"
)

# Run three at a time
echo "[bench-records] run ${#runs[@]} entries"
pids=()
for entry in "${runs[@]}"; do
  run $entry &
  pids+=($!)
  if [ ${#pids[@]} -eq 3 ]; then
    for pid in "${pids[@]}"; do
      wait "$pid" || failed=$((failed + 1))
    done
    pids=()
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done

if [ $failed -ne 0 ]; then
  echo "[bench-records] FAIL: $failed of ${#runs[@]} runs did not pass"
  exit 1
fi
echo "[bench-records] all ${#runs[@]} runs passed"
