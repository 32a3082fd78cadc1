#!/bin/sh
# Usage: seal_ring.sh X0 Y0 X1 Y1 OUTPUT.gds (die corners in um)
set -e
width=$(echo "$3 - $1" | bc)
height=$(echo "$4 - $2" | bc)
mkdir -p "$(dirname "$5")"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd offset_x="$1" -rd offset_y="$2" -rd output="$5"
