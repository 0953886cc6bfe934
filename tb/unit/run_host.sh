#!/usr/bin/env bash
# Host-side unit benches and lint
#
# Usage: tb/unit/run_host.sh [step ...]
#   steps: lint spi pages loop2 loop3 loop4 cells timing (default: all of them)
# Run from anywhere; builds go to build/host/<bench>.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=4

# Kit models; FUNCTIONAL selects the SRAM models without timing checks
kit_models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
host_modules=(spi_slave spi_bridge ctrl_regs meas_pages loop_filter)

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint spi pages loop2 loop3 loop4 cells timing)
fi

mkdir -p "$root/build/host"
failed=0

# Lint each module alone at every lane count, with the kit models quiet
lint() {
  local config=$root/build/host/kit.vlt
  printf '`verilator_config\nlint_off -file "*/sg13g2_sram/*"\n' > "$config"
  for module in "${host_modules[@]}"; do
    for lanes in 2 3 4; do
      params=()
      case $module in
        spi_slave|meas_pages) params=() ;;
        *) params=(-GLANES=$lanes) ;;
      esac
      echo "=== lint: $module LANES=$lanes"
      if ! verilator --lint-only -Wall "${params[@]}" +define+FUNCTIONAL --top-module "$module" "$config" \
          "$rtl/$module.sv" "$rtl/sync_bit.sv" "$rtl/sram_1p_256x32.sv" "${kit_models[@]}"; then
        echo "=== lint: $module LANES=$lanes FAILED"
        failed=1
      fi
      [ ${#params[@]} -eq 0 ] && break
    done
  done
}

# Map each module to the slow-corner cells for a quick size figure
cells() {
  local build=$root/build/host/cells
  local stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  local macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  rm -rf "$build"
  mkdir -p "$build"
  for module in "${host_modules[@]}"; do
    for lanes in 3 4; do
      local files="$rtl/$module.sv"
      case $module in
        spi_slave|spi_bridge|ctrl_regs) files="$files $rtl/sync_bit.sv" ;;
        meas_pages) files="$files $rtl/sram_1p_256x32.sv" ;;
      esac
      local script=$build/${module}_$lanes.ys
      cat > "$script" <<YOSYS
read_liberty -lib $macro
read_slang -G LANES=$lanes $files --top $module
synth -top $module -flatten
dfflegalize -cell \$_DFF_PN0_ 01
dfflibmap -liberty $stdcell
abc -script $FLOW_HOME/scripts/abc_speed.script -liberty $stdcell -D 8145
opt_clean
stat -liberty $stdcell
write_verilog -noattr $build/${module}_$lanes.v
YOSYS
      [ "$module" = spi_slave ] || [ "$module" = meas_pages ] && sed -i 's/-G LANES=[0-9] //' "$script"
      echo "=== cells: $module LANES=$lanes"
      if ! yosys -q -s "$script" -l "$build/${module}_$lanes.log" > /dev/null 2>&1; then
        echo "=== cells: $module LANES=$lanes FAILED (see $build/${module}_$lanes.log)"
        failed=1
        continue
      fi
      local label=$lanes
      case $module in
        spi_slave|meas_pages) label=- ;;
      esac
      awk -v m="$module" -v l="$label" '
        /cells$/ { count = $1 }
        /sg13g2_df/ { flops += $1 }
        /Chip area for module/ { area = $NF }
        END { printf "%-12s LANES=%s cells %6d flops %5d area %10.0f um2\n", m, l, count, flops, area }
      ' "$build/${module}_$lanes.log"
      case $module in
        spi_slave|meas_pages) break ;;
      esac
    done
  done
}

# Estimate register-to-register slack on the mapped netlists, with ideal
# clocks and no wires, so only the logic depth is judged
timing() {
  local build=$root/build/host/cells
  local stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  local macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  for netlist in "$build"/*.v; do
    local name
    name=$(basename "$netlist" .v)
    local module=${name%_*}
    local clock=clk
    local period=8.145
    if [ "$module" = spi_slave ]; then
      clock=spi_sck
      period=40.0
    fi
    cat > "$build/$name.sta.tcl" <<STA
read_liberty $stdcell
read_liberty $macro
read_verilog $netlist
link_design $module
create_clock -name clock -period $period [get_ports $clock]
set_clock_uncertainty [expr {0.03 * $period}] [get_clocks clock]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 2
STA
    echo "=== timing: $name"
    if ! sta -no_init -exit "$build/$name.sta.tcl" > "$build/$name.sta.log" 2>&1; then
      echo "=== timing: $name FAILED (see $build/$name.sta.log)"
      failed=1
      continue
    fi
    awk -v n="$name" -v p="$period" '/slack/ { printf "%-14s period %6s ns, worst register-to-register slack %6s ns\n", n, p, $1 }' \
      "$build/$name.sta.log"
    grep -q "slack (MET)" "$build/$name.sta.log" || failed=1
  done
}

for step in "${steps[@]}"; do
  if [ "$step" = timing ]; then
    timing
    continue
  fi
  if [ "$step" = lint ]; then
    lint
    continue
  fi
  if [ "$step" = cells ]; then
    cells
    continue
  fi
  build=$root/build/host/$step
  rm -rf "$build"
  mkdir -p "$build"
  extra=()
  case $step in
    spi)
      top=host_spi_tb
      sources=(sync_bit reset_sync spi_slave spi_bridge ctrl_regs meas_pages sram_1p_256x32)
      ;;
    pages)
      top=host_pages_tb
      sources=(meas_pages sram_1p_256x32)
      ;;
    loop2|loop3|loop4)
      top=host_loop_tb
      sources=(loop_filter)
      extra=(-GLANES=${step#loop})
      ;;
    *)
      echo "unknown bench $step"
      failed=1
      continue
      ;;
  esac
  files=()
  for name in "${sources[@]}"; do
    files+=("$rtl/$name.sv")
  done
  echo "=== $step: build"
  if ! verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
      +define+FUNCTIONAL --top-module "$top" --Mdir "$build/obj" "${extra[@]}" \
      "$root/tb/unit/$top.sv" "${files[@]}" "${kit_models[@]}" > "$build/build.log" 2>&1; then
    echo "=== $step: BUILD FAILED (see $build/build.log)"
    failed=1
    continue
  fi
  echo "=== $step: run"
  "$build/obj/V$top" | tee "$build/run.log"
  if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "=== $step: PASS"
  else
    echo "=== $step: FAIL"
    failed=1
  fi
done

exit $failed
