#!/bin/sh
# The load bench's stall case must fail on a labeler whose stall count restarts inside a row
set -u

scratch=build/engine_load/scratch/stall_restart
labeler=rtl/sector/topo_labeler.sv

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"

sed -i "/chunk_take && chunk_number == 4'd0) begin/{N;s/chunk_number == 4'd0\(.*\n *stall_count <= 2'd0;\)/chunk_number != 4'd0\1/}" "$scratch/$labeler"
diff "$labeler" "$scratch/$labeler" > "$scratch/edit.diff"
changed=$(grep -c '^>' "$scratch/edit.diff")
if [ "$changed" -ne 1 ] || ! grep -q "^> .*chunk_take && chunk_number != 4'd0" "$scratch/edit.diff"; then
  echo "MUTANT NOT MADE: the stall count restart was not found in $labeler"
  cat "$scratch/edit.diff"
  exit 1
fi
cat "$scratch/edit.diff"

# file list of the load bench with the scratch copy in place of rtl/
{
  echo models/fakeregfile_64x64.sv
  echo "$scratch/rtl/common/topo_pkg.sv"
  echo "$scratch/rtl/common/topo_sram_2clk_64x64.sv"
  sed "s#^rtl/#$scratch/rtl/#" rtl/sector/engine.f
  echo model/topo_model_pkg.sv
  echo tests/unit/engine/topo_engine_load_tb.sv
} > "$scratch/files.f"

# The RTL's own stall assertion is left out, so that only the bench's
# measurement can catch the mutant.
if ! verilator --binary --timing --no-assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module topo_engine_load_tb \
    -Mdir "$scratch/verilator" -o engine_load_tb -f "$scratch/files.f" > "$scratch/build.log" 2>&1; then
  tail -20 "$scratch/build.log"
  echo "MUTANT NOT BUILT"
  exit 1
fi

"$scratch/verilator/engine_load_tb" +cases=stall > "$scratch/run.log" 2>&1
grep -v '^- ' "$scratch/run.log"
if ! grep -qx 'BENCH PASS' "$scratch/run.log" && ! grep -qx 'BENCH FAIL' "$scratch/run.log"; then
  echo "MUTANT RUN DID NOT FINISH"
  exit 1
fi
if grep -q '^CASE stall *FAIL' "$scratch/run.log" && grep -qx 'BENCH FAIL' "$scratch/run.log"; then
  echo "MUTANT KILLED: the stall case fails on a stall count that restarts inside the row"
  exit 0
fi
echo "MUTANT SURVIVED: the stall case did not fail"
exit 1
