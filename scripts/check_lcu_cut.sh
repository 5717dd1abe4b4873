#!/usr/bin/env bash
# Equivalence of the top's cut carry map with Yosys's own arithmetic.
#
# usage: scripts/check_lcu_cut.sh MAP_FILE LOG_DIR
#
# For each width, the arithmetic of tests/cases/lcu_cut_dut.v is mapped once
# by the stock maps with MAP_FILE's carry unit ahead of them, and its cut
# buffers by their logic model; a miter against the unmapped design is then
# proved by SAT for all inputs. The map must have cut at least one node, and
# every width must be proved, or the check fails.
set -euo pipefail
map=$(readlink -f "$1")
logs=$2
mkdir -p "$logs"
here=$(cd "$(dirname "$0")/.." && pwd)
failed=0
for width in 1 2 3 5 8 13 16 26 32 33; do
  log=$logs/width_$width.log
  if yosys -q -l "$log" -p "
      read_verilog $here/tests/cases/lcu_cut_buffer.v
      read_verilog -sv $here/tests/cases/lcu_cut_dut.v
      chparam -set W $width lcu_cut_dut
      hierarchy -top lcu_cut_dut
      proc; opt; alumacc
      design -save gold
      techmap -map +/techmap.v -map $map t:\$alu t:\$macc %u
      select -assert-none t:\$lcu
      select -assert-min 1 c:*cwbf_cut_*
      techmap -map $here/tests/cases/lcu_cut_buffer.v
      opt_clean
      design -stash gate
      design -copy-from gold -as gold lcu_cut_dut
      design -copy-from gate -as gate lcu_cut_dut
      miter -equiv -flatten -make_assert gold gate miter
      hierarchy -top miter
      sat -verify -prove-asserts miter" >/dev/null 2>&1; then
    echo "width $width: equivalent"
  else
    echo "width $width: NOT EQUIVALENT or not run (see $log)"
    failed=1
  fi
done
exit $failed
