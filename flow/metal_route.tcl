# Metal-only change of scid below M5

source [file join [file dirname [info script]] setup.tcl]

set metal_bottom_layer [lindex [split $signal_layers -] 0]
set metal_top_layer M4
set scratch_dir $build_dir/metal
file mkdir $scratch_dir
set splice_script [file join [file dirname [info script]] .. scripts metal_splice.py]

# Stop the stage on a failure
proc metal_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Splice or compare DEF files, true when that passed
proc metal_splice {args} {
  set failed [catch {exec python3 $::splice_script {*}$args 2>@1} output]
  puts $output
  return [expr {!$failed}]
}

# Check the inputs
foreach variable {METAL_BASE_DB METAL_BASE_DEF METAL_EDITS} {
  if {![info exists env($variable)] || ![file isfile $env($variable)]} {
    metal_fail "$variable must name an existing file"
  }
}

# Note the marks and properties of the base database
# DEF carries neither, and the stage's database is read from DEF.
read_db $env(METAL_BASE_DB)
set block [ord::get_db_block]
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
proc object_properties {object} {
  set properties {}
  foreach property [odb::dbProperty_getProperties $object] {
    lappend properties [list [$property getName] [$property getType] [$property getValue]]
  }
  return $properties
}
set properties [dict create Block [object_properties $block] Inst {} Net {}]
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    set found [object_properties $object]
    if {[llength $found]} {
      dict set properties $kind [$object getName] $found
    }
  }
}
puts "metal_route: [llength $kept_insts] cells and [llength $kept_nets] nets do-not-touch in the base"

# Check that the base DEF is the database's own
# The wiring comes from the DEF and the marks from the database.
write_def $scratch_dir/base_database.def
odb::dbChip_destroy [[ord::get_db] getChip]
if {![metal_splice compare --base $env(METAL_BASE_DEF) --design $scratch_dir/base_database.def --nets /dev/null]} {
  metal_fail "$env(METAL_BASE_DEF) is not the DEF of $env(METAL_BASE_DB)"
}

# Read the base from its DEF
# The scratch session starts from the DEF, because the held nets are later
# compared with it line by line.
read_def $env(METAL_BASE_DEF)
set block [ord::get_db_block]
set base_faults [check_wiring]

# Count the violations of a whole layout
proc layout_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set base_violations [layout_violations $report_dir/metal_base_drc.rpt]
puts "metal_route: base read, $base_faults wiring faults and $base_violations rule violations in it"

# Look up an instance or net of an edit
proc metal_find {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [[ord::get_db_block] find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  metal_fail "edit names [dict get {Inst instance Net net} $kind] $name, which the base does not have"
}

# Return the pins of a net, sorted
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "PIN/[$bterm getName]"
  }
  return [lsort $terms]
}

# Apply the edits
# Each touched net keeps the pins that it had before its first edit, so
# that only nets whose pins really changed are routed again.
set start_terms [dict create]
proc note_net {net} {
  if {![dict exists $::start_terms [$net getName]]} {
    dict set ::start_terms [$net getName] [net_terms $net]
  }
}
proc metal_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    metal_fail "metal_net $name: the net exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set ::start_terms [$net getName] {}
}
proc metal_connect {instance pin net_name} {
  set iterm [[metal_find Inst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    metal_fail "metal_connect $instance $pin $net_name: $instance has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    metal_fail "metal_connect $instance $pin $net_name: $pin is a supply pin"
  }
  set net [metal_find Net $net_name]
  if {[$net getSigType] in {POWER GROUND}} {
    metal_fail "metal_connect $instance $pin $net_name: $net_name is a supply net"
  }
  if {[$iterm getNet] ne "NULL"} {
    note_net [$iterm getNet]
    $iterm disconnect
  }
  note_net $net
  $iterm connect $net
}

# Source the edits with these two commands alone
set edits [interp create -safe]
interp alias $edits metal_net {} metal_net
interp alias $edits metal_connect {} metal_connect
if {[catch {$edits invokehidden source $env(METAL_EDITS)} message]} {
  metal_fail "edits in $env(METAL_EDITS) stopped: $message"
}
interp delete $edits

# Find the nets whose pins changed
set changed {}
dict for {name terms} $start_terms {
  if {[net_terms [$block findNet $name]] ne $terms} {
    lappend changed $name
  }
}
if {[llength $changed] == 0} {
  metal_fail "the edits change the pins of no net"
}
puts "metal_route: [llength $changed] nets with changed pins"

# Return the top routing level of a wire shape, a via by its upper layer
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}

