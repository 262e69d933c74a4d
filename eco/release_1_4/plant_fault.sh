#!/bin/sh
# Plant a fault of the sources in the patched copy
set -e
sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/build/eco/src/#' "$1" | patch --quiet --no-backup-if-mismatch -p1
echo "eco: planted $1 in build/eco/src"
