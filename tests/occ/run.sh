#!/bin/sh
# usage: tests/occ/run.sh [build directory]
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ctrl/occ}
mkdir -p "$out"

iverilog -g2012 -o "$out/occ_tb.vvp" \
  "$root/tests/occ/occ_tb.sv" \
  "$root/tests/occ/clock_monitor.sv" \
  "$root/rtl/occ.sv" \
  "$root/rtl/clock_control_chain.sv" \
  "$root/rtl/clk_gate.sv" \
  "$root/rtl/clk_mux.sv" \
  "$root/rtl/synchronizer.sv" \
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv" \
  "$root/tb/cells/AO22x2_ASAP7_75t_L.sv" \
  "$root/tb/cells/INVx2_ASAP7_75t_L.sv" || { echo "FAIL occ: build"; exit 1; }

status=0
for target in core packet; do
  for seed in 1 2 3; do
    vvp -n "$out/occ_tb.vvp" +occ=$target +seed=$seed > "$out/$target-$seed.log" 2>&1
    if grep -q "^PASS occ $target" "$out/$target-$seed.log"; then
      echo "PASS occ $target seed $seed"
    else
      grep -v "finish called" "$out/$target-$seed.log" | tail -20
      echo "FAIL occ $target seed $seed"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
