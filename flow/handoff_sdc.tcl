proc fail {message} {
  puts stderr "handoff_sdc: $message"
  exit 2
}

# DESIGN
# The parasitics are read ahead of the constraints, as sign-off reads them,
# so that the port budgets of the constraints follow the routed tree.
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# PORT DELAYS AS READ
# With HANDOFF_DELAYS set, every set_input_delay and set_output_delay of the
# constraints is taken down as the timer received it, with the clock, the
# reference register and the ports, in the order of the file.
namespace eval ::port_delays {
  variable calls {}
}

proc ::port_delays::take {kind arguments} {
  variable calls
  set flags {}
  set clock ""
  set reference ""
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        catch {set clock [get_name $clock]}
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -max - -min - -add_delay {
        lappend flags $word
      }
      -rise - -fall - -clock_fall - -source_latency_included - -network_latency_included {
        fail "set_${kind}_delay $word is not carried into the hand-off constraints"
      }
      default {
        lappend words $word
      }
    }
  }
  if {[llength $words] != 2} {
    fail "set_${kind}_delay with [llength $words] values: $arguments"
  }
  lassign $words delay objects
  set ports {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      foreach port [get_ports $object] {
        lappend ports [get_full_name $port]
      }
    } else {
      lappend ports $name
    }
  }
  lappend calls [list $kind $flags $clock $reference $delay $ports]
}

# The timer's commands live in its own namespace and are imported, so both
# names are replaced. The originals stay in that namespace, where they find
# the procedures that they call.
if {[info exists ::env(HANDOFF_DELAYS)]} {
  foreach kind {input output} {
    rename ::sta::set_${kind}_delay ::sta::timer_set_${kind}_delay
    catch {rename ::set_${kind}_delay ""}
    set body [format {
      ::port_delays::take %s $args
      uplevel 1 [list ::sta::timer_set_%s_delay {*}$args]
    } $kind $kind]
    proc ::sta::set_${kind}_delay {args} $body
    proc ::set_${kind}_delay {args} $body
  }
}

read_sdc $::env(HANDOFF_SDC)

# Each call is written with the clock arrival at its reference register, the
# late one and the early one.
if {[info exists ::env(HANDOFF_DELAYS)]} {
  set table [open $::env(HANDOFF_DELAYS) w]
  set sequence 0
  foreach call $::port_delays::calls {
    lassign $call kind flags clock reference delay ports
    set late 0.0
    set early 0.0
    set reference_name -
    if {$reference ne ""} {
      set reference_name [get_full_name $reference]
      set late [get_property $reference arrival_max_rise]
      set early [get_property $reference arrival_min_rise]
      foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e3} {
          fail "no clock arrival at the reference $reference_name"
        }
      }
    }
    set limits [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    if {$limits eq ""} {
      set limits {-max -min}
    }
    foreach limit $limits {
      puts $table [join [list $sequence $kind [string range $limit 1 end] $clock $reference_name \
        $delay $late $early [expr {"-add_delay" in $flags}] [join $ports " "]] "\t"]
    }
    incr sequence
  }
  close $table
  puts "handoff_sdc: $sequence port delay commands taken from $::env(HANDOFF_SDC)"
}

# PORT SLACK
# The worst setup and hold slack of the timed paths that start or end at each
# port other than a clock source. A port with no timed path reads "none".
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set slacks [open $::env(HANDOFF_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst [dict create max none min none]
  foreach path_end [find_timing_paths $side $port -path_delay min_max -group_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set limit [$path_end min_max]
    set slack [expr {[$path_end slack] * 1e9}]
    if {[dict get $worst $limit] eq "none" || $slack < [dict get $worst $limit]} {
      dict set worst $limit $slack
    }
  }
  set row [list $name $direction]
  foreach limit {max min} {
    set value [dict get $worst $limit]
    lappend row [expr {$value eq "none" ? "none" : [format %.6f $value]}]
  }
  puts $slacks [join $row "\t"]
}
close $slacks

# PORT PATHS
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3 -digits 4
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 3 -digits 4
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3 -digits 4
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 3 -digits 4
