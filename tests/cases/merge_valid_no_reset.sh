#!/usr/bin/env bash
# Deliberate test input: a copy of the RTL whose report valid register in rxa_merge has lost its reset,
# which the four-state reset check must reject. Usage: merge_valid_no_reset.sh RTL_FOLDER COPY_FOLDER
set -euo pipefail
rm -rf "$2"
mkdir -p "$2"
cp "$1"/*.v "$2"
sed -i "/^ *report_valid <= 1'b0;$/d" "$2/rxa_merge.v"
removed=$(( $(wc -l < "$1/rxa_merge.v") - $(wc -l < "$2/rxa_merge.v") ))
[ "$removed" = 1 ] || { echo "expected one reset line in rxa_merge.v, removed $removed"; exit 2; }
