#!/usr/bin/env bash
# Seal ring and fill for the final GDS

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 INPUT.gds OUTLINE.txt OUTPUT.gds" >&2
  exit 2
fi
input=$1
outline=$2
output=$3
here=$(cd "$(dirname "$0")" && pwd)
work=${GDS_WORK:-$(dirname "$output")/gds_finish}
threads=${GDS_THREADS:-4}
klayout=${KLAYOUT:-klayout}
python=${PYTHON_EXE:-python3}
export PYTHONDONTWRITEBYTECODE=1

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts

for file in "$input" "$outline" "$scripts/sealring.py" "$scripts/filler.py"; do
  if [ ! -f "$file" ]; then
    echo "[gds] FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$output"

# Run a step, keep its log, and stop on a failure or an empty result
step() {
  local name=$1 result=$2
  shift 2
  local start=$SECONDS
  echo "[gds] $name"
  if ! "$@" > "$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log"
    echo "[gds] FAIL $name, see $work/$name.log"
    exit 1
  fi
  if [ ! -s "$result" ]; then
    echo "[gds] FAIL $name wrote no $result, see $work/$name.log"
    exit 1
  fi
  echo "[gds] $name done in $((SECONDS - start)) s"
}

# Fit the kit's seal ring to the die outline
# The kit's script takes the outer size, EdgeSeal.boundary included, and subtracts the PCell's edgeBox itself.
# It hands width to the PCell's y size and height to its x size, so the two are passed crossed.
read -r x1 y1 x2 y2 < <(awk '$1 == "die" {print $2, $3, $4, $5}' "$outline") || true
if [ -z "${y2:-}" ]; then
  echo "[gds] FAIL no die in $outline"
  exit 1
fi
width=$(awk -v a="$x1" -v b="$x2" 'BEGIN {printf "%.3f", b - a}')
height=$(awk -v a="$y1" -v b="$y2" 'BEGIN {printf "%.3f", b - a}')
echo "[gds] die $width x $height um at $x1 $y1"
step sealring "$work/sealed.gds" \
  "$klayout" -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$height" -rd height="$width" -rd offset_x="$x1" -rd offset_y="$y1" \
  -rd input="$input" -rd output="$work/sealed.gds"

# Fill Metal1 to TopMetal2 with the kit's script, which fills inside the seal ring
step metal_fill "$work/metal.gds" \
  "$klayout" -n sg13g2 -zz -r "$scripts/filler.py" \
  -rd output_file="$work/metal.gds" -rd no_activ "$work/sealed.gds"

# Fill the gaps between routes that the kit's metal fill leaves
step metal_gap_fill "$work/gaps.gds" \
  "$python" "$here/fill_metal.py" --input "$work/metal.gds" --output "$work/gaps.gds" --threads "$threads"
grep '^\[fill\]' "$work/metal_gap_fill.log"

# Fill Activ and GatPoly around the cells
step active_fill "$work/filled.gds" \
  "$python" "$here/fill_active.py" --input "$work/gaps.gds" --outline "$outline" \
  --output "$work/filled.gds" --threads "$threads"
grep '^\[fill\]' "$work/active_fill.log"

# Hold the result to its input before handing it on
step check "$work/filled.gds" \
  "$python" "$here/check_finish.py" --input "$input" --outline "$outline" --output "$work/filled.gds"
tail -1 "$work/check.log"
mv "$work/filled.gds" "$output"
echo "[gds] wrote $output"
