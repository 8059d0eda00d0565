#!/bin/sh
# Memory BIST tests in Verilator: the engine with one slice's ten memories, and a slice
# built with 1,024 descriptors, each with a clean run and one run per fault
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/bist}
mkdir -p "$build"

verilator --binary --timing -Wall -j 4 --top qm_bist_tb -Mdir "$build/obj" \
  "$root/model/fakeram_256x64.sv" \
  "$root/model/fakeram7_256x32.sv" \
  "$root/model/fakeregfile_128x64.sv" \
  "$root/model/fakeregfile_64x64.sv" \
  "$root/rtl/mem/qm_sram_256x64.sv" \
  "$root/rtl/mem/qm_sram_256x32.sv" \
  "$root/rtl/mem/qm_regfile_128x64.sv" \
  "$root/rtl/mem/qm_regfile_64x64.sv" \
  "$root/rtl/mem/qm_bist_compare.sv" \
  "$root/rtl/mem/qm_bist_sequencer.sv" \
  "$root/rtl/mem/qm_bist.sv" \
  "$root/tests/bist/qm_bist_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# A stored bit in each macro kind, a fault in another slice, and stuck mask bits
failed=0
for args in \
  "" \
  "+mem_fault=0,u_pool1,200,63" \
  "+mem_fault=0,u_link2,17,5" \
  "+mem_fault=0,u_qstate1,127,0" \
  "+mem_fault=0,u_remain,63,40" \
  "+mem_fault=3,u_pool0,5,1" \
  "+mem_mask_fault=0,u_qstate0,6" \
  "+mem_mask_fault=0,u_remain,9"
do
  log="$build/run${args:+_$(echo "$args" | tr -c 'a-z0-9_\n' '_')}.log"
  if "$build/obj/Vqm_bist_tb" $args > "$log" 2>&1 && grep -q "qm_bist_tb: PASS" "$log"; then
    echo "PASS ${args:-clean}"
  else
    echo "FAIL ${args:-clean} (see $log)"
    grep "qm_bist_tb:" "$log" || tail -5 "$log"
    failed=1
  fi
done
# The slice at 1,024 descriptors, read back through its register port
verilator --binary --timing -Wall -Wno-UNUSEDSIGNAL -j 4 --top qm_slice_bist_tb -Mdir "$build/slice_obj" \
  "$root/model/fakeram_256x64.sv" \
  "$root/model/fakeram7_256x32.sv" \
  "$root/model/fakeregfile_128x64.sv" \
  "$root/model/fakeregfile_64x64.sv" \
  "$root/model/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/common/qm_pkg.sv" \
  "$root/rtl/common/qm_clock_gate.sv" \
  "$root"/rtl/mem/*.sv \
  "$root"/rtl/slice/*.sv \
  "$root/tests/bist/qm_slice_bist_tb.sv" > "$build/slice_build.log" 2>&1 || {
  cat "$build/slice_build.log"
  exit 1
}

for args in \
  "" \
  "+mem_fault=0,u_pool2,77,9" \
  "+mem_fault=0,u_pool3,200,63" \
  "+mem_fault=0,u_remain1,40,3" \
  "+mem_mask_fault=0,u_remain1,12" \
  "+mem_fault=0,u_link3,5,30"
do
  log="$build/slice_run${args:+_$(echo "$args" | tr -c 'a-z0-9_\n' '_')}.log"
  if "$build/slice_obj/Vqm_slice_bist_tb" $args > "$log" 2>&1 && grep -q "qm_slice_bist_tb: PASS" "$log"; then
    echo "PASS slice 1024 ${args:-clean}"
  else
    echo "FAIL slice 1024 ${args:-clean} (see $log)"
    grep "qm_slice_bist_tb:" "$log" || tail -5 "$log"
    failed=1
  fi
done
exit $failed
