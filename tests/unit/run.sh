#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : spline and lane unit testbenches under Verilator
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
rtl=${RTL_DIR:-$root/rtl}
clock_gate=${CLOCK_GATE:-$rtl/cmu_clock_gate.sv}
seed=${SEED:-1}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

arithmetic="$rtl/cmu_booth_encoder.sv $rtl/cmu_multiplier.sv $rtl/cmu_prefix_adder.sv"
for file in "$clock_gate" "$cells" "$rtl/cmu_spline.sv" "$rtl/cmu_lane.sv" $arithmetic; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file"
    exit 1
  fi
done
mkdir -p "$build"

# Clock gate cell model, taken from the PDK at run time
awk '/^primitive altos_latch \(/ && !done { copy = 1 }
     copy { print }
     /^endprimitive/ && copy { copy = 0; done = 1 }
     /^module ICGx1_ASAP7_75t_R/, /^endmodule/ { print }' "$cells" > "$build/icg_cell.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/icg_cell.v"; then
  echo "run.sh: clock gate cell model not found in $cells"
  exit 1
fi

status=0
for bench in spline lane; do
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       -Wno-MODDUP --top-module ${bench}_tb --Mdir "$build/$bench" -o ${bench}_tb \
       "$build/icg_cell.v" "$clock_gate" $arithmetic "$rtl/cmu_$bench.sv" \
       "$root/tests/unit/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    status=1
    continue
  fi
  "$build/$bench/${bench}_tb" +seed=$seed > "$build/$bench.log" 2>&1
  code=$?
  grep -E "^(spline|lane):|^BENCH" "$build/$bench.log"
  if [ $code -ne 0 ] || ! grep -qx "BENCH PASS" "$build/$bench.log" || grep -q "BENCH FAIL" "$build/$bench.log"; then
    echo "$bench: FAIL, see $build/$bench.log"
    status=1
  fi
done
exit $status
