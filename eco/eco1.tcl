source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_START) $::env(SDC_FUNC)
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
set reports $out/reports
set scratch $out/scratch
file mkdir $reports $scratch

set fill_masters $::env(FILL_CELLS)

# QUERIES
# Names in the database escape the brackets of bus bits. A register is
# found by its source name with the suffix that synthesis appended.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

array set register_inst {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  set register_inst([lindex [split $plain \$] 0]) $inst
}

proc register {name} {
  global register_inst
  if {![info exists register_inst($name)]} {
    error "eco: no register $name"
  }
  return $register_inst($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORTS OF THE NEW LOGIC
# Inputs join the nets of the release 1.0 registers that the RTL reads. The
# read data outputs replace the D nets of ahb_hrdata, whose old nets become
# inputs of the new logic.
set reference_core [register "u_blocks.g_lane\[0\].count\[0\]"]
set reference_fab [register "u_regs.ahb_hrdata\[0\]"]
set port_net(rst_core_n) [pin_net $reference_core RESET_B]
set port_net(rst_fab_n) [pin_net $reference_fab RESET_B]
set port_net(write_pending) [pin_net [register u_regs.write_pending] Q]
set port_net(hreadyout) [pin_net [register u_regs.ahb_hreadyout] Q]
set port_net(hresp) [pin_net [register u_regs.ahb_hresp] Q]
for {set bit 0} {$bit < 10} {incr bit} {
  set port_net(address\[$bit\]) [pin_net [register "u_regs.address\[$bit\]"] Q]
}
set read_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
  set port_net(even_free_count\[$bit\]) [pin_net [register "u_blocks.g_lane\[0\].count\[$bit\]"] Q]
  set port_net(odd_free_count\[$bit\]) [pin_net [register "u_blocks.g_lane\[1\].count\[$bit\]"] Q]
  set even_flop [register "u_regs.ahb_hrdata\[$bit\]"]
  set odd_flop [register "u_regs.ahb_hrdata\[[expr {$bit + 16}]\]"]
  set port_net(even_read_old\[$bit\]) [pin_net $even_flop D]
  set port_net(odd_read_old\[$bit\]) [pin_net $odd_flop D]
  set port_sink(even_read_new\[$bit\]) [$even_flop findITerm D]
  set port_sink(odd_read_new\[$bit\]) [$odd_flop findITerm D]
}
foreach {port direction} $eco_ports {
  if {$port in {clk_core clk_fab}} {
    continue
  }
  if {$direction eq "input" && ![info exists port_net($port)]} {
    error "eco: input $port of the new logic is not mapped"
  }
  if {$direction eq "output" && ![info exists port_sink($port)]} {
    error "eco: output $port of the new logic is not mapped"
  }
}

# The global router follows every change to the nets from here on. Fill
# goes back in at the end, and only the rows that changed get new fill.
source $::env(ECO_DIR)/eco1_repair.tcl
remove_fillers
global_route -start_incremental

# NEW CELLS
# Flip-flops are created as their scan twins. Cell names of the new logic
# get a prefix, registers keep the names that synthesis gives them in the
# release 1.1 netlist.
set new_insts {}
set new_flops {}
set touched_nets {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} {
    set master [$db findMaster ${prefix}s$flop]
    set inst_name [escaped $name]
  } else {
    set master [$db findMaster $master_name]
    set inst_name $eco_prefix$name
  }
  if {$master eq "NULL"} {
    error "eco: no master for $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  set is_new($inst) 1
  set cell_flop($inst) [expr {[$master getName] ne $master_name}]
  if {$cell_flop($inst)} {
    lappend new_flops $inst
  }
  foreach {pin kind net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$kind eq "port" && $net_name in {clk_core clk_fab}} {
      set clock_domain($inst) $net_name
      continue
    }
    if {$kind eq "port" && $net_name in {rst_core_n rst_fab_n}} {
      set reset_pin($inst) [list $pin $net_name]
      continue
    }
    if {$kind eq "port" && [info exists port_sink($net_name)]} {
      set sink $port_sink($net_name)
      set net [odb::dbNet_create $block $eco_prefix[escaped $net_name]]
      $sink disconnect
      $sink connect $net
    } elseif {$kind eq "port"} {
      set net $port_net($net_name)
    } else {
      set local [expr {[string index $net_name 0] eq "_" ? "$eco_prefix$net_name" : [escaped $net_name]}]
      set net [$block findNet $local]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $local]
      }
    }
    $iterm connect $net
    lappend touched_nets $net
  }
}
puts "eco: [llength $new_insts] cells created, [llength $new_flops] of them scan flip-flops"

