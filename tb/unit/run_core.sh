#!/usr/bin/env bash
# Core unit benches

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=4

# Kit models
kit_models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Run the named benches, or all of them
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(wrappers capture sched mbist mbist_fault1p mbist_fault2p top)
fi

failed=0
for bench in "${benches[@]}"; do
  build=$root/build/core/$bench
  rm -rf "$build"
  mkdir -p "$build"
  models=("${kit_models[@]}")
  extra=()
  case $bench in
    wrappers)
      sources=(sync_bit reset_sync clock_gate clock_mux sram_1p_64x64 sram_1p_256x32 sram_2p_256x32)
      models+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
      ;;
    capture)
      sources=(sync_bit smp_capture)
      ;;
    sched)
      sources=(sync_bit frame_sched sram_2p_256x32)
      models+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
      ;;
    mbist)
      sources=(mbist_march mbist sram_1p_64x64 sram_1p_256x32 sram_2p_256x32)
      models+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
      ;;
    mbist_fault1p|mbist_fault2p)
      # Plant a stuck bit in a build-folder copy of one kit model, so that
      # only the memories of that kind must fail
      sources=(mbist_march mbist sram_1p_64x64 sram_1p_256x32 sram_2p_256x32)
      one_port=$build/one_port_model.v
      two_port=$build/two_port_model.v
      cp "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$one_port"
      cp "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$two_port"
      if [ "$bench" = mbist_fault1p ]; then
        sed -i 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] | ((ADDR_MUX == 17) ? 8 : 0);/' "$one_port"
        grep -q "ADDR_MUX == 17" "$one_port" || { echo "fault not planted"; failed=1; continue; }
        extra=(-GEXPECT_FAIL=$(( (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5) | (1 << 6) )))
      else
        sed -i "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] \& ((B_ADDR_MUX == 200) ? 32'hBFFFFFFF : 32'hFFFFFFFF);/" "$two_port"
        grep -q "B_ADDR_MUX == 200" "$two_port" || { echo "fault not planted"; failed=1; continue; }
        extra=(-GEXPECT_FAIL=3)
      fi
      models=("${kit_models[@]:0:2}" "$one_port" "$two_port" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
      ;;
    top)
      sources=()
      for file in "$rtl"/*.sv; do
        name=$(basename "$file" .sv)
        [ "$name" = gouda_trk ] || sources+=("$name")
      done
      models+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
      ;;
    *)
      echo "unknown bench $bench"
      failed=1
      continue
      ;;
  esac
  files=()
  for name in "${sources[@]}"; do
    files+=("$rtl/$name.sv")
  done
  top=core_${bench%_fault?p}_tb
  echo "=== $bench: build"
  if ! verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$build/obj" "${extra[@]}" \
      "$root/tb/unit/$top.sv" "${files[@]}" "${models[@]}" > "$build/build.log" 2>&1; then
    echo "=== $bench: BUILD FAILED (see $build/build.log)"
    failed=1
    continue
  fi
  echo "=== $bench: run"
  "$build/obj/V$top" | tee "$build/run.log"
  if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "=== $bench: PASS"
  else
    echo "=== $bench: FAIL"
    failed=1
  fi
done

exit $failed
