#!/usr/bin/env bash
# Usage: tests/reset_x/cell_models.sh KIT_MODEL_DIR OUT_DIR
set -euo pipefail

kit=$1
out=$2
mkdir -p "$out"

# The kit models only the RVT cells. The LVT and SLVT copies take the same function under their own
# names, and leave out the primitives, which the RVT file already defines.
sources=("$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "ERROR no cell models in $kit"; exit 1; }
done
cat "${sources[@]}" > "$out/cells_R.v"
for flavour in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$out/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/cells_$flavour.v"
done

grep -q '^module ICGx1_ASAP7_75t_R\b' "$out/cells_R.v" || { echo "ERROR the clock gate has no model in $kit"; exit 1; }
echo "cell models: $(grep -c '^module' "$out/cells_R.v") cells in each of RVT, LVT and SLVT"
