# Scan twins of every flop (sdfxtp for dfxtp, sedfxtp for edfxtp)
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  set twin_name [regsub {__(e?df)} [[$flop getMaster] getName] {__s\1}]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name: no scan twin $twin_name"
  }
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$flop getLocation]
  set orient [$flop getOrient]
  set status [$flop getPlacementStatus]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # SCD takes the flop's own Q until the chains are stitched, so that a
  # shift before stitching holds every flop.
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
}
puts "Scan twins: [llength $flops] flops replaced"
