# LEF abstract of scid

source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final/scid.odb

# Block the used layers over the die
# Every routing layer that the block uses is blocked whole, apart from its
# pins, so the top routes over the block only on the free layers.
write_abstract_lef -bloat_occupied_layers $view_dir/scid.lef
puts "views: wrote scid.lef"
