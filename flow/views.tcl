# Hand-off views of scid

source [file join [file dirname [info script]] setup.tcl]

# Read the final layout at one corner
# Each corner's views are written in a session of their own, because with
# several corners loaded the fast model takes the slow clock-to-output.
set corner $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final/scid.odb
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
puts "views: $corner corner"

# Extract the parasitics of the corner
# The kit has one set of extraction rules, so the three files agree.
extract_routes $view_dir/scid_$corner.spef

# Add the nets that hold no metal
# The extractor skips a net of one cell pin and no wire (the unused carry or
# sum of a full adder, a cell whose load was taken away), which leaves its
# driver unannotated wherever the file is read. Each gets an empty D_NET,
# which is exact, because the file counts no pin capacitance.
set spef [open $view_dir/scid_$corner.spef a]
set empty 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} continue
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set direction [dict get {OUTPUT O INPUT I INOUT B} [$iterm getIoType]]
  set net_name [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$net getName]] {\\&}]
  set inst_name [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$inst getName]] {\\&}]
  puts $spef "\n*D_NET $net_name 0\n*CONN\n*I $inst_name:[[$iterm getMTerm] getName] $direction *D [[$inst getMaster] getName]\n*END"
  incr empty
}
close $spef
puts "views: $empty nets without metal written as empty D_NETs"

# Read the constraints on the built trees
# The SDC of the model has no set_driving_cell line, since the model would
# count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: setup WNS %.1f ps, hold WNS %.1f ps with the derates" [worst_slack -max] [worst_slack -min]]

# Write the timing model with the derates loaded
# The writer takes the derates into the check arcs (setup, hold, pulse
# width, period) and leaves the clock-to-output and clock tree arcs as
# they are without them. A chip's cell derate moves only those delay arcs,
# so the checks must carry the block's own derates.
write_timing_model -library_name scid_$corner -cell_name scid $view_dir/scid_$corner.lib
puts "views: wrote scid_$corner.lib and scid_$corner.spef"
