#!/usr/bin/env bash
# ------------------------------------------------------------------
# congestion_map.sh
# Coloured global-route demand map of a database
# ------------------------------------------------------------------

set -euo pipefail
odb=$1
width=$2
height=$3
picture=$4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The top's routing layers with their pitches and the global-route
# adjustments of flow/kce_top/groute.tcl
layers=M2:0.036:0.30:H,M3:0.036:0.15:V,M4:0.048:0.10:H,M5:0.048:0.10:V,M6:0.064:0.10:H,M7:0.064:0.0:V

ODB=$odb GUIDES=$work/guides.txt openroad -no_init -no_splash -exit -threads 1 flow/dump_guides.tcl > "$work/dump.log" 2>&1 \
  || { tail -5 "$work/dump.log"; exit 1; }
summary=$(python3 flow/congestion_map.py "$work/guides.txt" "$width" "$height" 5 "$layers" "$work/map.pgm")

# Navy for no demand through cyan and yellow to red for a full bin
convert "$work/map.pgm" -filter point -resize x560 \
  \( -size 1x256 gradient:navy-blue -size 1x256 gradient:cyan-yellow -size 1x256 gradient:orange-red -append -rotate 180 -flip \) -clut \
  -gravity North -background white -splice 0x40 -font DejaVu-Sans -pointsize 12 \
  -annotate +0+4 "$(basename "$(dirname "$odb")") global-route demand over tracks, 5 um bins" -annotate +0+22 "navy 0 to red 100%, blockages not subtracted" \
  -colors 64 PNG8:"$picture"
echo "$picture: $summary"
