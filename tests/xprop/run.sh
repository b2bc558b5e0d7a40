#!/bin/sh
# usage: tests/xprop/run.sh [build directory] [top file]
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ctrl/xprop}
top=${2:-$root/rtl/recombiner.sv}
mkdir -p "$out"

# packages first, then the rest of the RTL with the macro and cell models
sources="$root/tests/xprop/xprop_tb.sv $root/rtl/*_pkg.sv"
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */recombiner.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
sources="$sources $top $root/tb/models/*.sv $root/tb/cells/*.sv"

iverilog -g2012 -s xprop_tb -o "$out/xprop_tb.vvp" $sources > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "FAIL xprop: build"
  exit 1
fi

vvp -n "$out/xprop_tb.vvp" > "$out/run.log" 2>&1
grep -v "finish called" "$out/run.log" | tail -12
if grep -q "^PASS xprop" "$out/run.log"; then
  exit 0
fi
grep -q "^FAIL xprop" "$out/run.log" || echo "FAIL xprop: no verdict"
exit 1