# Stop where a changed net has base wire that must stay
# Removing wire on M5 and above, or on V4 and above, would change a held
# mask.
set held_level [[[ord::get_db_tech] findLayer $metal_top_layer] getRoutingLevel]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set high 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[shape_level $shape] > $held_level} {
      incr high
    }
  }
  if {$high > 0} {
    metal_fail "changed net $name has $high base shapes above $metal_top_layer, which a change below M5 cannot remove"
  }
}

# Take the wires off the changed nets
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold every other net as special wiring
# The router moves the regular wires of other nets to make way, fixed or
# do-not-touch ones too, and leaves special wiring alone. Each shape is
# copied as the exact box that the wire draws.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring"

# Route the changed nets below M5
# Antennas are cured by metal alone, because no cell may be added.
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer -no_timing \
  -bridge_antennas -output_drc $report_dir/metal_route_drc.rpt -verbose 1
set channel [open $report_dir/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set report [open $report_dir/metal_route_nets.txt w]
puts $report [join $changed \n]
close $report
write_def $scratch_dir/scratch.def

# Splice the routed nets into the base DEF
if {![metal_splice splice --base $env(METAL_BASE_DEF) --scratch $scratch_dir/scratch.def \
       --nets $report_dir/metal_route_nets.txt --out $scratch_dir/patched.def]} {
  metal_fail "the routed nets could not be spliced into the base DEF"
}

# Read the patched DEF into a fresh database
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $scratch_dir/patched.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Restore the marks and properties of the base
foreach name $kept_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
proc restore_properties {object properties} {
  foreach property $properties {
    lassign $property name type value
    odb::db[lindex {String Bool Int Double} $type]Property_create $object $name $value
  }
}
restore_properties $block [dict get $properties Block]
foreach kind {Inst Net} {
  dict for {name found} [dict get $properties $kind] {
    restore_properties [$block find$kind $name] $found
  }
}
puts "metal_route: do-not-touch marks and properties of the base restored"

# Check the changed nets and count their wire by layer
set failures {}
set wire_um [dict create]
set vias [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $held_level} {
    dict set wire_um [$layer getName] 0.0
  } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= 1
            && [[$layer getLowerLayer] getRoutingLevel] < $held_level} {
    dict set vias [$layer getName] 0
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$terms > 1} {
      lappend failures "changed net $name with $terms pins is not routed"
    }
    continue
  }
  set high 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[shape_level $shape] > $held_level} {
      incr high
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $wire_um $layer]} {
        dict set wire_um $layer 0.0
      }
      set length [expr {abs([$shape getDX] - [$shape getDY]) / double([$block getDbUnitsPerMicron])}]
      dict set wire_um $layer [expr {[dict get $wire_um $layer] + $length}]
    }
  }
  if {$high > 0} {
    lappend failures "changed net $name has $high shapes above $metal_top_layer"
  }
}
set faults [check_wiring -verbose]
if {$faults > $base_faults} {
  lappend failures "the change leaves [expr {$faults - $base_faults}] more wiring faults (opens, dead ends, rings) than the base"
}
if {$violations > 0} {
  lappend failures "the changed nets have $violations detailed-route violations ($report_dir/metal_route_drc.rpt)"
}
set layout_count [layout_violations $report_dir/metal_layout_drc.rpt]
if {$layout_count > $base_violations} {
  lappend failures "the patched layout has $layout_count rule violations against $base_violations in the base ($report_dir/metal_layout_drc.rpt)"
}
puts "FIGURE metal_nets_rerouted [llength $changed]"
puts "FIGURE metal_drc_violations $violations"
puts "FIGURE metal_layout_drc_violations $layout_count"
dict for {layer length} $wire_um {
  puts [format "FIGURE metal_wire_um_%s %.3f" $layer $length]
}
dict for {layer count} $vias {
  puts "FIGURE metal_vias_$layer $count"
}
save_stage routed

# Hold every other net to the base DEF
if {![metal_splice compare --base $env(METAL_BASE_DEF) --design $build_dir/routed.def \
       --nets $report_dir/metal_route_nets.txt --figure metal_held_nets_differing]} {
  lappend failures "the saved DEF differs from the base outside the changed nets"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "metal_route: [llength $changed] nets routed below M5, every other net as in the base"
