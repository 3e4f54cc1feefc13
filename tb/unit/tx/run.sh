#!/bin/sh
# usage: tb/unit/tx/run.sh [+test=NAME] [+trace] [+no_rx_ghash] [+gh_cycles=N]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TX_UNIT_BUILD:-$root/build/tx/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the generated C++ is large: unoptimized it builds in well under a minute
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tx_path_tb -Mdir "$out" -o tx_path_tb \
  "$root/tb/unit/tx/tx_path_tb.sv" \
  "$root/rtl/tx_path.sv" "$root/rtl/tx_ingress.sv" "$root/rtl/tx_splitter.sv" \
  "$root/rtl/tx_lines.sv" "$root/rtl/tx_line_encoder.sv" "$root/rtl/crc16_step.sv" \
  "$root/rtl/sram_txf.sv" "$root/rtl/clock_gate.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"

"$out/tx_path_tb" "$@"
