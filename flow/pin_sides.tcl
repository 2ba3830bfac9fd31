# PINS BY SIDE
# Each range of fp_pins takes the ports that match its patterns, in name
# order with bus bits by index, at an even pitch along its edge. clk_core
# stands at its point already and keeps the slot nearest it.
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set placed_ports {clk_core}
foreach range $fp_pins {
  lassign $range range_name edge from to patterns
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $name
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    error "pins: no port matches the $range_name range ($patterns)"
  }
  set ports [lsort -dictionary $ports]

  set slots [llength $ports]
  set pitch [expr {($to - $from) / double($slots)}]
  set skip -1
  if {"clk_core" in $ports} {
    set skip [expr {int(($clock_x - $from) / $pitch)}]
    set ports [lsearch -all -inline -not -exact $ports clk_core]
  }
  if {$edge in {left right}} {
    set layer $::env(PIN_LAYER_HOR)
    set size {0.8 0.3}
  } else {
    set layer $::env(PIN_LAYER_VER)
    set size {0.14 0.485}
  }
  set slot 0
  foreach name $ports {
    if {$slot == $skip} {
      incr slot
    }
    set along [expr {$from + ($slot + 0.5) * $pitch}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_ports $name
    incr slot
  }
  puts "pins: [llength $ports] ports of the $range_name range on the $edge edge, $from to $to um"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "pins: port [$bterm getName] matches no range"
  }
}
