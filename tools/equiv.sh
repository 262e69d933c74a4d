#!/usr/bin/env bash
# Equivalence check against the RTL

set -euo pipefail

# Work in the real folder, with the inputs one folder below
# eqcheck refuses a path through a symbolic link, which build/ is, and
# inputs that lie in its own working folder.
work=$(realpath -m "$EQUIV_DIR")
netlist=$(realpath "$EQUIV_NETLIST")
stages=$(realpath "$EQUIV_STAGES")
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference without the scan outputs
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
port_options=()
for port in $EQUIV_REMOVED_PORTS; do
  port_options+=(--remove-port "$port")
done
echo "equiv: writing the reference of $EQUIV_TOP from the RTL"
if ! gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${port_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1; then
  echo "equiv: FAIL, no reference was written, see $work/ref.log"
  exit 2
fi
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/equiv: reference has /' || true

# Copy the netlist without the scan outputs
# Each removed output becomes a wire of the same width, so the cells that
# drive it still connect.
echo "equiv: copying $EQUIV_NETLIST without $EQUIV_REMOVED_PORTS"
python3 - "$netlist" "$work/in/net.v" $EQUIV_REMOVED_PORTS <<'EOF' || exit 2
import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as handle:
    header, end, body = handle.read().partition(");")
for port in ports:
    header, listed = re.subn(rf"\s*,\s*{port}\b|(?<=\()\s*{port}\s*,", "", header, count=1)
    body, declared = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", body, count=1)
    if not (listed and declared):
        sys.exit(f"equiv: FAIL, {source} has no output {port}")
with open(target, "w") as handle:
    handle.write(header + end + body)
EOF

# Write the job
# A job with several clocks needs control_rule off, so glitches and the
# crossings between the clocks are left to timing and the sign-off crossing
# check. The resets are held for four ticks because each one is registered
# at its pin before it reaches the logic, and with fewer ticks most
# registers stay unset (eqcheck resets lists them). Under golden_x free the
# netlist must agree whatever value an x of the reference holds, so an x that
# reaches a compare point fails the proof. Search all looks for the
# relations between the registers of both designs before it looks for a
# trace. Search moved only pairs registers moved over like gates, and gives
# up without a trace where a register has no partner. With a wrong gate
# behind desc_ready in the final netlist, 919 had none, among them clock
# gates that synthesis infers and register bits that it drops as unread,
# which the right netlist holds as well, and the check ended with no
# answer; under search all it showed a trace. The right netlist was proved
# as fast under either search.
quoted_list() {
  local text="" item
  for item in "$@"; do
    text+="${text:+, }'$item'"
  done
  echo "[$text]"
}
low_map() {
  local text="" item
  for item in "$@"; do
    text+="${text:+, }$item: 0"
  done
  echo "{$text}"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted_list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list $EQUIV_CLOCKS)
control_rule: off
clock_gates: as_enables
constants: $(low_map $EQUIV_HELD_LOW)
reset: $(low_map $EQUIV_RESETS)
reset_cycles: 4
hints: ['$stages']
search: all
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
EOF

# Prove the netlist
# Only exit 0 is a proof. Exit 1 is a difference, and 2 (no answer, also at
# the end of the budget) fails as well, as does any failure above.
echo "equiv: proving $(basename "$netlist") against the RTL, at most $EQUIV_BUDGET s"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out | { grep -E --line-buffered '^eqcheck: |Verdict' || true; }
status=${PIPESTATUS[0]}
set -e

# Report the figures of the run
python3 - report.json <<'EOF' || true
import json
import sys

report = json.load(open(sys.argv[1]))
points = report["comparison"]["compare_points_compared"]
seconds = report["resources"]["wall_s"]
print(f"equiv: {report['verdict']}, {points} compare points in {seconds:.0f} s")
for line in report.get("assumes", []):
    print(f"equiv: assumed {line}")
EOF
if [[ $status -eq 0 ]]; then
  echo "equiv: PASS, $(basename "$netlist") equals the RTL"
else
  echo "equiv: FAIL, eqcheck ended with exit $status, see $work/eqcheck.out"
fi
exit "$status"
