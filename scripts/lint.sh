#!/bin/sh
# Lint every RTL file with Verilator and elaborate the top with Yosys.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/lint
mkdir -p "$build"

rtl=$(echo rtl/*.sv)
models=$(echo tb/models/*.v)
status=0

echo "verilator --lint-only -Wall"
if ! verilator --lint-only -Wall --top-module pollux_prml scripts/lint.vlt $models $rtl; then
  status=1
fi

echo "yosys read_slang, hierarchy -check"
models_read=""
for model in $models; do
  models_read="$models_read read_verilog -lib $model;"
done
if ! yosys -q -l "$build/yosys.log" -p "$models_read read_slang --ignore-assertions $rtl; hierarchy -check -top pollux_prml"; then
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "LINT FAIL"
  exit 1
fi
echo "LINT PASS"
