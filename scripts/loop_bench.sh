#!/bin/bash
# usage: scripts/loop_bench.sh OUT_DIR [LOOP_FILTER_FILE]
set -u
out=$1
loop_filter=${2:-rtl/loop_filter.sv}
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/loop_filter.sv#$loop_filter#")
test -n "$rtl" || { echo "FAIL no RTL list in design.json"; exit 1; }

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DLOOP_PROBES \
    --cc --main --exe --build -j 4 --Mdir "$out/obj" --prefix Vbench --top-module pollux_prml_tb -o bench \
    -Itb -Irtl -CFLAGS -O1 tb/models/*.v $rtl tb/channel_model.sv tb/ring_master.sv tb/pollux_prml_tb.sv \
    > "$out/build.log" 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }

failed=0
for test in loopclamp latency; do
    timeout 300 "$out/obj/bench" +test=$test +period_ns=12.5 > "$out/$test.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$test.log" | tail -1)
    grep -E '^FIGURE loop_(filter_mismatches|latency_worst)' "$out/$test.log"
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "FAIL $test: ${verdict:-no verdict}, see $out/$test.log"
        failed=1
    else
        echo "PASS $test"
    fi
done
exit $failed
