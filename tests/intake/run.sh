#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : bench runs with the intake wait assertion bound
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/intake}
intake=${INTAKE_RTL:-rtl/cmu_intake.sv}
check=tb/cmu_tb_intake_check.sv
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Tools and inputs
for tool in verilator python3 make; do
  if ! command -v $tool > /dev/null; then
    echo "intake: FAIL, $tool not found"
    exit 1
  fi
done
if ! verilator --version | grep -q '^Verilator 5\.'; then
  echo "intake: FAIL, Verilator 5 needed, found $(verilator --version)"
  exit 1
fi
for file in design.json "$intake" "$check" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "intake: FAIL, missing $file"
    exit 1
  fi
done

# gcc 12.2 miscompiles the model under -march=native on some hosts
if [[ " ${CFLAGS:-} ${CXXFLAGS:-} " == *-march=native* ]]; then
  echo "intake: FAIL, remove -march=native from CFLAGS or CXXFLAGS"
  exit 1
fi

# Sources and runs from design.json
if ! python3 - > /dev/null 2>&1 << 'EOF'
import json, sys
design = json.load(open("design.json"))
assert "rtl/cmu_intake.sv" in design["files"]
assert design["bench"]["files"] and design["bench"]["plusargs"]
EOF
then
  echo "intake: FAIL, design.json has no rtl/cmu_intake.sv, bench files or bench runs"
  exit 1
fi
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] if name == "rtl/cmu_intake.sv" else name)
print(sys.argv[2])' "$intake" "$check")
mapfile -t runs < <(python3 -c '
import json
for line in json.load(open("design.json"))["bench"]["plusargs"]:
    print(line)')

mkdir -p "$build"
rm -rf "$build/obj" "$build"/run*.log
echo "intake: $intake, ${#runs[@]} runs, build $build"

# Clock gate cell model, taken from the PDK at run time
awk '/^primitive altos_latch \(/ && !done {p=1} p {print} /^endprimitive/ && p {p=0; done=1}' "$cells" > "$build/icg_cells.v"
awk '/^module ICGx1_ASAP7_75t_R/ {p=1} p {print} /^endmodule/ && p {p=0}' "$cells" >> "$build/icg_cells.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/icg_cells.v"; then
  echo "intake: FAIL, clock gate cell model not found in $cells"
  exit 1
fi

# Build on two cores
start=$SECONDS
if ! verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     --top-module cmu_tb --Mdir "$build/obj" -o bench \
     "$build/icg_cells.v" tb/fakeram_256x128.sv "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "intake: FAIL, build failed, see $build/build.log"
  tail -n 5 "$build/build.log"
  exit 1
fi
echo "intake: built in $((SECONDS - start)) s"

# A bind that finds no target is silently dropped, so the instance must exist
if ! grep -q "u_intake_check" "$build"/obj/*.h; then
  echo "intake: FAIL, the assertion is not bound into cmu_intake"
  exit 1
fi

# Bench runs
status=0
for index in "${!runs[@]}"; do
  read -r -a args <<< "${runs[$index]}"
  log="$build/run$((index + 1)).log"
  timeout 600 "$build/obj/bench" "${args[@]}" > "$log" 2>&1
  code=$?
  fired=$(grep -c "intake took an atom" "$log")
  result=PASS
  if [ $code -ne 0 ] || [ "$fired" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" \
     || grep -q "^BENCH FAIL\|%Error" "$log"; then
    result=FAIL
    status=1
  fi
  verdict=$(grep '^BENCH' "$log" | tail -n 1)
  printf '%-4s %-60s exit %d, assertion fired %d, %s\n' $result "${runs[$index]}" $code "$fired" \
    "${verdict:-no BENCH line}"
  if [ $result = FAIL ]; then
    grep -m 3 "intake took an atom\|^ERROR\|%Error" "$log"
  fi
done

if [ $status -eq 0 ]; then
  echo "intake: PASS, ${#runs[@]} runs in $((SECONDS - start)) s"
else
  echo "intake: FAIL, logs in $build"
fi
exit $status
