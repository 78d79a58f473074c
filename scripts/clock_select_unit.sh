#!/bin/bash
# Shift select bench of the clock block at the stagger of each corner
#
# The stagger delay cell gets a fifth of a group's stagger as measured by the stagger check on
# run pass9 (1.91, 3.03 and 1.31 ns a group at typical, slow and fast); the other kit cells
# switch with no delay, so every overlap of the two inputs of a group's mux is seen.
# usage: clock_select_unit.sh OUT_DIR

set -euo pipefail
out=$1
rm -rf "$out" && mkdir -p "$out"
status=0
for corner in typ:0.382 slow:0.606 fast:0.262; do
  name=${corner%%:*}
  delay=${corner#*:}

  # build the cell models with this corner's delay cell
  cells=$(DELAY_CELL_NS=$delay python3 scripts/sim_cells.py "$out/cells_$name")
  iverilog -g2012 -DFUNCTIONAL -s clock_select_tb -o "$out/$name.vvp" "$cells" rtl/juazeiro_pkg.sv \
    rtl/clock_mux.sv rtl/clock_select_latch.sv rtl/clock_inverter.sv rtl/delay_line.sv rtl/reset_sync.sv \
    rtl/clock_reset.sv tests/clock_select_tb.sv > "$out/build_$name.log" 2>&1 \
    || { echo "clock_select_unit: FAIL: the $name build stopped (see $out/build_$name.log)"; status=1; continue; }

  # run and read the verdict line
  vvp -n "$out/$name.vvp" > "$out/run_$name.log" 2>&1 || true
  if grep -q "^UNIT PASS" "$out/run_$name.log" && ! grep -q "ERROR" "$out/run_$name.log"; then
    echo "clock_select_unit: $name, delay cell $delay ns: pass ($(grep -m 1 '^clock_select' "$out/run_$name.log"))"
  else
    echo "clock_select_unit: $name, delay cell $delay ns: FAIL"
    grep -m 5 -E "ERROR|clock_select" "$out/run_$name.log" || tail -n 5 "$out/run_$name.log"
    status=1
  fi
done
exit $status
