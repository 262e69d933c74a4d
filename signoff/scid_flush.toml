# Marmolada-SCID sign-off configuration, flush ECO on release 1.1
include = "signoff/scid_flush.limits.toml"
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

# The ECO starts from the final database of release 1.1
# The except list is the patch's report (build/eco/patch.tsv, written by
# make eco-patch): the gates that the copied cones leave without a load are
# swept, and the added stale flags are scan flops on the tree's leaves.
[frozen]
start = "build/flow/final/scid.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_080842_", "_081260_", "_081261_", "_081761_", "_081763_", "_081775_",
  "_081788_", "_081795_", "_083953_", "_084233_", "_084234_", "_084238_",
  "_084239_", "_084823_", "_084947_", "_086711_", "_087477_", "_087515_",
  "_087516_", "_090109_", "_091122_", "_096623_", "_096624_", "_097622_",
  "_097623_", "_097898_", "_097899_", "_097900_", "_097901_", "_097902_",
  "_097903_", "_097904_", "_097905_", "_097906_", "_097907_", "_097926_",
  "_097927_", "_100711_", "_100712_", "_100857_", "_100858_", "_100859_",
  "_100863_", "_100864_", "_100865_", "_100866_", "_100867_", "_100868_",
  "_100869_", "_101219_", "_101220_", "_102562_", "_102563_", "_102570_",
  "_102571_", "_103051_", "_103052_", "_103219_", "_103220_", "_103228_",
  "_103229_", "_103236_", "_103237_", "_103366_", "_103367_", "_103368_",
  "_103369_", "_103370_", "_103371_", "_103372_", "_103373_", "_103374_",
  "_103375_", "_103376_", "_103377_", "_103378_", "_103379_", "_103380_",
  "_103381_", "_103382_", "_103383_", "_103384_", "_103385_", "_103386_",
  "_107113_", "_107114_", "_107115_", "_107116_", "_107117_", "_107118_",
  "_107119_", "_107120_", "_107121_", "_107122_", "_107123_", "_107124_",
  "_107125_", "_107126_", "_107127_", "_108247_", "_108375_", "_108376_",
  "_108377_", "_108379_", "_108380_", "_108381_", "_108382_", "_108383_",
  "_108384_", "_108385_", "_108386_", "_108387_", "_108388_", "_108389_",
  "_108390_", "_108395_", "_108396_", "_108856_", "_108857_", "_109757_",
  "_109758_", "_109759_", "_109760_", "_109761_", "_109762_", "_109763_",
  "_109764_", "_109765_", "_109766_", "_109767_", "_109768_", "_109769_",
  "_109770_", "_109771_", "_109772_", "_109773_", "_109774_", "_109775_",
  "_109776_", "_109777_", "_109778_", "_109779_", "_109780_", "_109781_",
  "_109782_", "_109783_", "_109784_", "_109785_", "_109786_", "_109787_",
  "_109927_", "_109928_", "_109929_", "_109930_", "_109931_", "_109932_",
  "_109933_", "_109934_", "_109935_", "_109936_", "_109937_", "_109938_",
  "_109939_", "_109940_", "_109941_", "_109942_", "_109943_", "_109944_",
  "_109945_", "_109946_", "_109947_", "_109948_", "_109949_", "_111259_",
  "_111260_", "_111269_", "_114065_", "_114066_", "_114741_", "_114742_",
  "_114743_", "_114744_", "_114745_", "_114746_", "_114747_", "_114748_",
  "_114749_", "_114750_", "_114751_", "_114752_", "_114753_", "_114754_",
  "_114755_", "_114756_", "_114757_", "_114758_", "_114759_", "_114760_",
  "_114761_", "_114762_", "_114763_", "_114764_", "_114765_", "_114766_",
  "_114767_", "_114768_", "_114769_", "_114770_", "_114771_", "_114772_",
  "_114773_", "_114774_", "_114775_", "_114776_", "_114777_", "_114778_",
  "_114779_", "_114780_", "_114781_", "_114782_", "_114783_", "_114784_",
  "_114785_", "_114786_", "_114787_", "_114788_", "_114789_", "_114790_",
  "_114791_", "_114792_", "_114793_", "_114794_", "_114795_", "_115190_",
  "_115191_", "_115192_", "_115193_", "_115194_", "_115195_", "_115196_",
  "_115197_", "_115198_", "_115199_", "_115200_", "_115201_", "_116303_",
  "_116304_", "_116305_", "_116306_", "_116307_", "_116308_", "_116309_",
  "_116310_", "_116311_", "_116312_", "_116313_", "_116314_", "_116315_",
  "_116316_", "_116317_", "_116318_", "_116319_", "_116320_", "_116321_",
  "_116322_", "_116323_", "_116324_", "_116325_", "_116326_", "_116327_",
  "_116328_", "_116329_", "_116330_", "_116331_", "_116332_", "_116333_",
  "_116334_", "_116335_", "_116336_", "_116337_", "_116338_", "_116339_",
  "_116340_", "_116341_", "_116342_", "_116343_", "_116344_", "_116345_",
  "_116346_", "_116347_", "_116348_", "_116349_", "_116350_", "_116351_",
  "_116352_", "_116353_", "_116354_", "_116355_", "_116356_", "_116357_",
  "_116358_", "_116359_", "_116891_", "_116892_", "_116893_", "_116894_",
  "_116895_", "_116896_", "_116897_", "_116898_", "_116899_", "_116900_",
  "_116901_", "_116902_", "_116903_", "_116905_", "_116906_", "_116907_",
  "_116908_", "_116909_", "_116910_", "_122049_", "hold11499", "hold11977",
  "hold11979", "hold11988", "hold11989", "hold9270", "hold9298", "hold9410",
  "hold9412", "hold9446", "hold9463", "rebuffer2705", "rebuffer2706", "rebuffer2707",
  "rebuffer2730", "rebuffer2731", "rebuffer2862", "rebuffer2863", "rebuffer2864", "rebuffer2865",
  "rebuffer2866", "rebuffer2867", "rebuffer2868", "rebuffer2869", "rebuffer2870", "rebuffer2871",
  "rebuffer4621", "rebuffer4812", "rebuffer4827", "remap6067", "remap6068", "u_tracker.job_stale$_DFFE_PP_",
  "u_tracker.queue_stale[0]$_DFFE_PP_", "u_tracker.queue_stale[1]$_DFFE_PP_", "u_tracker.queue_stale[2]$_DFFE_PP_", "u_tracker.queue_stale[3]$_DFFE_PP_",
]
reason = "a functional ECO on the routed release 1.1: the dead gates of the changed cones are removed and five stale flags added"

# The ECO's own bounds: cells added and moved, setup in func at SS with the
# crosstalk allowance, and hold in both modes at SS and FF
[[goal]]
figure = "cells_added"
max = 1000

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

# Flush bugs that the tracker run must catch
[[fault]]
patch = "eco/faults/flush_queue_unmarked.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_push_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_scan_first.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_scan_last.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_choice_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_after_choice.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_commit_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_commit_same_edge.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_tick_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_needs_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_answered_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flush_clears_window.patch"
fails = "bench"
