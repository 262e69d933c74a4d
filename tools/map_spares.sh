#!/usr/bin/env bash
# Map a small function onto the spare cells' masters with gatesyn
#
# Usage: tools/map_spares.sh TOP IN.v OUT.v "CELLS" LIB...
# Every cell of the libraries that CELLS does not name is left out, and no
# path is timed, so gatesyn builds for area.

set -euo pipefail
top=$1 source=$2 netlist=$3 keep=" $4 "
shift 4
arguments=(--top "$top")
for lib in "$@"; do
  arguments+=(--lib "$lib")
  for cell in $(zcat -f "$lib" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p'); do
    case $keep in
      *" $cell "*) ;;
      *) arguments+=(--dont-use "$cell") ;;
    esac
  done
done
gatesyn "${arguments[@]}" -o "$netlist" "$source" > "$netlist.log" 2>&1 || { cat "$netlist.log" >&2; exit 1; }
