#!/bin/sh
# Passes when a layout's DEF equals its start's DEF byte for byte, so that every item that a
# frozen comparison keeps (outline, pins, pin order, ports, logic, placement, clock tree) holds.
# It stands in where an ECO changed nothing and the sign-off command's frozen check refuses to
# compare a layout with itself. Any difference fails, with the first differing line.
# usage: same_layout.sh START.def FINAL.def
set -eu
start=$1
final=$2
for file in "$start" "$final"; do
  test -s "$file" || { echo "FROZEN FAIL: no DEF at $file"; exit 1; }
done
if cmp -s "$start" "$final"; then
  echo "FROZEN PASS: $final equals $start byte for byte ($(wc -l < "$final") lines)"
else
  line=$(cmp "$start" "$final" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
  echo "FROZEN FAIL: $final differs from $start from line ${line:-?}"
  test -z "$line" || { echo "  start: $(sed -n "${line}p" "$start")"; echo "  final: $(sed -n "${line}p" "$final")"; }
  exit 1
fi
