set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
# Results go to a side file that takes its name only at the end, so that a
# session that stops on an error leaves no results behind.
set results [open $::env(CLOCK_RESULTS).part w]

proc fail_read {what message} {
  puts stderr "clock_report: $what: $message"
  exit 2
}

# A pin that the clock doesn't reach reads as empty or as a huge number, and
# either must stop the report rather than pass as a small figure.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e3} {
    fail_read "arrival" "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# LIMITS
if {[catch {source $::env(CLOCK_LIMITS)} message]} {
  fail_read "limits" $message
}
foreach key {skew insertion,clk_core insertion,clk_fab insertion,clk_smp crossing record_gate_load} {
  if {![info exists limit($key)] || ![string is double -strict $limit($key)]} {
    fail_read "limits" "no number for $key in $::env(CLOCK_LIMITS)"
  }
}

# The region names become fields of the results, so they take no blanks or
# colons.
if {[catch {source $::env(CLOCK_LEVELS)} message]} {
  fail_read "levels" $message
}
if {![array exists levels] || [array size levels] == 0} {
  fail_read "levels" "no region in $::env(CLOCK_LEVELS)"
}
foreach region [array names levels] {
  if {![regexp {^[A-Za-z0-9_]+$} $region]} {
    fail_read "levels" "region name '$region' in $::env(CLOCK_LEVELS)"
  }
  if {![string is integer -strict $levels($region)] || $levels($region) < 1} {
    fail_read "levels" "no level count for $region in $::env(CLOCK_LEVELS)"
  }
}

# DESIGN
if {[catch {
  read_liberty $::env(CLOCK_LIBERTY)
  read_liberty $::env(CLOCK_MACRO_LIBERTY)
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
} message]} {
  fail_read "design" $message
}

# The block's instances carry the prefix under which the clk_fab gate
# stands, u_agg. in salida_agg64 and none in salida_agg.
set fab_gates [get_cells -quiet *u_clocks.u_gate_fab.u_cell]
if {[llength $fab_gates] != 1} {
  fail_read "design" "[llength $fab_gates] clk_fab gates u_clocks.u_gate_fab.u_cell, not one"
}
set prefix [string range [get_full_name $fab_gates] 0 end-[string length u_clocks.u_gate_fab.u_cell]]

proc finish {} {
  global results failures
  close $results
  file rename -force $::env(CLOCK_RESULTS).part $::env(CLOCK_RESULTS)
  exit [expr {$failures > 0 ? 1 : 0}]
}
set failures 0

proc tally {figure clock value limit_value} {
  global results mode corner failures
  if {$limit_value eq "-"} {
    set status info
  } elseif {$value ne "-" && $value == $limit_value} {
    set status pass
  } else {
    set status FAIL
    incr failures
  }
  puts $results "$mode $corner $figure $clock $value $limit_value $status"
  puts [format "%-6s %-5s %-16s %-30s %10s  limit %5s  %s" $mode $corner $figure $clock $value \
    $limit_value $status]
}

