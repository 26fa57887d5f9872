#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/anchor}
mkdir -p "$out"
cd "$root"

python3 tests/unit/anchor/anchor_vectors.py --out "$out/vectors"

verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -f tests/unit/anchor/anchor.f --top-module anchor_tb --Mdir "$out/obj" -o anchor_tb > "$out/verilate.log" 2>&1 \
  || { tail -20 "$out/verilate.log"; exit 1; }

"$out/obj/anchor_tb" +vectors="$out/vectors" | tee "$out/anchor_tb.log"
grep -q "^BENCH PASS" "$out/anchor_tb.log"
