# Partition LEF abstract
read_db $::env(PARTITION_BUILD)/$::env(PARTITION_VIEW_STAGE).odb
set views [expr {[info exists ::env(PARTITION_VIEW_FOLDER)] ? $::env(PARTITION_VIEW_FOLDER) : "$::env(PARTITION_BUILD)/views"}]
file mkdir $views
set lef $views/efpga_partition.lef
write_abstract_lef -bloat_occupied_layers $lef

# The bloated abstract can cover met5 too, though the partition has no shape
# there, and that cover would keep the top's met5 straps and routes off the
# partition. It is taken out where present.
set file [open $lef]
set text [read $file]
close $file
regsub {\n +LAYER met5 ;\n +RECT [^;]*;} $text {} text
if {[regexp {LAYER met5 ;} $text]} {
  error "$lef: a met5 shape is left in the abstract"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

# Pin order
# One line a pin, edge by edge in order along the edge, for the top's
# floorplan and the integration notes.
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      set edge north; set position $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south; set position $x
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east; set position $y
    } else {
      set edge west; set position $y
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $position [$bterm getName] $layer]
  }
}
set file [open [file join [file dirname $lef] efpga_partition_pins.txt] w]
puts $file "# edge position_um pin layer"
foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
  lassign $pin edge position name layer
  puts $file [format "%-6s %9.3f %-24s %s" $edge [expr {$position / 1000.0}] $name $layer]
}
close $file