# LEVELS AND CLOCK CELLS
# The walk follows clk_core through buffers, inverters, clock gates (entered
# at CLK) and the scan clock mux (entered at A1) to every register and macro
# clock pin. This is the path of every sink in shift, where the gates are open
# and the mux selects clk_core. The walk depends on the netlist alone, so its
# figures are tallied once a corner, in func; in shift it only gives each sink
# its region. A run with CLOCK_LEVELS_ONLY=1 reads neither parasitics nor
# constraints and stops after the walk.
set levels_only [expr {[info exists ::env(CLOCK_LEVELS_ONLY)] && $::env(CLOCK_LEVELS_ONLY) eq "1"}]
set walk_figures [expr {$mode eq "func" || $levels_only}]
set sink_driver [dict create]
set driver_region [dict create]
set scan_mux ${prefix}u_clocks.u_mux_ts.u_cell
set root_port [get_ports -quiet clk_core]
set root_net [get_nets -quiet clk_core]
if {$root_port eq "" || $root_net eq ""} {
  fail_read "levels" "no clk_core port and net"
}
set tree_cells [dict create]
set master_count [dict create]
set master_kind [dict create]
set master_area [dict create]
set walked [dict create]
set driver_depths [dict create]
set pending [list [list $root_net 0 ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net depth driver
  set pending [lrange $pending 0 end-1]
  if {$net ne $root_net && [get_ports -quiet -of_objects $net] ne ""} {
    fail_read "levels" "the clock tree net [get_full_name $net] reaches a port"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set input [get_property $pin lib_pin_name]
    set liberty [get_property $cell liberty_cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[string match "*dlclkp*" $master]} {
      set kind gate
      set entry CLK
    } elseif {[get_property $pin is_register_clock]} {
      dict set walked [get_full_name $pin] 1
      dict set sink_driver $pin $driver
      dict incr driver_depths [list $driver $depth]
      if {$driver eq "" && ![info exists first_without_driver]} {
        set first_without_driver [get_full_name $pin]
      }
      continue
    } elseif {$name eq $scan_mux} {
      set kind mux
      set entry A1
    } elseif {$liberty ne "" && [get_property $liberty is_buffer]} {
      set kind buffer
      set entry $input
    } elseif {$liberty ne "" && [get_property $liberty is_inverter]} {
      set kind inverter
      set entry $input
    } elseif {$liberty ne "" && $outputs eq ""} {
      # Antenna diodes on clock nets drive nothing.
      continue
    } else {
      fail_read "levels" "the clock tree reaches $name ($master) at $input"
    }
    if {$input ne $entry} {
      fail_read "levels" "the clock tree reaches $name ($master) at $input, not $entry"
    }
    if {[dict exists $tree_cells $name]} {
      fail_read "levels" "the clock tree comes back to $name, a loop"
    }
    dict set tree_cells $name $kind
    dict incr master_count $master
    dict set master_kind $master $kind
    dict set master_area $master [get_property $liberty area]
    set below $driver
    if {[string match "clock_region_*" $name]} {
      set below $name
    }
    foreach output $outputs {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending [list $next [expr {$depth + 1}] $below]
      }
    }
  }
}

