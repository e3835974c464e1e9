#!/bin/bash
# usage: run.sh [BENCH...]   runs each periphery bench in the simulator and in Verilator
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/periphery/unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"

# the simulator command of the tool settings, unless the caller passes one
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(printf 'include tools/tools.mk\nshow:\n\t@echo $(SIMULATE)\n' | make -s -f - show THREADS=2 PROJECT_DIR="$root")
fi
if [ -z "$SIMULATE" ]; then
  echo "FAIL no simulator command"
  exit 1
fi

# kit models: the gating cell and the two-port SRAM in its functional view
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

declare -A units=(
  [tb_decision_fifo]="decision_fifo clock_gate"
  [tb_sample_buffer]="sample_buffer sram_2p_256x32 clock_gate"
  [tb_memory_test]="bist_port sample_buffer sram_2p_256x32 clock_gate"
  [tb_registers]="ahb_regs config_sync sync_2ff clock_gate"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_decision_fifo tb_sample_buffer tb_memory_test tb_registers)
fi

failed=0
for bench in "${benches[@]}"; do
  files=("tests/unit/periphery/$bench.sv")
  for unit in ${units[$bench]}; do
    files+=("rtl/$unit.sv")
  done

  $SIMULATE -D FUNCTIONAL "${files[@]}" "${models[@]}" --top "$bench" > "$out/$bench.sim.log" 2>&1
  if [ $? -eq 0 ] && grep -q "^PASS $bench" "$out/$bench.sim.log"; then
    echo "PASS $bench simulator"
  else
    echo "FAIL $bench simulator, see $out/$bench.sim.log"
    failed=1
  fi

  rm -rf "$out/$bench.obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert -j 2 \
    --Mdir "$out/$bench.obj" --top-module "$bench" "${files[@]}" "${models[@]}" > "$out/$bench.build.log" 2>&1 \
    && "$out/$bench.obj/V$bench" > "$out/$bench.verilator.log" 2>&1
  if [ $? -eq 0 ] && grep -q "^PASS $bench" "$out/$bench.verilator.log"; then
    echo "PASS $bench Verilator"
  else
    echo "FAIL $bench Verilator, see $out/$bench.build.log and $out/$bench.verilator.log"
    failed=1
  fi
done
exit $failed
