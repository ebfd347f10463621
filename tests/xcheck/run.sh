#!/bin/sh
# Usage: tests/xcheck/run.sh [design files], by default the files of design.json
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ -z "${FLOW_HOME:-}" ]; then
    echo "XCHECK FAIL: FLOW_HOME is not set, so the kit cell models cannot be found" >&2
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=build/bench/xcheck
mkdir -p "$out"

if [ $# -gt 0 ]; then
    files="$*"
else
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# The kit's timing checks are unsupported in Icarus and only warn.
if ! iverilog -g2012 -I rtl -s yvetot_xcheck_tb -o "$out/xcheck.vvp" \
        tests/xcheck/yvetot_xcheck_tb.v tests/xcheck/kit_cells.v \
        "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        $files > "$out/compile.log" 2>&1; then
    cat "$out/compile.log" >&2
    echo "XCHECK FAIL: compile error" >&2
    exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep "XCHECK" "$out/xcheck.log" | head -20
if grep -q "XCHECK FAIL" "$out/xcheck.log" || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
    echo "XCHECK FAIL: see $out/xcheck.log" >&2
    exit 1
fi