set missed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]] &&
      ![dict exists $walked [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  fail_read "levels" "the walk from clk_core misses [llength $missed] register clock pins, first [lindex $missed 0]"
}
puts "$mode $corner: clk_core reaches [dict size $walked] clock pins through [dict size $tree_cells] tree cells"

# A driver named clock_region_REGION or clock_region_REGION_<digits> starts
# REGION. The nearest driver above a sink gives its region.
set region_depths [dict create]
set no_driver 0
set no_driver_depths {}
set no_region [dict create]
dict for {key sinks} $driver_depths {
  lassign $key driver depth
  if {$driver eq ""} {
    incr no_driver $sinks
    lappend no_driver_depths "$depth ($sinks sinks)"
    continue
  }
  set suffix [string range $driver [string length clock_region_] end]
  set region ""
  foreach name [array names levels] {
    if {$suffix eq $name} {
      set region $name
      break
    }
    if {[regexp "^[set name]_\\d+\$" $suffix]} {
      set region $name
    }
  }
  if {$region eq ""} {
    dict incr no_region $driver $sinks
    continue
  }
  dict set driver_region $driver $region
  dict set region_depths $region $depth \
    [expr {$sinks + ([dict exists $region_depths $region $depth] ? [dict get $region_depths $region $depth] : 0)}]
}

if {$walk_figures} {
  # A region shows its count only where every sink has the same one. The
  # sinks at each count are listed below it.
  foreach region [lsort [array names levels]] {
    if {![dict exists $region_depths $region]} {
      puts "levels: region $region has no sinks, table $levels($region)"
      tally levels $region - $levels($region)
      continue
    }
    set depths [lsort -integer [dict keys [dict get $region_depths $region]]]
    set seen {}
    set total 0
    foreach depth $depths {
      set sinks [dict get $region_depths $region $depth]
      lappend seen "$depth ($sinks sinks)"
      incr total $sinks
    }
    puts "levels: region $region, $total sinks at [join $seen {, }], table $levels($region)"
    tally levels $region [expr {[llength $depths] == 1 ? $depths : "-"}] $levels($region)
    foreach depth $depths {
      tally level-sinks $region:$depth [dict get $region_depths $region $depth] -
    }
  }
  if {$no_driver > 0} {
    puts "levels: $no_driver sinks have no region driver on their path, at\
      [join [lsort -dictionary $no_driver_depths] {, }], first $first_without_driver"
  }
  tally no-region-driver clk_core $no_driver 0
  dict for {driver sinks} $no_region {
    puts "levels: $driver drives $sinks sinks and matches no region of the table"
    tally unknown-region $driver $sinks 0
  }

  set area_total 0.0
  set kind_cells [dict create]
  set kind_area [dict create]
  puts "clock tree cells by master:"
  foreach master [lsort [dict keys $master_count]] {
    set count [dict get $master_count $master]
    set kind [dict get $master_kind $master]
    set area [expr {$count * [dict get $master_area $master]}]
    set area_total [expr {$area_total + $area}]
    dict incr kind_cells $kind $count
    dict set kind_area $kind [expr {$area + ([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0)}]
    puts [format "  %-36s %-8s %6d %10.3f um2" $master $kind $count $area]
  }
  tally clock-cells clk_core [dict size $tree_cells] -
  tally clock-area clk_core [format %.3f $area_total] -
  foreach kind {buffer inverter gate mux} {
    if {[dict exists $kind_cells $kind]} {
      tally clock-cells clk_core:$kind [dict get $kind_cells $kind] -
      tally clock-area clk_core:$kind [format %.3f [dict get $kind_area $kind]] -
    }
  }

  if {[info exists ::env(CLOCK_CELL_LIST)] && $::env(CLOCK_CELL_LIST) ne ""} {
    set list_file [open $::env(CLOCK_CELL_LIST).part w]
    foreach name [lsort [dict keys $tree_cells]] {
      puts $list_file $name
    }
    close $list_file
    file rename -force $::env(CLOCK_CELL_LIST).part $::env(CLOCK_CELL_LIST)
  }
}
if {$levels_only} {
  finish
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read ahead of the constraints, as sign-off does, so that
# the port budgets of the constraints are set against the routed tree.
if {[catch {
  read_spef $::env(CLOCK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
} message]} {
  fail_read "design" $message
}

# RECORD GATE LOAD
# Each record gate and each of its copies is measured on its GCLK net, pins
# and extracted wire together, as the timer loads the net at this corner. A
# record without a gate, or a net without pins or extracted wire, stops the
# report rather than pass as a light load.
if {[info exists ::env(CLOCK_GATE_TABLE)] && $::env(CLOCK_GATE_TABLE) ne ""} {
  set record_pattern "^([string map {. \\.} $prefix]u_lane_(?:even|odd)\\.u_state\\.g_record\\\[\\d+\\\])\\."
  set gate_pattern "[string range $record_pattern 0 end-2]\\.u_gate\\.u_cell(_copy_\\d+)?\$"
  set records [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[regexp $record_pattern [get_full_name $pin] -> record]} {
      dict set records $record 0
    }
  }
  if {[dict size $records] == 0} {
    fail_read "record gates" "no record register in the netlist"
  }

  set gates {}
  set copies 0
  foreach cell [get_cells -quiet * -filter "ref_name =~ *dlclkp*"] {
    set name [get_full_name $cell]
    if {![regexp $gate_pattern $name -> record copy]} {
      continue
    }
    if {![dict exists $records $record]} {
      fail_read "record gates" "$name belongs to no record with registers"
    }
    dict incr records $record
    if {$copy ne ""} {
      incr copies
    }
    lappend gates $cell
  }
  dict for {record count} $records {
    if {$count == 0} {
      fail_read "record gates" "record $record has no gate cell"
    }
  }

  set scene [sta::cmd_scene]
  set rows {}
  foreach cell $gates {
    set name [get_full_name $cell]
    set net ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "GCLK"} {
        set net [get_nets -quiet -of_objects $pin]
      }
    }
    if {$net eq ""} {
      fail_read "record gates" "$name has no net on GCLK"
    }
    set leaves 0
    set others 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[string match "clock_leaf_*" [get_full_name [get_cells -of_objects $pin]]]} {
        incr leaves
      } else {
        incr others
      }
    }
    if {[catch {
      set load [expr {[$net capacitance $scene max] * 1e12}]
      set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    } message]} {
      fail_read "record gates" "no load on [get_full_name $net] of $name: $message"
    }
    if {$leaves + $others == 0 || !($wire > 0.0) || !($load > $wire) || $load > 1e3} {
      fail_read "record gates" "no measurable load on [get_full_name $net] of $name\
        ($leaves leaves, $others other loads, wire $wire pF)"
    }
    lappend rows [list $name $leaves $others $load]
  }

  set table [open $::env(CLOCK_GATE_TABLE).part w]
  puts $table [format "%-52s %6s %6s %9s" gate leaves others "load (pF)"]
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $table [format "%-52s %6d %6d %9.4f" {*}$row]
  }
  close $table
  file rename -force $::env(CLOCK_GATE_TABLE).part $::env(CLOCK_GATE_TABLE)
  puts "record gates: [llength $gates] gates of [dict size $records] records, $copies copies,\
    table in $::env(CLOCK_GATE_TABLE)"

  # Every gate over the limit is listed. Where none is, the heaviest stands
  # for them all.
  set heaviest [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set over 0
  foreach row $rows {
    lassign $row name leaves others load
    if {$load > $limit(record_gate_load) || $row eq $heaviest} {
      set status [expr {$load > $limit(record_gate_load) ? "FAIL" : "pass"}]
      if {$status eq "FAIL"} {
        incr failures
        incr over
      }
      puts $results [format "%s %s record-gate-load %s %.4f %.4f %s" $mode $corner $name $load \
        $limit(record_gate_load) $status]
      puts [format "%-6s %-5s %-16s %-52s %7.4f pF  limit %6.4f  %s" $mode $corner record-gate-load \
        $name $load $limit(record_gate_load) $status]
    }
  }
  puts "record gates: $over over the $limit(record_gate_load) pF limit"
  tally record-gates clk_core [llength $gates] -
  tally record-gate-copies clk_core $copies -
}

