#!/usr/bin/env bash
# Bad-input runs of the project's own checks

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${CHECKS_BUILD:-$root/build/checks/cases}
cases=tests/cases
mkdir -p "$work"

# Take the kit views from the platform
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export PLATFORM_DIR=$platform
export CHECK_LEFS="$platform/lef/asap7_tech_1x_201209.lef
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_128x64.lef"
libs=()
for group in SEQ_LVT SEQ_SLVT INVBUF_LVT INVBUF_SLVT SIMPLE_LVT SIMPLE_SLVT AO_LVT AO_SLVT OA_LVT OA_SLVT; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*.lib*)
done
export CHECK_LIBS="${libs[*]}"

# Take the layout command from the tools' make include
layout=${CHECK_LAYOUT:-$(make --no-print-directory -s -f tools/checks.mk print-CHECK_LAYOUT)}
if [[ -z $layout ]]; then
  echo "run_checks: tools/checks.mk gives no layout command" >&2
  exit 2
fi

failed=0
runs=0

# Run one check and compare its exit code and verdict with the expected ones
# A bad input must end with exit code 1 and the expected FAIL line, so a
# crash or an input that cannot be read never counts as the expected miss.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  local log="$work/$name.log"
  local status=0
  runs=$((runs + 1))
  "$@" > "$log" 2>&1 || status=$?
  local figures
  figures=$(grep -E '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [[ $status -eq $code ]] && grep -qE "$pattern" "$log"; then
    if [[ $code -eq 0 ]]; then
      echo "run_checks: $name passes, as it must: $figures"
    else
      echo "run_checks: $name fails, as it must: $(grep -E "$pattern" "$log" | head -1)"
    fi
  else
    echo "run_checks: $name ended with code $status, where $code and /$pattern/ were expected, see $log"
    grep -E '^(FAIL|PASS)' "$log" | head -5 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Check that the generated cases match their writers
generated="$work/generated"
rm -rf "$generated"
mkdir -p "$generated"
python3 $cases/make_clock_skew_case.py "$generated"
python3 $cases/make_scan_cases.py "$generated"
python3 $cases/make_spare_cells_case.py "$generated"
python3 $cases/make_views_case.py "$generated"
for path in "$generated"/*; do
  runs=$((runs + 1))
  if cmp -s "$path" "$cases/$(basename "$path")"; then
    echo "run_checks: $cases/$(basename "$path") matches its writer"
  else
    echo "run_checks: $cases/$(basename "$path") differs from what its writer gives"
    failed=$((failed + 1))
  fi
done

# Layout checks
expect dfm_reserved_tracks 1 '^FAIL: 5\.070 um of signal and clock metal on reserved' \
  env CHECK_DEF=$cases/dfm_reserved_tracks_bad.def $layout scripts/dfm_reserved_tracks.tcl
expect dfm_padding 1 '^FAIL: 2 cells lack' \
  env CHECK_DEF=$cases/dfm_padding_bad.def $layout scripts/dfm_padding.tcl
expect dfm_clock_trunk 1 '^FAIL: 3\.880 um of clock trunk wire off M6 and M7' \
  env CHECK_DEF=$cases/dfm_clock_trunk_bad.def CHECK_CLOCK_PORTS=core_clk $layout scripts/dfm_clock_trunk.tcl
expect clock_skew 1 '^FAIL: core_clk insertion delay 4[0-9][0-9]\.[0-9] ps' \
  env CHECK_DEF=$cases/clock_skew_bad.def CHECK_SDC=$cases/clock_skew_bad.sdc CHECK_SPEF=$cases/clock_skew_bad.spef \
  $layout scripts/clock_skew.tcl

expect spare_power_none 2 '^FAIL: spare_power cannot run: no spare gates in [^ ]*clock_skew_bad\.def$' \
  env CHECK_DEF=$cases/clock_skew_bad.def CHECK_SDC=$cases/clock_skew_bad.sdc $layout scripts/spare_power.tcl

# Hold-buffer count on layouts that cannot be read
expect hold_buffers_missing 2 '^FAIL: hold_buffers cannot run: CHECK_DEF names [^ ]*missing\.def, which cannot be read' \
  env CHECK_DEF=$cases/missing.def CHECK_STAGE_DEFS="cts $cases/clock_skew_bad.def" $layout scripts/hold_buffers.tcl
expect hold_buffers_not_def 2 '^FAIL: hold_buffers cannot run: reading [^ ]*clock_skew_bad\.sdc' \
  env CHECK_DEF=$cases/clock_skew_bad.sdc CHECK_STAGE_DEFS="cts $cases/clock_skew_bad.def" $layout scripts/hold_buffers.tcl
expect hold_buffers_stage_not_def 2 '^FAIL: hold_buffers cannot run: stage DEF [^ ]*outline_bad\.v has no COMPONENTS section' \
  env CHECK_DEF=$cases/clock_skew_bad.def CHECK_STAGE_DEFS="cts $cases/outline_bad.v" $layout scripts/hold_buffers.tcl

# Timing models against the block
# The case's models are written here, one with the derates loaded as the
# hand-off views are and one after they were removed, and the read-back
# must pass the first and fail the second on its input checks.
views_case="$work/views_case"
rm -rf "$views_case"
for kind in good bad; do
  mkdir -p "$views_case/$kind"
  cp $cases/views_case.v "$views_case/$kind/scid.v"
  cp $cases/views_case.spef "$views_case/$kind/scid_SS.spef"
  cp $cases/views_case.sdc "$views_case/$kind/model.sdc"
done
CASE_MODEL_DIR=$views_case $layout $cases/views_case_models.tcl > "$views_case/models.log" 2>&1
read_views_case() {
  python3 scripts/read_views.py --views "$views_case/$1" --design $cases/views_case.def --work "$views_case/$1/work" \
    --only models --corners SS --ports 'llr_data[0]:core_clk' 'llr_ready:core_clk'
}
expect read_views_good 0 '^read_views: every view was read, and every model figure is within 1\.0 ps' read_views_case good
expect read_views_no_derates 1 '^FAIL: SS llr_data\[0\] \(core_clk input\) setup -4[0-9]\.[0-9] ps in the model, -2[0-9]\.[0-9] ps in the block' \
  read_views_case bad

# Netlist and DEF checks
# ECO patch
# A clock gate whose registers take different new enables cannot be rewired,
# and a missing netlist cannot be read.
nldm=$platform/lib/NLDM
eco_libs="$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
expect eco_patch_split_gate 2 '^FAIL: eco_patch cannot run: registers behind gate_a take different enables' \
  python3 scripts/eco_patch.py --base $cases/eco_split_base.v --new $cases/eco_split_new.v --libs $eco_libs --scope reg_ \
  --tcl "$work/eco_split.tcl" --report "$work/eco_split.tsv"
expect eco_patch_missing 2 '^FAIL: eco_patch cannot run: [^ ]*missing\.v is missing' \
  python3 scripts/eco_patch.py --base $cases/missing.v --new $cases/eco_split_new.v --libs $eco_libs \
  --tcl "$work/eco_missing.tcl" --report "$work/eco_missing.tsv"

expect vt_share 1 '^FAIL: SLVT share 37\.50% of 8 cells' \
  python3 scripts/vt_share.py --def $cases/vt_share_bad.def
expect outline 1 '^FAIL: aspect 1\.0000' \
  python3 scripts/outline.py --def $cases/outline_bad.def --netlist $cases/outline_bad.v

# Spare-cell islands
# The bad case misses every target, so each expected FAIL line gets a run.
spare_cells_bad=(python3 scripts/spare_cells.py --def $cases/spare_cells_bad.def)
expect spare_cells_island 1 '^FAIL: island 01 lacks xor2$' "${spare_cells_bad[@]}"
expect spare_cells_name 1 '^FAIL: 1 spare with a name that does not parse: spare_i7_inv_x1_0$' "${spare_cells_bad[@]}"
expect spare_cells_kind 1 '^FAIL: 1 spare of an unknown kind: spare_i01_mux2_0 \(mux2\)$' "${spare_cells_bad[@]}"
expect spare_cells_master 1 '^FAIL: 1 spare with the wrong master: spare_i01_nand2_1 is NOR2x1_ASAP7_75t_L' "${spare_cells_bad[@]}"
expect spare_cells_count 1 '^FAIL: 33 spare cells \(800 to 1600\)$' "${spare_cells_bad[@]}"
expect spare_cells_distance 1 '^FAIL: largest distance 60\.050 um from u_far to a complete island, 1 of 5 cells beyond 40 um$' \
  "${spare_cells_bad[@]}"
expect spare_cells_good 0 '^PASS: largest distance 26\.715 um from u_decoder/g_path\[4\]\.u_cell_84' \
  python3 scripts/spare_cells.py --def $cases/spare_cells_good.def
expect spare_cells_empty 2 '^FAIL: spare_cells cannot run: [^ ]*outline_bad\.def has no components$' \
  python3 scripts/spare_cells.py --def $cases/outline_bad.def

# Base-layer fingerprint
# The fingerprint of the good spare case is taken, and a copy with one
# cell moved by a site must differ from it in that cell's tile.
python3 scripts/base_fingerprint.py --def $cases/spare_cells_good.def --write "$work/fingerprint.txt" > "$work/fingerprint_write.log" 2>&1
sed -E 's/^(- spare_i00_inv_x1_0 .* PLACED \( )6966 /\17020 /' $cases/spare_cells_good.def > "$work/fingerprint_moved.def"
expect base_fingerprint_good 0 '^PASS: .* has the base layers of ' \
  python3 scripts/base_fingerprint.py --def $cases/spare_cells_good.def --check "$work/fingerprint.txt"
expect base_fingerprint_moved 1 '^FAIL: .*fingerprint_moved\.def differs from the base layers of .* in 1 groups$' \
  python3 scripts/base_fingerprint.py --def "$work/fingerprint_moved.def" --check "$work/fingerprint.txt"
expect base_fingerprint_missing 2 '^FAIL: base_fingerprint cannot run: ' \
  python3 scripts/base_fingerprint.py --def "$work/no_such.def" --check "$work/fingerprint.txt"

# Simulations
expect xprop_reset_rtl 1 '^FAIL: rtl run, 1 of 8 control outputs unknown' \
  python3 scripts/xprop_reset.py --rtl $cases/xprop_unreset_valid.sv --work "$work/xprop_rtl"
expect xprop_reset_netlist 1 '^FAIL: netlist run, 1 of 8 control outputs unknown' \
  python3 scripts/xprop_reset.py --netlist $cases/xprop_unreset_valid.v --work "$work/xprop_netlist"
expect scan_shift_good 0 '^PASS: shift simulation: all 16 chains shift' \
  python3 scripts/scan_shift.py --netlist $cases/scan_chains.v --work "$work/scan_good"
expect scan_shift_loop 1 '^FAIL: 15 of 16 chains run from scan_in to scan_out' \
  python3 scripts/scan_shift.py --netlist $cases/scan_chains_loop.v --work "$work/scan_loop"
expect scan_shift_no_enable 1 '^FAIL: shift simulation: 1 of 16 chains do not shift' \
  python3 scripts/scan_shift.py --netlist $cases/scan_chains_no_enable.v --work "$work/scan_no_enable"

# Idle checks of the bench, on scratch copies of the RTL
expect idle_gate_open 1 '^BENCH FAIL idle check: scid_tb\.dut\.u_decoder\.u_control\.g_frozen\[5\]\.u_gate\.g_x3\.u_icg passes a clock with its enable low' \
  tests/cases/idle_fault.sh gate "$work/idle_gate"
expect idle_macro_held 1 '^BENCH FAIL idle check: scid_tb\.dut\.g_staging\[1\]\.u_ram\.u_ram is selected' \
  tests/cases/idle_fault.sh macro "$work/idle_macro"
expect idle_macro_silent 1 'ERROR idle check: 10 macro models report to the testbench, expected 13' \
  tests/cases/idle_fault.sh silent "$work/idle_silent"

# The CI run of the sign-off command: one more run only after its own
# "Text file busy" fault, and never after any other failure
signoff_stub() {
  local name=$1 says=$2
  rm -f "$work/$name.count"
  env SIGNOFF=$cases/signoff_stub.sh STUB_SAYS=$says STUB_COUNT="$work/$name.count" \
    tests/run_signoff_ci.sh "$work/$name.out"
}
expect signoff_ci_busy_once 0 '^stub call 2: pass' signoff_stub signoff_ci_busy_once busy,pass
expect signoff_ci_busy_twice 1 '^stub call 2: busy' signoff_stub signoff_ci_busy_twice busy,busy,pass
expect signoff_ci_other 1 '^SIGNOFF FAIL stub' signoff_stub signoff_ci_other other,pass
if grep -q '^stub call 2' "$work/signoff_ci_other.log"; then
  echo "run_checks: signoff_ci_other ran the command again after a failure that is not its own"
  failed=$((failed + 1))
fi

echo "run_checks: $((runs - failed)) of $runs as expected, logs in $work"
(( failed == 0 ))
