# Timing models of the views case

# Read the case at SS with its parasitics and constraints
set case_dir [file dirname [info script]]
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $case_dir/views_case.def
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_spef $case_dir/views_case.spef
read_sdc $case_dir/views_case.sdc
set_propagated_clock [all_clocks]

# Write the model as the hand-off views do, with the derates loaded
write_timing_model -library_name scid_SS -cell_name scid $env(CASE_MODEL_DIR)/good/scid_SS.lib
puts "views_case: wrote good/scid_SS.lib with the derates"

# Write the model of a flow that removed the derates first
unset_timing_derate
write_timing_model -library_name scid_SS -cell_name scid $env(CASE_MODEL_DIR)/bad/scid_SS.lib
puts "views_case: wrote bad/scid_SS.lib without them"
