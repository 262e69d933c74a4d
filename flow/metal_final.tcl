# Final database of a metal-only change of scid

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/routed.odb
set block [ord::get_db_block]

# Name the open outputs
# A spare's output and the free tie of a revision bit drive no net in the
# base layers. Each gets an empty net of its own name, so that a timer
# reading the parasitics finds every driver annotated.
set named 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
    set name "[$inst getName]_[[$iterm getMTerm] getName]_open"
    set net [odb::dbNet_create $block $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
    incr named
  }
}
puts "final: $named open outputs named"
puts "FIGURE metal_open_outputs_named $named"

# Count the cells that are left off a supply
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "final: $loose supply pins are on no net"
}
puts "final: every supply pin is on VDD or VSS"

# Write the final database, DEF and netlist
# The fill of the base stays in place, and the netlist leaves it out with
# the taps.
file mkdir $build_dir/final
write_db $build_dir/final/scid.odb
write_def $build_dir/final/scid.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build_dir/final/scid.v
puts "flow: saved $build_dir/final/scid.odb, scid.def and scid.v"

# Time the final layout as the sign-off does
read_corner_views
source $platform_dir/setRC.tcl
extract_routes $build_dir/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage_timing final
