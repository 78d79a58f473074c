#!/usr/bin/env bash
# Four-state reset simulation in Icarus

set -u -o pipefail

netlist=${1:-}
build=${CHECK_BUILD:-build/scripts/reset_x}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=tests/reset_x_tb.sv

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

# check tools and inputs
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -r design.json ] || fail "design.json not readable (run from the repository root)"
[ -r $bench ] || fail "$bench not readable"
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))") \
  || fail "no macro list in design.json"
for file in $kit/sg13g2_io/verilog/sg13g2_io.v \
            $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -r $file ] || fail "$file not readable"
done
for macro in $macros; do
  [ -r $kit/sg13g2_sram/verilog/$macro.v ] || fail "no model for $macro"
done
mkdir -p $build || fail "cannot create $build"

# Icarus reads neither the RTL's concurrent assertions nor its unpacked
# parameter arrays, so Yosys elaborates the RTL (proc only, no optimisation)
# and the design is simulated from that Verilog.
if [ -z "$netlist" ]; then
  label=rtl
  design=$build/rtl.v
  top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])") || fail "no top in design.json"
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "no file list in design.json"
  for file in $rtl_files; do
    [ -r $file ] || fail "$file not readable"
  done
  echo "reset_x: elaborating $top from $(echo $rtl_files | wc -w) RTL files"
  {
    for lib in $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; do
      echo "read_liberty -lib $lib"
    done
    for macro in $macros; do
      echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
    done
    echo "read_slang --ignore-assertions --top $top $rtl_files"
    echo "hierarchy -check -top $top"
    echo "proc"
    echo "bwmuxmap"
    echo "opt_clean"
    echo "write_verilog -noattr $design"
  } > $build/elaborate.ys
  if ! yosys -q -l $build/elaborate.log -s $build/elaborate.ys > /dev/null 2>&1; then
    grep -m 3 -i "error" $build/elaborate.log
    fail "elaboration failed, see $build/elaborate.log"
  fi
else
  label=$(basename $netlist .v)
  design=$netlist
  [ -r "$design" ] || fail "netlist $design not readable"
  grep -q "^module juazeiro_chip" "$design" || fail "$design holds no module juazeiro_chip"
fi

echo "reset_x: building cell models with flop output delays"
cells=$(python3 scripts/sim_cells.py $build/cells ${netlist:+"$netlist"}) || fail "cell models not built"

# compile
echo "reset_x: compiling $design"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  sram_models="$sram_models $kit/sg13g2_sram/verilog/$macro.v"
done
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $build/$label.vvp \
  $bench "$design" $cells $kit/sg13g2_io/verilog/sg13g2_io.v $sram_models \
  > $build/$label.compile.log 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path" $build/$label.compile.log | grep -iE "error|warning: .*(port|implicit)" | head -20
[ $compile_status -eq 0 ] || fail "$label: compile failed, see $build/$label.compile.log"

# simulate
echo "reset_x: simulating $label"
vvp -n $build/$label.vvp 2>&1 | tee $build/$label.log | grep -E "^reset_x|^RESULT|rror"
result=$(grep "^RESULT" $build/$label.log | tail -1)
[ -n "$result" ] || fail "$label: the bench stopped without a result, see $build/$label.log"
unknown=$(echo "$result" | sed -n 's/.*unknown=\([0-9]*\).*/\1/p')
samples=$(echo "$result" | sed -n 's/.*samples=\([0-9]*\).*/\1/p')
[ -n "$unknown" ] && [ -n "$samples" ] || fail "$label: unreadable result '$result'"
[ "$samples" -gt 0 ] || fail "$label: no output was sampled"

if [ "$unknown" -eq 0 ]; then
  echo "PASS reset_x $label: 0 unknown of $samples samples of busy, evt_valid, evt_clk, ring_dout and evt_data after reset"
else
  echo "FAIL reset_x $label: $unknown unknown of $samples samples of busy, evt_valid, evt_clk, ring_dout and evt_data after reset"
  exit 1
fi
