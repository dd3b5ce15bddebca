#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/long_timeout
mkdir -p "$out"

# a file given as an argument replaces the design file of the same name
declare -A replace
for file in "$@"; do
    replace[$(basename "$file")]=$file
done

rtl=()
while read -r file; do
    name=$(basename "$file")
    rtl+=("${replace[$name]:-$file}")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    tb/scan_cells.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
)

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 \
        -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module iwu_tb -Itb -Mdir "$out/obj" -CFLAGS -O2 \
        "${models[@]}" "${rtl[@]}" tb/iwu_tb.sv > "$out/build.log" 2>&1; then
    grep -E "%Error" "$out/build.log" | head -20 >&2
    echo "BENCH FAIL: build, see $out/build.log" >&2
    exit 1
fi

# RUN
# The simulator's own closing lines start with a dash and are passed over.
"$out/obj/Viwu_tb" +test=long_timeout +verilator+quiet | tee "$out/run.log"
[ "$(grep -v "^- " "$out/run.log" | tail -n 1)" = "BENCH PASS" ]
