# Constraints view of scid

source [file join [file dirname [info script]] setup.tcl]

# Read the final layout at the slow corner
set mode $env(VIEW_MODE)
set view_dir $build_dir/views
read_db $build_dir/final/scid.odb
read_timing_views
source $platform_dir/setRC.tcl
read_spef $view_dir/scid_SS.spef

# Write the constraints on the built trees
# The written file holds the port budgets resolved against the mean clock
# arrival of this layout, so it needs no helper script.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $view_dir/scid_$mode.sdc
puts "views: wrote scid_$mode.sdc"
