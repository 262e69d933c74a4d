# Padding of cells with five or more signal pins

set check_name dfm_padding
source [file join [file dirname [info script]] check_common.tcl]

set padding_min_signal_pins 5
set padding_sites 1

set block [read_design]

# Sort the masters
# Every pin that is not a supply pin counts as a signal pin, clock pins
# included. Fill and decap cells (class CORE SPACER) are not occupants,
# because they only fill space that placement left free after routing. Tap
# cells and every other standard cell are, since the placer keeps the
# padding clear of fixed cells too.
set padded_masters {}
set occupant_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {![string match CORE* $type] && ![string match ENDCAP* $type]} continue
    if {$type ne "CORE_SPACER"} {
      dict set occupant_masters [$master getName] 1
    }
    if {$type ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_min_signal_pins} {
      dict set padded_masters [$master getName] $signal_pins
    }
  }
}

# Find the site width and the rows
set site_width {}
set row_height {}
set row_bottoms {}
foreach row [$block getRows] {
  set site [$row getSite]
  lappend site_width [$site getWidth]
  lappend row_height [$site getHeight]
  dict set row_bottoms [lindex [$row getOrigin] 1] 1
}
set site_width [lsort -unique -integer $site_width]
set row_height [lsort -unique -integer $row_height]
if {[llength $site_width] != 1 || [llength $row_height] != 1} {
  cannot_run "the rows use [llength $site_width] site widths and [llength $row_height] heights, where one of each is needed"
}
set padding [expr {$padding_sites * $site_width}]
note [format "%d rows, site %.3f um, padding %.3f um" [dict size $row_bottoms] [microns $site_width] [microns $padding]]

# Put every placed cell into the rows it covers
set rows {}
set unplaced 0
set padded_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $occupant_masters $master_name]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set padded [dict exists $padded_masters $master_name]
  incr padded_cells $padded
  for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $row_height} {
    if {![dict exists $row_bottoms $bottom]} {
      cannot_run "[$inst getName] lies off the rows at y [microns $bottom] um"
    }
    dict lappend rows $bottom [list [$box xMin] [$box xMax] $padded [$inst getName] $master_name]
  }
}
note "$padded_cells placed cells need padding, $unplaced cells unplaced"
if {$unplaced > 0} {
  cannot_run "$unplaced standard cells are not placed"
}

# Check the space beside every padded cell
set crowded {}
dict for {bottom members} $rows {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $members $index] left right padded name master_name
    if {!$padded} continue
    set sides {}
    if {$index > 0 && $left - [lindex $members [expr {$index - 1}] 1] < $padding} {
      lappend sides "west of [lindex $members [expr {$index - 1}] 3]"
    }
    if {$index + 1 < $count && [lindex $members [expr {$index + 1}] 0] - $right < $padding} {
      lappend sides "east of [lindex $members [expr {$index + 1}] 3]"
    }
    if {[llength $sides]} {
      dict lappend crowded $name "$master_name [join $sides {, }]"
    }
  }
}
set shown 0
dict for {name sides} $crowded {
  if {[incr shown] > 10} break
  note "no padding: $name [join [lsort -unique $sides] {; }]"
}

set violations [dict size $crowded]
figure dfm_padding_violations $violations
verdict [expr {$padded_cells > 0}] "$padded_cells cells with $padding_min_signal_pins or more signal pins are placed (some must be)"
verdict [expr {$violations == 0}] \
  "$violations cells lack [format %.3f [microns $padding]] um of free space on a side (must be 0)"
finish
