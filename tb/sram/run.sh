#!/bin/bash
# extra arguments go to iverilog, for example -Ptb_sram.RD_DELAY=20
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sram/tb
mkdir -p $out
prims=sim/primitives
for cell in BB OFS1P3DX OFS1P3BX IFS1P3DX DELAYF ODDRX1F; do
  test -f $prims/$cell.v || { echo "missing simulation model $prims/$cell.v"; echo "0 passed, 1 failed"; exit 1; }
done

iverilog -g2005 -o $out/tb_sram.vvp -s tb_sram "$@" \
  tb/sram/tb_sram.v tb/sram/sram_model.v \
  rtl/sram_delay.v rtl/sram_stream.v rtl/sram_lag.v rtl/sram_ctrl.v rtl/sram_io.v \
  rtl/lib/async_fifo.v rtl/lib/reset_handshake.v rtl/lib/sync_bit.v rtl/lib/reset_bridge.v \
  $prims/BB.v $prims/OFS1P3DX.v $prims/OFS1P3BX.v $prims/IFS1P3DX.v $prims/DELAYF.v $prims/ODDRX1F.v

timeout 1200 vvp -n $out/tb_sram.vvp | tee $out/tb_sram.log
grep -q '^[0-9]* passed, 0 failed' $out/tb_sram.log
