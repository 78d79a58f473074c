#!/bin/bash
# Chip bench at another lane count
#
# The package sets LANES = 2, which the layout uses. Four lanes are an offered value, so the
# bench's lane-sensitive runs are repeated on a copy of the RTL with the package edited.
# usage: bench_lanes.sh LANES OUT_DIR TEST ...

set -euo pipefail
lanes=$1
out=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# copy the RTL and set the lane count
echo "bench_lanes: RTL with LANES = $lanes in $out"
rm -rf "$out" && mkdir -p "$out"
cp -r rtl "$out/rtl"
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$out/rtl/juazeiro_pkg.sv"
grep -q "localparam int LANES = $lanes;" "$out/rtl/juazeiro_pkg.sv" || { echo "bench_lanes: FAIL: LANES not set"; exit 1; }

# build the bench on the kit's cell and SRAM models
rtl_files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]))' "$out")
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
echo "bench_lanes: building"
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -j 4 --Mdir "$out/obj" --top-module juazeiro_tb -o bench -Itb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tests/pad_models.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" $rtl_files $bench_files > "$out/build.log" 2>&1 \
  || { echo "bench_lanes: FAIL: the build stopped (see $out/build.log)"; exit 1; }

# run each test and read its last line
status=0
for test in "$@"; do
  log=$out/run_$test.log
  "$out/obj/bench" +test="$test" +period_ns=8.333 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "bench_lanes: $test at $lanes lanes: pass"
  else
    echo "bench_lanes: $test at $lanes lanes: FAIL"
    grep -m 5 -E "BENCH FAIL|Assertion failed|%Error|fail" "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
