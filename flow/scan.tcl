# Scan flip-flop swap of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# ASAP7's scan flip-flop SDFH has the pins of DFFHQN (CLK, D, QN) plus SE
# and SI. Each new cell takes the old name, so register names still match
# the RTL. SI loops back to the cell's own QN until the chains are stitched,
# and a register that nothing reads gets a QN net for that.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: $master_name of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: swapped $swapped flip-flops"

# Stop on any register left without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) is a register without scan"
  }
}

# Give every clock gate scan_en as test enable
# Synthesis ties the test enable of the gates that it infers to 0, which
# would stop their registers from shifting.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {$net ne "NULL"} {
    lappend ties $net
  }
  incr gates
}
puts "scan: connected the test enable of $gates clock gates"

# Remove tie cells that drive nothing now
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: removed $removed unused tie cells"

# Sort the flip-flops into the clock domains of the chains
# Chain 15 takes the axi_clk flip-flops and chains 0 to 14 the core_clk
# ones. Each flip-flop keeps its clock port as a property, so the stitching
# after placement needs no second trace through the clock gates.
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
      set port [clock_port [$clock_input getNet]]
    }
  }
  set clock_of($net) $port
  return $port
}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $clock_pins} {
    error "scan: [$inst getName] is clocked from '$port', not from a clock port"
  }
  odb::dbStringProperty_create $inst scan_clock $port
  dict incr domains $port
}
set core_count [dict get $domains core_clk]
puts [format "scan: %d core_clk flip-flops for chains 0 to 14 (about %d each), %d axi_clk flip-flops for chain 15" \
  $core_count [expr {($core_count + 14) / 15}] [dict get $domains axi_clk]]

save_stage scan
