# Synthesis of scid

# Read the environment from tools.mk
set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set out_dir $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Read cells, slow corner
# The first library sets the units (ps, fF), and the macros' views come last.
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Read layout views for the wire estimate
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Read the RTL
read_slang -top $top {*}$env(SYNTH_RTL)

# Keep every register of the RTL
# Registers that are constant or equal from reset on would otherwise be
# dropped or joined, and the sign-off register check could no longer pair
# them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks with integrated cells
# Synthesis ties the test enable of the gates that it infers to 0, and the
# scan step joins it to scan_en. An ICGx1 drives at most 10 registers, so
# larger sets get several gates.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 10
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep both tie cells of every metal revision bit
# Synthesis removes a cell that nothing reads, which is what the spare cell
# of each bit is. A later change on the metal layers alone moves the bit's
# wire to it, so it must stay, under its name.
set metal_cells [get_cells {u_csr.u_metal_revision.g_bit[*].u_low u_csr.u_metal_revision.g_bit[*].u_high}]
if {[llength $metal_cells] == 0 || [llength $metal_cells] % 2 != 0} {
  error "synthesis: found [llength $metal_cells] metal revision tie cells, expected a pair for each bit"
}
set_dont_touch $metal_cells
puts "synthesis: kept [llength $metal_cells] metal revision tie cells"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -effort medium -stages $out_dir/stages

# Write reports and netlist
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -group_path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $netlist
puts "synthesis: wrote $netlist"