# TARGET PLACES
# Each new cell goes to the mean place of what it connects to. Pins of
# existing cells stay put, new cells follow their neighbours over a few
# passes. Clock, reset and scan pins are connected later.
foreach inst $new_insts {
  set neighbours($inst) {}
  set anchors($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists is_new($other_inst)]} {
        lappend neighbours($inst) $other_inst
      } else {
        lappend anchors($inst) [pin_xy $other]
      }
    }
  }
}
set centre_x 0
set centre_y 0
set anchored 0
foreach inst $new_insts {
  foreach xy $anchors($inst) {
    set centre_x [expr {$centre_x + [lindex $xy 0]}]
    set centre_y [expr {$centre_y + [lindex $xy 1]}]
    incr anchored
  }
}
set centre [list [expr {$centre_x / $anchored}] [expr {$centre_y / $anchored}]]
foreach inst $new_insts {
  set place($inst) $centre
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set points $anchors($inst)
    foreach other $neighbours($inst) {
      lappend points $place($other)
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach xy $points {
      set sum_x [expr {$sum_x + [lindex $xy 0]}]
      set sum_y [expr {$sum_y + [lindex $xy 1]}]
    }
    set place($inst) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# LEGALIZATION
# Detailed placement moves the new cells alone: every other cell is locked.
foreach inst $new_insts {
  lassign $place($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst_move 0
foreach inst $new_insts {
  lassign $place($inst) x y
  lassign [$inst getLocation] px py
  set worst_move [expr {max($worst_move, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco: new cells legalized, worst distance from target %.1f um" \
  [expr {$worst_move / double([$block getDbUnitsPerMicron])}]]

# RESETS
# Each new flip-flop takes its reset from the nearest existing flip-flop
# whose reset net is buffered from the same synchronizer, at most three new
# loads on a net.
proc net_root {net} {
  global root_of
  set start $net
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set root ""
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} {
      set root [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set root_of($start) $root
  return $root
}

set reset_candidates {}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)]} {
    continue
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend reset_candidates [list {*}[$inst getLocation] [$iterm getNet]]
    }
  }
}
array set reset_added {}
foreach inst $new_flops {
  lassign $reset_pin($inst) pin domain
  set root [net_root $port_net($domain)]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach candidate $reset_candidates {
    lassign $candidate cx cy net
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $net]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [lindex $candidate 1]
    set added [expr {[info exists reset_added($net)] ? $reset_added($net) : 0}]
    if {$added < 3 && [net_root $net] eq $root} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no reset net from $root for [$inst getName]"
  }
  [$inst findITerm $pin] connect $chosen
  incr reset_added($chosen)
  lappend touched_nets $chosen
  puts "eco: [$inst getName] $pin on [$chosen getName], buffered from $root"
}

# CLOCKS
# Each new flip-flop hangs on the nearest leaf of its clock that serves
# registers already, with at most two new sinks on a leaf. Leaf nets are
# named after the root of their tree, which the reference registers give.
set leaf_suffix(clk_core) [regsub {^clknet_leaf_[0-9]+_} [[pin_net $reference_core CLK] getName] {}]
set leaf_suffix(clk_fab) [regsub {^clknet_leaf_[0-9]+_} [[pin_net $reference_fab CLK] getName] {}]
foreach domain {clk_core clk_fab} {
  set leaves($domain) {}
}
foreach net [$block getNets] {
  foreach domain {clk_core clk_fab} {
    if {[regexp "^clknet_leaf_\[0-9\]+_$leaf_suffix($domain)\$" [$net getName]]} {
      set driver ""
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr sinks
        }
      }
      if {$driver ne "" && $sinks > 0} {
        lappend leaves($domain) [list $net [pin_xy $driver] $sinks]
      }
    }
  }
}
foreach domain {clk_core clk_fab} {
  if {[llength $leaves($domain)] == 0} {
    error "eco: no clock leaves found for $domain"
  }
  puts "eco: [llength $leaves($domain)] leaves of $domain"
}
array set leaf_added {}
set clock_nets {}
foreach inst $new_flops {
  set domain $clock_domain($inst)
  lassign [pin_xy [$inst findITerm CLK]] x y
  set best ""
  foreach leaf $leaves($domain) {
    lassign $leaf net xy sinks
    set added [expr {[info exists leaf_added($net)] ? $leaf_added($net) : 0}]
    if {$added >= 2 || $sinks + $added >= 24} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  incr leaf_added($best)
  if {$best ni $clock_nets} {
    lappend clock_nets $best
  }
  puts [format "eco: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
set touched_nets [concat $touched_nets $clock_nets]

# SCAN
# The new flip-flops join the chain at the existing flip-flop nearest to
# their centre, in a path that takes the nearest next flop each time. Scan
# enable comes from the nearest existing scan flip-flop.
set chain_lines {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file

set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flop_centre [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]

set best_line ""
set previous_line ""
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  set line [lindex $chain_lines $index]
  set next_line [lindex $chain_lines [expr {$index + 1}]]
  if {[string match "chain *" $line] || [string match "chain *" $next_line]} {
    continue
  }
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} {
    error "eco: chain member [string trim $line] not found"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $flop_centre 0]) + abs($y - [lindex $flop_centre 1])}]
  if {$best_line eq "" || $distance < $best_distance} {
    set best_line $index
    set best_distance $distance
  }
}
set before [$block findInst [string trim [lindex $chain_lines $best_line]]]
set after [$block findInst [string trim [lindex $chain_lines [expr {$best_line + 1}]]]]
set link_net [pin_net $before Q]
if {[[$after findITerm SCD] getNet] ne $link_net} {
  error "eco: [$after getName]/SCD is not fed by [$before getName]/Q"
}

