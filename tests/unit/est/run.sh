#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/est}
threads=${THREADS:-3}
benches=${*:-estimator cordic updater}

rtl_estimator="$root/rtl/gesso_pkg.sv $root/rtl/sram_256x32.sv $root/rtl/clock_gate.sv $root/rtl/split_multiplier.sv
  $root/rtl/twiddle_rom.sv $root/rtl/fft_butterfly.sv $root/rtl/spectrum_estimator.sv
  $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"
rtl_cordic="$root/rtl/cordic.sv"
rtl_updater="$root/rtl/gesso_pkg.sv $root/rtl/clock_gate.sv $root/rtl/split_multiplier.sv $root/rtl/cordic.sv $root/rtl/coef_updater.sv
  $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"

status=0
for bench in $benches; do
  eval sources=\$rtl_$bench
  work="$build/$bench"
  mkdir -p "$work"
  python3 "$here/${bench}_case.py" generate "$work/case"
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module "tb_$bench" -Mdir "$work/obj" -o "tb_$bench" \
    $sources "$here/tb_$bench.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
  "$work/obj/tb_$bench" +case="$work/case" > "$work/run.log" 2>&1 || { cat "$work/run.log"; status=1; continue; }
  python3 "$here/${bench}_case.py" check "$work/case" || status=1
done
exit $status
