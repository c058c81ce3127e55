#!/usr/bin/env bash
# Zero-delay simulation models of the ASAP7 cells, from the kit's Liberty
# Run as: asap7_cells.sh OUT_DIR (writes OUT_DIR/asap7_cells.v once)
set -uo pipefail

out=${1:?usage: asap7_cells.sh OUT_DIR}
models=$out/asap7_cells.v
kit=${KIT_DIR:-$(cd "$(dirname "$0")/../.." && pwd)/build/kit/asap7}
[ -s "$models" ] && exit 0
mkdir -p "$out"

# Liberty of every cell group and Vt at the typical corner
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; do
      [ -f "$file" ] || { echo "asap7_cells: no $group $vt Liberty in $kit" >&2; exit 1; }
      plain=$out/$(basename "${file%.gz}")
      case "$file" in
        *.gz) zcat "$file" > "$plain" ;;
        *) cp "$file" "$plain" ;;
      esac
      libs+=("$plain")
    done
  done
done

# Yosys turns each cell's function into a module. It leaves out the clock
# gates, whose latch is a statetable, so their model is written below.
yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $models.tmp" \
  > "$out/yosys.log" 2>&1 || { echo "asap7_cells: yosys failed, see $out/yosys.log" >&2; exit 1; }

# Clock gates: the enable latch is open while CLK is low
for name in $(grep -h -o 'cell (ICG[^)]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u); do
  cat >> "$models.tmp" <<MODEL
module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done
grep -q '^module ICGx1_ASAP7_75t_L ' "$models.tmp" || { echo "asap7_cells: no clock gate model written" >&2; exit 1; }
rm -f "${libs[@]}"
mv "$models.tmp" "$models"
