#!/bin/bash
# usage: cell_models.sh STDCELL_DIR OUTPUT
set -eo pipefail

kit=$1
output=$2
parts="AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101"

for part in $parts; do
  test -f "$kit/asap7sc7p5t_$part.v" || { echo "cell_models: $kit/asap7sc7p5t_$part.v not found"; exit 1; }
done

# the kit ships RVT models only, and the L and SL cells share their function
# (the R models pass through the same edits).
# every flop output is given 20 ps, so that a zero-delay clock tree cannot
# race a chain. the gates under "Additional timing gates" only feed specify
# conditions, which Icarus ignores, and are dropped because they triple the
# cost of every flop.
for flavor in L SL R; do
  for part in $parts; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/buf (Q/buf #0.02 (Q/' "$kit/asap7sc7p5t_$part.v" |
      awk '/Additional timing gates/ { skip = 1 } /^\tspecify/ { skip = 0 } !skip'
  done
done > "$output"
