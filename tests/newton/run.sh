#!/bin/sh
# Newton unit: ROM up to date, model accuracy, RTL against the model in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${NEWTON_BUILD:-$root/build/newton}
mkdir -p "$out"
cd "$root"

python3 -m model.newton --rom "$out/tnl_newton_rom.sv"
if ! cmp -s "$out/tnl_newton_rom.sv" rtl/tnl_newton_rom.sv; then
  echo "rtl/tnl_newton_rom.sv differs from model/newton.py; run: python3 -m model.newton --rom rtl/tnl_newton_rom.sv"
  exit 1
fi

python3 tests/newton/test_model.py

python3 tests/newton/gen_vectors.py --count 3000 --seed 1 --out "$out/vectors.hex"
verilator --binary --timing -j 4 --top-module tb_newton -Mdir "$out/obj" \
  tests/newton/tb_newton.sv rtl/tnl_newton.sv rtl/tnl_newton_front.sv rtl/tnl_newton_mul.sv rtl/tnl_newton_rom.sv \
  > "$out/verilator.log"
"$out/obj/Vtb_newton" +vectors="$out/vectors.hex"
