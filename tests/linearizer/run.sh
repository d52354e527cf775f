#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tests/linearizer"
mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module tb_linearizer \
  --Mdir "$build/obj" -o tb_linearizer \
  rtl/dtl_pkg.sv rtl/dtl_lin_tables_pkg.sv rtl/dtl_lin_mul.sv rtl/dtl_lin_newton.sv \
  rtl/dtl_linearizer.sv tests/linearizer/tb_linearizer.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
}

"$build/obj/tb_linearizer" +verilator+quiet > "$build/run.log" 2>&1 || true

# lines of the simulator itself start with a dash
grep -v '^- ' "$build/run.log" | tail -5
summary=$(grep -v '^- ' "$build/run.log" | tail -1)
case "$summary" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
