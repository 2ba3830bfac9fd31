set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [micron 40]
set link 0

# SCAN FLIP-FLOPS
# Flip-flops on the asynchronous clock (clk_ts in function) are kept together
# at the start of one chain, so a chain changes clock only where that group
# begins and ends.
lassign [split $::env(SCAN_GROUP_CLOCK_PIN) /] group_inst_name group_pin_name
set group_inst [$block findInst $group_inst_name]
if {$group_inst eq "NULL"} {
  error "scan: no instance $group_inst_name"
}
set group_net [[$group_inst findITerm $group_pin_name] getNet]

set flops {}
set group {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $group_net} {
      lappend group [list $x $y $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan: only $count scan flip-flops"
}

set group_x 0
foreach cell $group {
  set group_x [expr {$group_x + [lindex $cell 0]}]
}
if {[llength $group] > 0} {
  set group_x [expr {$group_x / [llength $group]}]
}

proc serpentine {cells band upward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  if {!$upward} {
    set order [lreverse $order]
  }
  set insts {}
  foreach item $order {
    lappend insts [lindex $item 2]
  }
  return $insts
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# STRIPES
# The flops are split into one vertical stripe per chain, with equal counts.
# Each chain climbs the west half of its stripe and comes back down the east
# half, so both ends lie near the scan pins on the south edge.
set chain_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
    [serpentine [lrange $stripe $middle end] $band 0]]
  set stripe_west [lindex $stripe 0 0]
  set stripe_east [lindex $stripe end 0]
  if {[llength $group] > 0 && (($group_x >= $stripe_west && $group_x <= $stripe_east)
      || ($chain == 0 && $group_x < $stripe_west) || ($chain == $chains - 1 && $group_x > $stripe_east))} {
    set order [concat [serpentine $group $band 1] $order]
    puts "scan: chain $chain starts with [llength $group] flip-flops on $::env(SCAN_GROUP_CLOCK_PIN)"
    set group {}
  }

  # A chain must not end on the first stage of a synchronizer, whose output
  # is metastable in function. Such a flop trades places with the nearest
  # earlier flop that is not one.
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }

  # SCAN IN
  set previous_net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [net_of $block [$inst findITerm Q] "scan_chain_${chain}_[incr link]"]
  }

  # SCAN OUT
  # The RTL ties the output low. The tie driver is removed and the port
  # moves to the last flop's output.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_term getNet]
  if {$tied_net ne "NULL"} {
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
  }
  $out_term connect $previous_net
  puts "scan: chain $chain holds [llength $order] flip-flops, ends at [[lindex $order end] getName]"
  lappend chain_lines "chain $chain [llength $order]"
  foreach inst $order {
    lappend chain_lines "  [$inst getName]"
  }
}

# CHAIN LIST
# Read by the scan shift simulation of the final netlist.
set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file
if {[llength $group] > 0} {
  error "scan: [llength $group] flip-flops on $::env(SCAN_GROUP_CLOCK_PIN) were left out"
}

# Tie cells that fed only the scan outputs are left with nothing to drive.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    puts "scan: removing unused tie cell [$inst getName]"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