# SINKS
# Every register and macro clock pin counts, by the clocks that reach it in
# this mode. Clock gate cells are part of the tree, not sinks. A register that
# no clock reaches stops the report, since its latency would be left out.
set sinks [dict create]
set clock_pin [dict create]
set unclocked {}
set sink_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match "*dlclkp*" [get_property $cell ref_name]]} {
    continue
  }
  incr sink_pins
  dict lappend clock_pin [get_full_name $cell] $pin
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] $pin
  }
}
if {[llength $unclocked] > 0} {
  fail_read "sinks" "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}
foreach clock [all_clocks] {
  if {![dict exists $sinks [get_name $clock]]} {
    fail_read "sinks" "clock [get_name $clock] reaches no register"
  }
}
puts "$mode $corner: $sink_pins clock pins of [dict size $clock_pin] registers and macros"

# In shift every gate is open and the clk_ts registers take clk_core through
# the scan clock mux, so clk_core must reach every register, and its skew is
# taken across all of them.
if {$mode eq "shift"} {
  set reached [expr {[dict exists $sinks clk_core] ? [llength [dict get $sinks clk_core]] : 0}]
  if {$reached != $sink_pins} {
    fail_read "sinks" "in shift clk_core reaches $reached of $sink_pins register clock pins"
  }
}

proc check {figure clock value limit_value} {
  global results mode corner failures
  if {$limit_value eq "-"} {
    set status info
    set shown_limit -
  } else {
    set status [expr {$value <= $limit_value ? "pass" : "FAIL"}]
    set shown_limit [format %.3f $limit_value]
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  puts $results [format "%s %s %s %s %.3f %s %s" $mode $corner $figure $clock $value $shown_limit $status]
  puts [format "%-6s %-5s %-10s %-24s %7.3f ns  limit %5s  %s" $mode $corner $figure $clock $value \
    $shown_limit $status]
}

proc spread {pins} {
  set earliest ""
  set latest ""
  set total 0.0
  foreach pin $pins {
    set time [arrival $pin]
    set total [expr {$total + $time}]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set earliest_pin $pin
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  return [list $earliest $earliest_pin $latest $latest_pin [expr {$total / [llength $pins]}]]
}

# The leaf buffer that drives a sink, and its cell.
proc leaf_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$net eq "" || $driver eq ""} {
    fail_read "sinks" "no driver of the clock pin [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $driver]
  return [list [get_full_name $cell] [get_property $cell ref_name]]
}

# SKEW AND INSERTION
# The earliest and latest sink of each clock go to the log with their leaf
# and its cell, as lines that begin with "sink".
set synchronous {clk_core clk_fab clk_smp}
foreach clock [lsort [dict keys $sinks]] {
  lassign [spread [dict get $sinks $clock]] earliest earliest_pin latest latest_pin
  puts [format "%s: %d sinks, earliest %.3f at %s, latest %.3f at %s" $clock \
    [llength [dict get $sinks $clock]] $earliest [get_full_name $earliest_pin] \
    $latest [get_full_name $latest_pin]]
  foreach end {earliest latest} time [list $earliest $latest] pin [list $earliest_pin $latest_pin] {
    lassign [leaf_of $pin] leaf leaf_cell
    puts [format "sink %s %s %s %.3f %s %s %s" $mode $corner $clock $time $end [get_full_name $pin] \
      "$leaf $leaf_cell"]
  }
  check skew $clock [expr {$latest - $earliest}] $limit(skew)
  if {$clock in $synchronous} {
    check insertion $clock $latest $limit(insertion,$clock)
  } else {
    check insertion $clock $latest -
  }
  check earliest $clock $earliest -
}

# REGIONS
# The earliest and latest sink of every region of the level table, by the
# clock that reaches it in this mode, go to the log with their leaf and its
# cell, as lines that begin with "region".
set region_pins [dict create]
dict for {pin driver} $sink_driver {
  if {[dict exists $driver_region $driver]} {
    dict lappend region_pins [dict get $driver_region $driver] $pin
  }
}
foreach region [lsort [dict keys $region_pins]] {
  lassign [spread [dict get $region_pins $region]] earliest earliest_pin latest latest_pin
  foreach end {earliest latest} time [list $earliest $latest] pin [list $earliest_pin $latest_pin] {
    lassign [leaf_of $pin] leaf leaf_cell
    puts [format "region %s %s %s %.3f %s %s %s" $mode $corner $region $time $end [get_full_name $pin] \
      "$leaf $leaf_cell"]
  }
  check region-earliest $region $earliest -
  check region-latest $region $latest -
}

# PORT REGISTERS
# The registers on the paths from and to each interface's ports, with the
# clock that they take in this mode.
set interfaces {
  ingest {ing_sample* ing_group* ing_valid*} {}
  axi {axis_tready} {axis_tdata* axis_tvalid axis_tlast}
  ahb {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hrdata* ahb_hreadyout ahb_hresp}
}
foreach {interface inputs outputs} $interfaces {
  set registers [dict create]
  set points [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
  if {$outputs ne ""} {
    lappend points {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat]
  }
  foreach point $points {
    set cell [get_full_name [get_cells -of_objects $point]]
    if {![dict exists $clock_pin $cell]} {
      continue
    }
    foreach pin [dict get $clock_pin $cell] {
      foreach clock [get_property $pin clocks] {
        dict set registers [get_name $clock] [get_full_name $pin] $pin
      }
    }
  }
  if {[dict size $registers] == 0} {
    fail_read "ports" "no register on the $interface ports"
  }
  dict for {clock pins} $registers {
    lassign [spread [dict values $pins]] earliest earliest_pin latest latest_pin mean
    puts [format "%s ports on %s: %d registers, earliest %.3f at %s, latest %.3f at %s, mean %.3f" \
      $interface $clock [dict size $pins] $earliest [get_full_name $earliest_pin] $latest \
      [get_full_name $latest_pin] $mean]
    check port-earliest $interface:$clock $earliest -
    check port-mean $interface:$clock $mean -
    check port-latest $interface:$clock $latest -
  }
}

# CROSSINGS
# Each timed path from a register of one synchronous clock to a register of
# another is taken, and the launch arrival is compared with the capture
# arrival at the two clock pins.
set crossed {}
foreach launch $synchronous {
  foreach capture $synchronous {
    if {$launch eq $capture || ![dict exists $sinks $launch] || ![dict exists $sinks $capture]} {
      continue
    }
    set worst ""
    set paths 0
    set port_paths 0
    set bound_paths 0
    set pairs {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      # The path lists its pins from the end back into the launch clock, so
      # the launch clock pin follows the startpoint.
      # Bounds by set_max_delay ignore clock latency, so they are left out.
      if {[$path_end is_path_delay]} {
        incr bound_paths
        continue
      }
      set path_pins [[$path_end path] pins]
      set start_path [[$path_end path] start_path]
      if {$start_path eq "NULL" || $start_path eq ""} {
        fail_read "crossing" "no startpoint on a path to [get_full_name [$path_end pin]]"
      }
      set start_pin [$start_path pin]
      if {[get_ports -quiet [get_full_name $start_pin]] ne ""} {
        incr port_paths
        continue
      }
      set start_index [lsearch -exact $path_pins $start_pin]
      set launch_pin [lindex $path_pins [expr {$start_index + 1}]]
      set capture_path [$path_end target_clk_path]
      if {$start_index < 0 || $launch_pin eq "" || $capture_path eq "NULL" || $capture_path eq ""} {
        fail_read "crossing" "no launch or capture clock pin on a path to [get_full_name [$path_end pin]]"
      }
      set capture_pin [$capture_path pin]
      if {![get_property $launch_pin is_register_clock] || ![get_property $capture_pin is_register_clock]} {
        incr port_paths
        continue
      }
      lappend pairs [list $launch_pin $capture_pin]
    }

    # Arrivals are read only once the path list is finished, since a query
    # of the timer frees the paths that it found.
    foreach pair $pairs {
      lassign $pair launch_pin capture_pin
      set difference [expr {[arrival $launch_pin] - [arrival $capture_pin]}]
      incr paths
      if {$worst eq "" || abs($difference) > abs($worst)} {
        set worst $difference
        set worst_path "[get_full_name $launch_pin] to [get_full_name $capture_pin]"
      }
    }
    if {$paths == 0} {
      puts "$launch to $capture: no register to register path, $port_paths from ports, $bound_paths bounds"
      continue
    }
    lappend crossed [lsort [list $launch $capture]]
    puts [format "%s to %s: %d paths (and %d from ports, %d bounds), worst %.3f from %s" $launch \
      $capture $paths $port_paths $bound_paths $worst $worst_path]
    check crossing "$launch>$capture" [expr {abs($worst)}] $limit(crossing)
  }
}

# clk_core exchanges data with both divided clocks, so a mode that has them
# and finds no such path has lost its crossings.
foreach divided {clk_fab clk_smp} {
  if {[dict exists $sinks $divided] && [lsearch -exact $crossed [lsort [list clk_core $divided]]] < 0} {
    fail_read "crossing" "no register path between clk_core and $divided"
  }
}

finish
