#!/bin/sh
# Memory BIST unit test in Verilator: a clean run and one run per fault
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
exit $failed
