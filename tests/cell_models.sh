#!/usr/bin/env bash
# Zero-delay simulation models of the ASAP7 cells, written into the folder given
set -euo pipefail
out=$1
lib=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Logic and flops from the SS Liberty of every threshold flavour, without the unused inverted state
reads=""
for vt in LVT RVT SLVT; do
  for file in "$lib"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz \
              "$lib"/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz "$lib"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$file" ] || { echo "missing Liberty: $file"; exit 1; }
    reads+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$out/cells.log" -p "$reads opt -purge; write_verilog -noattr $out/cells.v"

# Clock gates
# Liberty gives the ICG only a state table, which Yosys skips, so the latch is written out here: it is
# open while CLK is low and GCLK is CLK AND the latched enable.
{
  echo "// ICG models for simulation, written by tests/cell_models.sh"
  for cell in $(zcat -f "$lib"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib | grep -o 'cell (ICG[^)]*)' | tr -d '()' | cut -d' ' -f2); do
    cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
} > "$out/icg.v"
grep -q '^module ICGx1_ASAP7_75t_L ' "$out/icg.v" || { echo "no ICG cells found in Liberty"; exit 1; }
