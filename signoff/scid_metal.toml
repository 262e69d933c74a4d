# Marmolada-SCID sign-off configuration, metal-only change of release 1.4 on release 1.3
include = "signoff/scid_metal.limits.toml"
design = "build/eco/src/design.json"
# patience: the longest tool of the last whole run, the gatesim run of the workload from all ones, took 671 s of its 20 min, so 2 keeps every tool within half its time-out
patience = 2

[files]
synth = "build/eco/synth/scid.v"
def = "build/eco/final/scid.def"
gds = "build/eco/final/scid.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models: the kit ships none for the 7 nm path and staging memories
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after placement"

# Inputs that the function ignores
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "AXI4-Lite accesses here are whole 32-bit words, so byte address bits 1 and 0 are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "no register has a writable bit above bit 19 (SLOT_LEN is the widest, with 20 bits), so the upper write data and the strobe of byte 3 select nothing"

[[allow]]
what = "unread_input"
names = ["desc_data[63]"]
reason = "bit 63 of the descriptor is reserved and ignored, as the interface specification states"

# The change keeps release 1.3's cells, places and fill
# The start is release 1.3's final database as make rebuilds it, which the
# ECO compares with the committed fingerprint of release 1.3's base layers
# before it starts.
[frozen]
start = "build/flow/final/scid.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

# Bounds of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0

# Release 1.4's own bugs
[[fault]]
patch = "eco/faults/lenerr_pass_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lenerr_pass_reset_high.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lenerr_pass_axi_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lenerr_pass_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pass_gated_at_port.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/crc_fail_from_crc.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lenerr_pass_not_read.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lenerr_pass_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/metal_rev_zero.patch"
fails = "bench"

# Release 1.3's bugs, planted in the patched copy
[[fault]]
name = "flush_queue_unmarked"
build = "sh eco/plant_fault.sh tests/faults/flush_queue_unmarked.patch"
fails = "bench"

[[fault]]
name = "flush_push_wins"
build = "sh eco/plant_fault.sh tests/faults/flush_push_wins.patch"
fails = "bench"

[[fault]]
name = "flush_next_push_stale"
build = "sh eco/plant_fault.sh tests/faults/flush_next_push_stale.patch"
fails = "bench"

[[fault]]
name = "flush_scan_first"
build = "sh eco/plant_fault.sh tests/faults/flush_scan_first.patch"
fails = "bench"

[[fault]]
name = "flush_scan_last"
build = "sh eco/plant_fault.sh tests/faults/flush_scan_last.patch"
fails = "bench"

[[fault]]
name = "flush_scan_final"
build = "sh eco/plant_fault.sh tests/faults/flush_scan_final.patch"
fails = "bench"

[[fault]]
name = "flush_choice_ignored"
build = "sh eco/plant_fault.sh tests/faults/flush_choice_ignored.patch"
fails = "bench"

[[fault]]
name = "flush_after_choice"
build = "sh eco/plant_fault.sh tests/faults/flush_after_choice.patch"
fails = "bench"

[[fault]]
name = "flush_commit_kept"
build = "sh eco/plant_fault.sh tests/faults/flush_commit_kept.patch"
fails = "bench"

[[fault]]
name = "flush_before_commit"
build = "sh eco/plant_fault.sh tests/faults/flush_before_commit.patch"
fails = "bench"

[[fault]]
name = "flush_commit_same_edge"
build = "sh eco/plant_fault.sh tests/faults/flush_commit_same_edge.patch"
fails = "bench"

[[fault]]
name = "flush_after_commit"
build = "sh eco/plant_fault.sh tests/faults/flush_after_commit.patch"
fails = "bench"

[[fault]]
name = "flush_tick_wins"
build = "sh eco/plant_fault.sh tests/faults/flush_tick_wins.patch"
fails = "bench"

[[fault]]
name = "flush_expiry_tick"
build = "sh eco/plant_fault.sh tests/faults/flush_expiry_tick.patch"
fails = "bench"

[[fault]]
name = "flush_needs_enable"
build = "sh eco/plant_fault.sh tests/faults/flush_needs_enable.patch"
fails = "bench"

[[fault]]
name = "flush_answered_in_reset"
build = "sh eco/plant_fault.sh tests/faults/flush_answered_in_reset.patch"
fails = "bench"

[[fault]]
name = "flush_clears_window"
build = "sh eco/plant_fault.sh tests/faults/flush_clears_window.patch"
fails = "bench"

[[fault]]
name = "metal_revision_bit"
build = "sh eco/plant_fault.sh tests/faults/metal_revision_bit.patch"
fails = "bench"
