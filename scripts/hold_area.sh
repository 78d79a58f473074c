#!/usr/bin/env bash
# Hold buffer area of a placed or routed database

set -u -o pipefail

design=${1:-build/juazeiro/final/juazeiro.odb}
build=${CHECK_BUILD:-build/scripts/hold_area}

fail() {
  echo "FAIL hold_area: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -r "$design" ] || fail "$design not readable"
[ -r scripts/hold_area.tcl ] || fail "scripts/hold_area.tcl not found (run from the repository root)"
mkdir -p $build || fail "cannot create $build"

# the Tcl prints the verdict; no verdict line is a failure
echo "hold_area: reading $design"
HOLD_AREA_DB=$design openroad -no_init -no_splash -exit -threads 4 scripts/hold_area.tcl 2>&1 | tee $build/hold_area.log \
  | grep -E "^(hold_area|PASS|FAIL)|ERROR"
verdict=$(grep -E "^(PASS|FAIL) hold_area" $build/hold_area.log | tail -1)
[ -n "$verdict" ] || fail "openroad gave no figure, see $build/hold_area.log"
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
