#!/usr/bin/env bash
# Bench run on a scratch copy of the RTL with one idle fault
#
# gate:   the test enable of frozen-mask gate 5 tied high
# macro:  the enable of staging macro 1 held high
# silent: the path-memory model no longer reports to the testbench
# Usage: tests/cases/idle_fault.sh gate|macro|silent FOLDER
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kind=${1:?usage: idle_fault.sh gate|macro|silent FOLDER}
copy=${2:?usage: idle_fault.sh gate|macro|silent FOLDER}

# Copy the sources that the bench builds from
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/"
cp -r "$root/tests/run_bench.sh" "$root/tests/models" "$copy/tests/"
ln -s "$root/tests/cases" "$copy/tests/cases"

# Put the fault in, exactly once
case $kind in
  gate)
    file=rtl/scid_scl_control.sv
    from=".enable(transfer), .scan_en(scan_en),"
    to=".enable(transfer), .scan_en(group == 5 ? 1'b1 : scan_en),"
    ;;
  macro)
    file=rtl/scid.sv
    from="enable = decoder_staging_read && (decoder_staging == 1'(macro));"
    to="enable = decoder_staging_read && (decoder_staging == 1'(macro)) || macro == 1;"
    ;;
  silent)
    file=tb/models/fakeram7_64x256.sv
    from="scid_idle_pkg::macros++;"
    to="// scid_idle_pkg::macros++;"
    ;;
  *)
    echo "idle_fault: no fault named $kind" >&2
    exit 2
    ;;
esac
python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"idle_fault: {old!r} is not in {path} exactly once")
open(path, "w").write(text.replace(old, new))
PY
echo "idle_fault: $file of the copy has $to"

# Run the workload and show the first idle fault
status=0
(cd "$copy" && BENCH_BUILD="$copy/build" tests/run_bench.sh -t workload) || status=$?
grep -h "idle check" "$copy/build/test=workload.log" | grep -v "observed" | head -3
exit $status
