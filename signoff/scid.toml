# Marmolada-SCID sign-off configuration
include = "signoff/scid.limits.toml"
design = "design.json"
# patience: the longest tool of the last whole run, the gatesim run of the workload from all ones, took 671 s of its 20 min, so 2 keeps every tool within half its time-out
patience = 2

[files]
synth = "build/flow/synth/scid.v"
def = "build/flow/final/scid.def"
gds = "build/flow/final/scid.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models: the kit ships none for the 7 nm path and staging memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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

# Deliberate flush bugs
[[fault]]
patch = "tests/faults/flush_queue_unmarked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_push_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_next_push_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_scan_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_scan_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_scan_final.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_choice_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_after_choice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_commit_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_before_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_commit_same_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_after_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_tick_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_expiry_tick.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_needs_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_answered_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_clears_window.patch"
fails = "bench"

# Metal revision bug that the register run must catch
[[fault]]
patch = "tests/faults/metal_revision_bit.patch"
fails = "bench"

# Length-error pass bugs
[[fault]]
patch = "tests/faults/lenerr_pass_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lenerr_pass_reset_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lenerr_pass_axi_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lenerr_pass_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pass_gated_at_port.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crc_fail_from_crc.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lenerr_pass_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lenerr_pass_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_rev_zero.patch"
fails = "bench"

# Reset bugs that only a reset of one cycle shows
[[fault]]
patch = "tests/faults/answer_toggle_axi_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_valid_from_pin.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/llr_ready_from_pin.patch"
fails = "bench"

# Tracker bug that only ticks during a decision show
[[fault]]
patch = "tests/faults/tick_lost_in_decision.patch"
fails = "bench"

# Tracker bug that only a tick on every edge through decisions close together shows
[[fault]]
patch = "tests/faults/tick_backlog_one_a_cycle.patch"
fails = "bench"
