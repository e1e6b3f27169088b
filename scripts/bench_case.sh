#!/bin/bash
# usage: scripts/bench_case.sh OUT_DIR CASE_PATCH TEST
# Builds the sign-off bench (the patched copy in build/bench/tb, made by
# `make bench-source`) on a copy of the RTL with CASE_PATCH applied, and runs
# +test=TEST with the sign-off seed. A broken copy must fail the run: the
# script exits 0 only when the run ends in BENCH FAIL, and 1 when the run
# passes, when the case does not apply or change the RTL, when the build fails
# or when the run ends without a verdict.
set -u
out=$1
case_patch=$2
test_name=$3
rm -rf "$out"
mkdir -p "$out"

test -f build/bench/source.done || { echo "NOT RUN: no bench copy, run make bench-source"; exit 1; }
cp -r rtl "$out/rtl"
patch -p1 -d "$out" --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1 \
    || { echo "NOT RUN: $case_patch does not apply, see $out/patch.log"; exit 1; }
if diff -rq rtl "$out/rtl" > /dev/null; then
    echo "NOT RUN: $case_patch changes nothing"
    exit 1
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$out/rtl/#g")
test -n "$rtl" || { echo "NOT RUN: no RTL list in design.json"; exit 1; }

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --Mdir "$out/obj" --prefix Vbench --top-module pollux_prml_tb -o bench \
    --output-groups 4 --output-split-cfuncs 1000 -Ibuild/bench/tb -I"$out/rtl" tb/models/*.v $rtl \
    build/bench/tb/channel_model.sv build/bench/tb/ring_master.sv build/bench/tb/pollux_prml_tb.sv \
    > "$out/build.log" 2>&1 || { echo "NOT RUN: Verilator failed, see $out/build.log"; exit 1; }
# -O0: at -O1 the largest generated file alone takes about 7 minutes to compile, against
# 40 s for the whole build at -O0 and a resets run of about 16 s
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
    || { echo "NOT RUN: build failed, see $out/build.log"; exit 1; }

timeout 300 "$out/obj/bench" +verilator+seed+1 +test="$test_name" +period_ns=12.5 > "$out/run.log" 2>&1
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
case "$verdict" in
    "BENCH FAIL"*)
        echo "caught by +test=$test_name: $(grep -m1 '^ERROR' "$out/run.log")"
        exit 0 ;;
    "BENCH PASS")
        echo "not caught: +test=$test_name passes, see $out/run.log"
        exit 1 ;;
    *)
        echo "NOT RUN: +test=$test_name ended without a verdict, see $out/run.log"
        exit 1 ;;
esac
