# Common procedures of the layout checks

set check_failures 0

# Report progress
proc note {message} {
  puts "$::check_name: $message"
}

# Stop a check that cannot run
# A check that cannot read its input ends with exit code 2, so that no
# caller takes it for a measured pass.
proc cannot_run {message} {
  puts "FAIL: $::check_name cannot run: $message"
  exit 2
}

# Read one input file named by the environment
proc input_file {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    cannot_run "$variable is not set"
  }
  set path [string trim $::env($variable)]
  if {![file readable $path]} {
    cannot_run "$variable names $path, which cannot be read"
  }
  return $path
}

# Read a list of input files, from the first variable that is set
proc input_files {args} {
  foreach variable $args {
    if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
      set paths $::env($variable)
      foreach path $paths {
        if {![file readable $path]} {
          cannot_run "$variable names $path, which cannot be read"
        }
      }
      return $paths
    }
  }
  cannot_run "none of [join $args {, }] is set"
}

# Read the kit views and the design
# The LEF files come from CHECK_LEFS, or from the flow's FLOW_LEFS, with the
# technology LEF first.
proc read_design {} {
  foreach lef [input_files CHECK_LEFS FLOW_LEFS] {
    if {[catch {read_lef $lef} message]} {
      cannot_run "reading $lef: $message"
    }
  }
  set def [input_file CHECK_DEF]
  note "reading $def"
  if {[catch {read_def $def} message]} {
    cannot_run "reading $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    cannot_run "$def holds no design"
  }
  if {[llength [$block getInsts]] == 0} {
    cannot_run "$def has no components"
  }
  return $block
}

# Report a figure
proc figure {name value} {
  puts "FIGURE $name $value"
}

# Judge one target
proc verdict {passed message} {
  if {$passed} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::check_failures
  }
}

# End the check with its exit code
proc finish {} {
  if {$::check_failures > 0} {
    note "$::check_failures failed"
    exit 1
  }
  note "passed"
  exit 0
}

# Return the layer boxes of a via placed at x y
proc via_boxes {via x y layers} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set layer_name [$layer getName]
    if {[llength $layers] && $layer_name ni $layers} continue
    lappend boxes [list $layer_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
  }
  return $boxes
}

# Return the metal boxes of a net, from its routed wire and special wires
# Every box is {layer x0 y0 x1 y1 kind}, with kind segment or via, in block
# coordinates. A list of layers keeps only the boxes on those.
proc net_boxes {net {layers {}}} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          cannot_run "a via of net [$net getName] at [$shape getViaXY] has no definition"
        }
        lappend boxes {*}[via_boxes $via {*}[$shape getViaXY] $layers]
      } else {
        set layer_name [[$shape getTechLayer] getName]
        if {[llength $layers] && $layer_name ni $layers} continue
        lappend boxes [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes {*}[via_boxes $via {*}[$box getViaXY] $layers]
      } else {
        set layer_name [[$box getTechLayer] getName]
        if {[llength $layers] && $layer_name ni $layers} continue
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] segment]
      }
    }
  }
  return $boxes
}

# Say whether a net carries a supply
proc is_supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# Sort a clock pin by the cell it enters
proc clock_pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set pin_name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && $pin_name eq "A"} {
    return buffer
  }
  if {[regexp {^ICG} $master_name] && $pin_name eq "CLK"} {
    return gate
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name] && $pin_name eq "CLK"} {
    return register
  }
  return other
}

# Return the nets of the clock networks, each marked trunk or leaf
# A net whose loads are all buffers, inverters or clock gates is trunk, and
# a net that drives a register or macro clock pin is a leaf net. A clock pin
# on any other cell stops the check.
proc clock_network {block ports} {
  set network {}
  set unknown {}
  foreach port_name $ports {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      cannot_run "clock port $port_name is missing or unconnected"
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {[dict exists $network $net]} continue
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set kind [clock_pin_kind $iterm]
        switch $kind {
          register - macro {
            set leaf 1
          }
          buffer - gate {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
              }
            }
          }
          default {
            lappend unknown "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
          }
        }
      }
      dict set network $net [expr {$leaf ? "leaf" : "trunk"}]
    }
  }
  if {[llength $unknown]} {
    cannot_run "[llength $unknown] clock pins enter cells that are no buffer, gate, register or macro: [join [lrange $unknown 0 4] {, }]"
  }
  return $network
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDefUnits]}
}
