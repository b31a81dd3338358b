#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_output.sh : queue, drain and register port unit testbenches
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/output/unit}
seeds=${SEEDS:-"1 2 3"}

# ONLY names one bench and TESTS narrows its tests.
mkdir -p "$build"

# Clock gate cell model, taken from the PDK at run time
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "run_output.sh: missing $cells"
  exit 1
fi
awk '/^primitive altos_latch \(/ && !done {p=1} p {print} /^endprimitive/ && p {p=0; done=1}' "$cells" > "$build/icg_cells.v"
awk '/^module ICGx1_ASAP7_75t_R/ {p=1} p {print} /^endmodule/ && p {p=0}' "$cells" >> "$build/icg_cells.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/icg_cells.v"; then
  echo "run_output.sh: clock gate cell model not found"
  exit 1
fi

flags=(--binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN)
status=0

bench() {
  local name=$1
  local tests=$2
  shift 2
  if [ -n "${ONLY:-}" ] && [ "$ONLY" != "$name" ]; then
    return
  fi
  tests=${TESTS:-$tests}
  rm -rf "$build/$name"
  if ! verilator "${flags[@]}" --Mdir "$build/$name" --top-module "$name" -o "$name" "$@" \
       "$build/icg_cells.v" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    status=1
    return
  fi
  for test in $tests; do
    for seed in $seeds; do
      log="$build/$name.$test.$seed.log"
      timeout 300 "$build/$name/$name" +test=$test +seed=$seed > "$log" 2>&1
      code=$?
      echo "$name $test seed $seed: $(grep '^BENCH' "$log" | tail -n 1)"
      if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        grep '^ERROR' "$log" | head -n 5
        status=1
      fi
    done
  done
}

bench output_tb "random last_credit core_reset first_cycle home_select" \
  tests/unit/output_tb.sv tb/fakeram_256x128.sv "$rtl/cmu_clock_gate.sv" "$rtl/cmu_sram.sv" "$rtl/cmu_queue.sv" \
  "$rtl/cmu_home_target.sv" "$rtl/cmu_home_select.sv" "$rtl/cmu_drain.sv"

bench cfg_tb "basic read_reset credit_reinit first_access write_reset_both" \
  tests/unit/cfg_tb.sv "$rtl/cmu_sync.sv" "$rtl/cmu_clock_gate.sv" "$rtl/cmu_cfg_port.sv" "$rtl/cmu_cfg_regs.sv" \
  "$rtl/cmu_cfg.sv" "$rtl/cmu_drain.sv"

exit $status
