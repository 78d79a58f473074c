#!/bin/bash
# Coincidence unit bench: the time wrap cases, random traffic and rst_n with the clock stopped
# usage: coincidence_unit.sh OUT_DIR

set -euo pipefail
out=$1
rm -rf "$out" && mkdir -p "$out"

# build the bench on the unit alone
echo "coincidence_unit: building"
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
  --Mdir "$out/obj" --top-module coincidence_tb -o unit \
  rtl/juazeiro_pkg.sv rtl/coincidence.sv tests/coincidence_tb.sv > "$out/build.log" 2>&1 \
  || { echo "coincidence_unit: FAIL: the build stopped (see $out/build.log)"; exit 1; }

# run each test and read its verdict line
status=0
for run in "+test=wrap" "+test=reset" "+test=random +verilator+seed+1" "+test=random +verilator+seed+2" \
           "+test=random +verilator+seed+3"; do
  name=$(echo "$run" | tr -c 'a-z0-9\n' '_')
  log=$out/$name.log
  # shellcheck disable=SC2086
  "$out/obj/unit" $run > "$log" 2>&1 || true
  if grep -q "^UNIT PASS" "$log" && ! grep -q -E "UNIT FAIL|ERROR|Assertion failed|%Error" "$log"; then
    echo "coincidence_unit: $run: pass ($(grep -m 1 '^pairs' "$log"))"
  else
    echo "coincidence_unit: $run: FAIL"
    grep -m 5 -E "ERROR|Assertion failed|%Error" "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
