#!/usr/bin/env bash
# Lane unit benches
#
# Usage: tb/unit/run_lane.sh [bench ...]   (default: every lane bench)
# Run from anywhere; builds go to build/lane/<bench>.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=4

# Kit models; FUNCTIONAL selects the SRAM model without timing checks
kit_models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
lane_sources=(trk_lane lane_ctx carrier_nco code_nco pcode_gen correlator window_close sram_1p_64x64 clock_gate)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(lint pcode nco close slot slot4)
fi

failed=0
for bench in "${benches[@]}"; do
  build=$root/build/lane/$bench
  rm -rf "$build"
  mkdir -p "$build"
  files=()
  for name in "${lane_sources[@]}"; do
    files+=("$rtl/$name.sv")
  done

  if [ "$bench" = lint ]; then
    # Lint the lane with port-only stand-ins of the kit cells
    cat > "$build/kit_ports.sv" <<'STUBS'
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
  input  logic [5:0] A_ADDR, input logic [63:0] A_DIN, input logic A_DLY,
  output logic [63:0] A_DOUT, input logic [63:0] A_BM, input logic A_BIST_CLK,
  input  logic A_BIST_EN, input logic A_BIST_MEN, input logic A_BIST_WEN,
  input  logic A_BIST_REN, input logic [5:0] A_BIST_ADDR, input logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM);
  assign A_DOUT = '0;
endmodule
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK;
endmodule
STUBS
    echo "=== lint: verilator -Wall"
    if verilator --lint-only -Wall --top-module trk_lane "${files[@]}" "$build/kit_ports.sv" > "$build/lint.log" 2>&1; then
      echo "=== lint: PASS"
    else
      cat "$build/lint.log"
      echo "=== lint: FAIL"
      failed=1
    fi
    continue
  fi

  # Run the slot bench in four states under Icarus, where unknowns show
  if [ "$bench" = slot4 ]; then
    echo "=== $bench: vectors"
    python3 "$root/tb/unit/lane_vectors.py" "$build/vectors.hex" --seed 1 || { failed=1; continue; }
    echo "=== $bench: build (Icarus)"
    if ! iverilog -g2012 -DFUNCTIONAL -s lane_slot_tb -o "$build/lane_slot_tb.vvp" "$root/tb/unit/lane_slot_tb.sv" \
        "${files[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${kit_models[@]:2}" > "$build/build.log" 2>&1; then
      echo "=== $bench: BUILD FAILED (see $build/build.log)"
      failed=1
      continue
    fi
    echo "=== $bench: run"
    vvp -n "$build/lane_slot_tb.vvp" +vectors="$build/vectors.hex" | tee "$build/run.log"
    if grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "^BENCH FAIL" "$build/run.log"; then
      echo "=== $bench: PASS"
    else
      echo "=== $bench: FAIL"
      failed=1
    fi
    continue
  fi

  # Write the slot bench's vectors from the reference model, one file a seed
  seeds=(0)
  if [ "$bench" = slot ]; then
    seeds=(1 2 3 4 5 6 7 8)
    for seed in "${seeds[@]}"; do
      echo "=== $bench: vectors, seed $seed"
      if ! python3 "$root/tb/unit/lane_vectors.py" "$build/vectors_$seed.hex" --seed "$seed"; then
        echo "=== $bench: VECTORS FAILED"
        failed=1
        continue 2
      fi
    done
  fi

  top=lane_${bench}_tb
  echo "=== $bench: build"
  if ! verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
      +define+FUNCTIONAL --top-module "$top" --Mdir "$build/obj" \
      "$root/tb/unit/$top.sv" "${files[@]}" "${kit_models[@]}" > "$build/build.log" 2>&1; then
    echo "=== $bench: BUILD FAILED (see $build/build.log)"
    failed=1
    continue
  fi
  for seed in "${seeds[@]}"; do
    plusargs=()
    log=$build/run.log
    if [ "$bench" = slot ]; then
      plusargs=(+vectors="$build/vectors_$seed.hex")
      log=$build/run_$seed.log
    fi
    echo "=== $bench: run ${plusargs[*]}"
    "$build/obj/V$top" "${plusargs[@]}" | tee "$log"
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "=== $bench: PASS"
    else
      echo "=== $bench: FAIL"
      failed=1
    fi
  done
done

exit $failed
