#!/usr/bin/env bash
# Run from the project root. Extra arguments go to the simulation as plusargs.
set -euo pipefail

build=${BUILD_DIR:-build/fft/bench}
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-INITIALDLY --Mdir "$build" --top-module ingress_fft_tb -o ingress_fft_tb \
  rtl/nbic_pkg.sv rtl/fft_butterfly.sv rtl/fft_rotate.sv rtl/fft_rotate_w8.sv rtl/fft_r22sdf.sv \
  rtl/peak_pick.sv rtl/ingress_fft.sv model/scanner_model_pkg.sv tests/ingress_fft_tb.sv \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

# The simulator's own report lines start with a dash and are left in the log.
status=0
"$build/ingress_fft_tb" "$@" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log" || true

# The bench passes only on its own summary line with no failure.
[ "$status" -eq 0 ] && grep -v '^- ' "$build/run.log" | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$'
