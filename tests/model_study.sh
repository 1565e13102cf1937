#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/model/study}
mkdir -p "$build"

verilator --binary --timing -j 4 --Mdir "$build" --top-module model_study_tb -o model_study \
  rtl/nbic_pkg.sv model/nbic_model_pkg.sv model/scanner_model_pkg.sv tests/model_study_tb.sv \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

"$build/model_study" "$@"
