#!/usr/bin/env bash
set -euo pipefail

output=$1
lib_dir=$PLATFORM_DIR/lib/NLDM
work=$(dirname "$output")
mkdir -p "$work/lib"

commands=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/lib/$group.lib"
    commands+="read_liberty -overwrite -ignore_miss_func $work/lib/$group.lib; "
  done
  commands+="read_liberty -overwrite -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; "
done

# the clock gate has no function in Liberty and comes from gate_models.v
yosys -q -l "$work/cell_models.log" -p "$commands write_verilog -noattr $output.new" > /dev/null
if grep -q '^module ICG' "$output.new"; then
  echo "cell models: a clock gate model came from Liberty" >&2
  exit 1
fi
mv "$output.new" "$output"
