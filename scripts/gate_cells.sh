#!/usr/bin/env bash
# Combinational cell models of every threshold voltage, from the kit's RVT models
#   scripts/gate_cells.sh STDCELL_DIR OUT.v
# The kit ships Verilog for RVT alone. The L and SL cells have the same
# functions, so their models are the RVT text under the other suffix. The
# sequential file is left out: its flops update outside the nonblocking
# region and race the clock buffers of a zero-delay run (see
# tests/gate/asap7_flops.sv).
set -euo pipefail

stdcell=$1
out=$2
files=()
for group in AO INVBUF OA SIMPLE; do
  matches=("$stdcell"/asap7sc7p5t_${group}_RVT_*.v)
  if [[ ${#matches[@]} -ne 1 || ! -f ${matches[0]} ]]; then
    echo "gate_cells: expected one $group model file in $stdcell" >&2
    exit 1
  fi
  files+=("${matches[0]}")
done

tmp=$out.new
: >"$tmp"
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "${files[@]}" >>"$tmp"
done

count=$(grep -c '^module ' "$tmp")
if [[ $count -lt 400 ]]; then
  echo "gate_cells: only $count models written" >&2
  exit 1
fi
mv "$tmp" "$out"
echo "gate_cells: $count models in $out"
