#!/bin/sh
# Elaborates tx_control with the synthesis front end, which is stricter
# about declaration order than the linter.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
common=$(ls "$root"/rtl/common/*.sv | grep -v slice_pkg.sv | tr "\n" " ")
engine=$(ls "$root"/rtl/engine/*.sv | grep -v _pkg.sv | tr "\n" " ")
yosys -q -p "read_slang $root/rtl/common/slice_pkg.sv $root/rtl/engine/engine_pkg.sv \
  $common $engine --top tx_control"
