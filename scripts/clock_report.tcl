set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set results [open $::env(CLOCK_RESULTS) w]

proc fail_read {what message} {
  puts stderr "clock_report: $what: $message"
  exit 2
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    fail_read "arrival" "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# LIMITS
if {[catch {source $::env(CLOCK_LIMITS)} message]} {
  fail_read "limits" $message
}
foreach key {skew insertion,clk_core insertion,clk_fab insertion,clk_smp crossing} {
  if {![info exists limit($key)] || ![string is double -strict $limit($key)]} {
    fail_read "limits" "no number for $key in $::env(CLOCK_LIMITS)"
  }
}

# DESIGN
if {[catch {
  read_liberty $::env(CLOCK_LIBERTY)
  read_liberty $::env(CLOCK_MACRO_LIBERTY)
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  read_spef $::env(CLOCK_SPEF)
} message]} {
  fail_read "design" $message
}

# SINKS
# Every register and macro clock pin counts, by the clocks that reach it in
# this mode. Clock gate cells are part of the tree, not sinks.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
if {[dict size $sinks] == 0} {
  fail_read "sinks" "no register clock pin has a clock"
}

proc check {figure clock value limit_value} {
  global results mode corner failures
  set status [expr {$value <= $limit_value ? "pass" : "FAIL"}]
  if {$status ne "pass"} {
    incr failures
  }
  puts $results [format "%s %s %s %s %.3f %.3f %s" $mode $corner $figure $clock $value $limit_value $status]
  puts [format "%-6s %-5s %-10s %-20s %7.3f ns  limit %5.2f  %s" $mode $corner $figure $clock $value $limit_value $status]
}
set failures 0

# SKEW AND INSERTION
set synchronous {clk_core clk_fab clk_smp}
foreach clock [lsort [dict keys $sinks]] {
  set earliest ""
  set latest ""
  foreach pin [dict get $sinks $clock] {
    set time [arrival $pin]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set earliest_pin $pin
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  puts [format "%s: %d sinks, earliest %.3f at %s, latest %.3f at %s" $clock \
    [llength [dict get $sinks $clock]] $earliest [get_full_name $earliest_pin] \
    $latest [get_full_name $latest_pin]]
  check skew $clock [expr {$latest - $earliest}] $limit(skew)
  if {$clock in $synchronous} {
    check insertion $clock $latest $limit(insertion,$clock)
  }
}

# CROSSINGS
# Each timed path from a register of one synchronous clock to a register of
# another is taken, and the launch arrival is compared with the capture
# arrival at the two clock pins.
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
    puts [format "%s to %s: %d paths (and %d from ports, %d bounds), worst %.3f from %s" $launch \
      $capture $paths $port_paths $bound_paths $worst $worst_path]
    check crossing "$launch>$capture" [expr {abs($worst)}] $limit(crossing)
  }
}

close $results
exit [expr {$failures > 0 ? 1 : 0}]
