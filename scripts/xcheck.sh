#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/xcheck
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

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
)

# The kit's cell models draw "sorry" notes about timing paths, so the compile log is shown only on failure.
if ! iverilog -g2012 -DFUNCTIONAL -s iwu_xcheck_tb -o "$out/xcheck.vvp" "${models[@]}" "${rtl[@]}" tb/iwu_xcheck_tb.v \
        > "$out/compile.log" 2>&1; then
    grep -v "sorry:" "$out/compile.log" >&2
    echo "XCHECK FAIL: compile" >&2
    exit 1
fi
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log"
