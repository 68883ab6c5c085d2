#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# pack.sh  Pack the synthesized design for the device
# -----------------------------------------------------------------------------
set -euo pipefail
json=$1
out=$2
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$json" --lpf constraints/betimes_pet.lpf \
    --pack-only --log "$out/pack.log" > /dev/null 2>&1
grep -q "Info: Device utilisation" "$out/pack.log"
python3 scripts/flow/check_fill.py "$out/pack.log"
