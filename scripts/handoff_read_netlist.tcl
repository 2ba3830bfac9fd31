proc fail {message} {
  puts stderr "handoff_read: $message"
  exit 2
}

# NETLIST WITH SUPPLIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# Every supply pin of every instance is tied to one of the block's supply
# ports.
set block [ord::get_db_block]
set supplies {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getName] in {VDD VSS}} {
    lappend supplies [[$term getNet] getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "the netlist has the supply ports {$supplies}, not VDD and VSS"
}
set open 0
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      if {$open < 5} {
        puts stderr "handoff_read: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
      incr open
    } else {
      incr tied
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are not on VDD or VSS"
}
puts "handoff_read: [llength [$block getInsts]] instances with $tied supply pins on VDD and VSS"
