# Spare-cell islands of scid

# The placement sources this after global placement and the first repair,
# when the logic and the port buffers have their place. Islands are set
# where they reach every cell of the function, and the detailed placement
# that follows legalizes them with the logic.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Write the function's cells and the macro boxes for the site search
# A macro's box is grown by its halo, where no island may stand.
set cells_file $build_dir/spare_cells.txt
set blocked_file $build_dir/spare_blocked.txt
set cells [open $cells_file w]
set blocked [open $blocked_file w]
set grow [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $blocked [format "%.3f %.3f %.3f %.3f" \
      [ord::dbu_to_microns [expr {[$box xMin] - $grow}]] [ord::dbu_to_microns [expr {[$box yMin] - $grow}]] \
      [ord::dbu_to_microns [expr {[$box xMax] + $grow}]] [ord::dbu_to_microns [expr {[$box yMax] + $grow}]]]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  puts $cells [format "%.3f %.3f" \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $cells
close $blocked

# Find the island sites
set sites [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] \
  --cells $cells_file --blocked $blocked_file --reach $spare_reach --pitch $spare_site_pitch \
  --core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]] 2> $report_dir/spare_sites.log]
puts "spares: [llength [split [string trim $sites] \n]] islands reach every cell within $spare_reach um"

# Create an instance at a site
proc add_spare {name master_name x y} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build every island
# Each island ties the inputs of its spares to its own tie cells, a few
# inputs to each. The outputs stay open. A spare flip-flop takes the
# ungated core_clk and scan_en, its data input is tied low, and the
# stitching puts it into a chain like any other scan flop.
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set island 0
set spares 0
set ties 0
foreach {x y} [string trim $sites] {
  set prefix [format "spare_i%02d" $island]
  set inputs {}
  set kept {}
  set tie_count 0
  dict for {kind entry} $spare_mix {
    lassign $entry master_name count
    for {set index 0} {$index < $count} {incr index} {
      set inst [add_spare ${prefix}_${kind}_$index $master_name $x $y]
      incr spares
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$iterm isOutputSignal]} continue
        set pin [$mterm getName]
        if {$pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$pin ni {SI CLK}} {
          lappend inputs $iterm
        }
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        set output [odb::dbNet_create $block ${prefix}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        odb::dbStringProperty_create $inst scan_clock core_clk
      } else {
        lappend kept $inst
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [add_spare ${prefix}_tie_$tie_count $spare_tie_cell $x $y]
    set net [odb::dbNet_create $block ${prefix}_tie_${tie_count}_low]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend kept $tie
    $net setDoNotTouch 1
    incr tie_count
    incr ties
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr island
}
puts "spares: $spares spare cells and $ties tie cells in $island islands"

# Set the two tie cells of every revision bit side by side
# A metal-only change then moves the bit's wire to the cell next to it. Both
# cells and the bit's wire are kept from every later stage.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_metal_revision.*)u_high$} [$inst getName] -> path]} continue
  set partner [$block findInst ${path}u_low]
  if {$partner eq "NULL"} {
    error "spares: [$inst getName] has no low tie cell beside it"
  }
  set box [$partner getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  foreach cell [list $inst $partner] {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr pairs
}
if {$pairs == 0} {
  error "spares: no tie cells of the metal revision found"
}
puts "spares: $pairs metal revision bits with both tie cells side by side"
