#!/bin/sh
# runs every unit testbench in Verilator from the repository root, builds in build/unit
cd "$(dirname "$0")/../.." || exit 1
mkdir -p build/unit
status=0
while read -r name files; do
  sources=$(for file in $files; do printf 'rtl/lane/%s.sv ' "$file"; done)
  verilator --binary --timing -j 4 -Wno-fatal -Mdir "build/unit/$name" rtl/common/rau_pkg.sv rtl/lane/rau_lane_pkg.sv rtl/common/rau_cg.sv tb/models/ICGx1_ASAP7_75t_R.sv $sources tests/unit/unit_test_pkg.sv "tests/unit/tb_$name.sv" --top-module "tb_$name" > "build/unit/$name.log" 2>&1 && "build/unit/$name/Vtb_$name" || { echo "tb_$name failed"; status=1; }
done <<LIST
score_unit rau_score_round rau_score_unit
fp32_add rau_fp32_add
exp_unit rau_exp_table rau_exp_unit
fma_unit rau_fma_unit
sum_unit rau_sum_unit
recip_unit rau_recip_unit
bf16_scale rau_bf16_scale
LIST
exit $status
