# Flow settings of scid

# Setup
set design_top scid
set platform_dir $env(PLATFORM_DIR)
set flow_threads 4
set site_name asap7sc7p5t
set signal_layers M2-M7
set clock_layers M6-M7
set leaf_layers M2-M5

# Floorplan
# The outline was fixed at RTL freeze (49cc79c) from the netlist and the
# target utilization, and is no longer taken from the netlist.
set die_size {238.896 170.640}
set target_utilization 0.56
set aspect_ratio 1.4
set core_margin 2.16
set macro_channel 5.0
set macro_halo 1.0
set front_end_share 0.40
set output_share 0.08
set tap_distance 25

# Pins
set edge_pins {
  left   M4 {llr_* desc_*}
  right  M4 {res_*}
  top    M5 {axil_*}
  bottom M5 {core_rst_n axi_rst_n scan_*}
}
set clock_pins {core_clk axi_clk}
set clock_corner_span 6.0

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_pitch 5.12
set mesh_width 1.6
set mesh_m8_pitch 10.24
set mesh_m9_pitch 20.48
set mesh_cut_pitch 0.114
set stack_split_pitch 0.064

# DFM rules
set padding_min_signal_pins 5
set padding_sites 1
set reserved_layers {M6 M7}
set reserved_every 4

# Placement
set place_density 0.70

# Spare cells
# Islands stand where they reach every cell of the function within
# spare_reach (x plus y), 8 um inside the 40 um that a metal-only change
# may wire, which leaves room for the moves of legalization and repair. The
# mix follows the cells that the flush ECO of release 1.2 added, which were
# mostly inverters and AND-OR functions, and every island holds every kind.
set spare_reach 32
set spare_site_pitch 4
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_mix {
  inv_x1 {INVx1_ASAP7_75t_L 4}
  inv_x3 {INVx3_ASAP7_75t_L 1}
  buf_x2 {BUFx2_ASAP7_75t_L 1}
  buf_x4 {BUFx4f_ASAP7_75t_L 1}
  hold   {HB1xp67_ASAP7_75t_L 2}
  nand2  {NAND2x1_ASAP7_75t_L 2}
  nand3  {NAND3x1_ASAP7_75t_L 2}
  nor2   {NOR2x1_ASAP7_75t_L 2}
  nor3   {NOR3x1_ASAP7_75t_L 1}
  aoi21  {AOI21x1_ASAP7_75t_L 2}
  oai21  {OAI21x1_ASAP7_75t_L 2}
  aoi22  {AOI22x1_ASAP7_75t_L 2}
  oai22  {OAI22x1_ASAP7_75t_L 1}
  xor2   {XOR2x1_ASAP7_75t_L 1}
  flop   {SDFHx1_ASAP7_75t_L 2}
}

# Stages after placement
set late_threads 8

# Scan chains
# Bands of five rows give the shortest chain wire at the placed flip-flop
# density of about 0.45 per um2.
set scan_chains 16
set scan_imbalance_pct 5.0
set scan_band_height 2.7
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32

# Clock trees
# The tree is held to 25 ps of skew, because routing added up to 18 ps to
# it and 10 ps of the 60 ps cap stay for ECOs. The mean insertion delays of
# the two clocks are brought within 10 ps by buffers at the earlier root. A
# strong root buffer at the port drives the trunk, where four small ones
# took 176 ps before the first large buffer.
set tree_max_skew 25
set tree_max_slew 60
set tree_root_buffer BUFx12f_ASAP7_75t_SL
# The tree keeps to SLVT buffers, whose delay is about two thirds of LVT's,
# because the tree builder otherwise takes one LVT family and the deeper
# tree broke the insertion cap.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_buffer_distance 80
set tree_cluster_diameter 20
set tree_macro_buffer BUFx4f_ASAP7_75t_SL
set tree_delay_buffer BUFx4f_ASAP7_75t_SL
set tree_balance_tolerance 10
set tree_balance_buffers 12
# Leaf nets whose first register arrives more than tree_lift_window before
# the latest get a delay buffer of about tree_lift_delay ahead of their
# driver, in up to tree_lift_rounds rounds.
set tree_lift_window 30
set tree_lift_delay 12
set tree_lift_rounds 2

# Trunk cells
# Pins of one trunk net stand at least tree_pin_spacing apart, and every
# trunk pin's M6 and M7 landings have tree_stack_reach of free track on
# their own layer.
set tree_pin_spacing 2.0
set tree_stack_reach 0.8

# Timing margins
# The sign-off times the extracted wires by the tables alone, and the flow
# reads its view within 0.5 ps after routing, so each margin below covers a
# stated gap. Setup keeps 45 ps (5% of the period) at the sign-off as the
# allowance for crosstalk, which neither the flow nor the sign-off times.
# The stages before routing aim 15 ps further, because single paths move
# from the placement estimate to the extracted wires: of the 2,714 ends
# within 250 ps of failing, 5% lost over 20 ps and the worst 53 ps, while
# the worst slack gained 9 ps. The routed stages repair the rest.
set crosstalk_allowance 45
set estimate_guard 15
set place_setup_margin [expr {$crosstalk_allowance + $estimate_guard}]
set cts_setup_margin [expr {$crosstalk_allowance + $estimate_guard}]
set route_setup_margin [expr {$crosstalk_allowance + $estimate_guard}]
set eco_setup_margin [expr {$crosstalk_allowance + 1}]

# Hold is repaired to no margin before routing, because the routed stages
# repair what the real wires leave. The ECO keeps 1 ps for the 0.5 ps
# between the flow's view and the sign-off's. Hold may read a few ps worse
# in the chip's flat timing than in the block alone, and the
# specification's 8 ps of hold uncertainty stands for that.
set cts_hold_margin 0
set route_hold_margin 0
set eco_hold_margin 1

# Hold repair may use the kit's delay cells
# They give two to three times the delay of a BUFx2 in the same area, and
# the 50 ps hold time of the macro inputs otherwise takes chains of four or
# five buffers. Every other step keeps them out with the other fractional
# drives.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_calls 3

# Route the trunks again
# Trunk nets are routed again while they leave a piece below M6 longer
# than a via-stack landing.
set route_trunk_landing 0.128
set route_trunk_reach 0.3
set route_trunk_rounds 4

set eco_rounds 3

# Clear the trunks in the ECO
# A trunk net that the route stage's rounds left below M6 is routed again
# with its neighbours from the first round and a wider reach, because the
# track over its pin is then still taken by a signal net.
set eco_trunk_reach 0.6
set eco_trunk_rounds 3

# Slew limit of the ECO
# On a delay cell's output the sign-off's extraction read a slew of
# 323.3 ps at SS where the flow read 317.8 ps on the same wires, 1.7% more,
# so the ECO repairs every slew over 95% of the library's 320 ps. The
# stages before it keep the library's limit, because a lower one there
# rebuilt the clock tree with 40% more buffers.
set eco_max_slew 304

# Fill
# Every threshold flavour needs fillers of its own implant.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