set order {}
set remaining $new_flops
lassign [$before getLocation] x y
while {[llength $remaining] > 0} {
  set best ""
  foreach inst $remaining {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  lassign [$best getLocation] x y
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName]] && ![info exists is_new($inst)]} {
    lappend scan_flops $inst
  }
}
set previous_net $link_net
foreach inst $order {
  [$inst findITerm SCD] connect $previous_net
  lappend touched_nets $previous_net
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $scan_flops {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  set enable_net [pin_net $nearest SCE]
  [$inst findITerm SCE] connect $enable_net
  lappend touched_nets $enable_net
  set previous_net [pin_net $inst Q]
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $previous_net
lappend touched_nets $link_net $previous_net

# Chain list for the scan shift simulation.
set chain_start [lsearch -all $chain_lines "chain *"]
set new_lines {}
foreach inst $order {
  lappend new_lines "  [$inst getName]"
}
set chain_lines [linsert $chain_lines [expr {$best_line + 1}] {*}$new_lines]
set header_index -1
foreach index [lsearch -all $chain_lines "chain *"] {
  if {$index < $best_line} {
    set header_index $index
  }
}
lassign [lindex $chain_lines $header_index] word chain length
set new_length [expr {$length + [llength $order]}]
lset chain_lines $header_index "chain $chain $new_length"
set chain_out [open $out/scan_chains.txt w]
puts $chain_out [join $chain_lines "\n"]
close $chain_out
puts "eco: [llength $order] flip-flops stitched into chain $chain after [$before getName], which now holds $new_length"

# ROUTING
# Wires of every net whose pins changed are removed and routed again. The
# global router keeps the guides of all other nets.
route_changed $touched_nets

# REPAIR IN FUNCTION
repair_rounds $scratch $reports/eco1_func

write_db $out/eco1_func.odb
