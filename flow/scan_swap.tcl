set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Each flip-flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp).
# The scan data input stays open until the chains are stitched after the
# first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s$cell]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
