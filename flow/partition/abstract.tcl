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

# Antenna areas of the pins
# write_abstract_lef leaves them out, and the top's antenna repair then sees
# no gate behind an input pin. Each input gets the gate area of the cell
# pins on its net and the diffusion of its antenna diode, and
# each output the diffusion area of its driver, from the cell library's
# abstract.
proc area {areas key} { return [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}] }
set cell_lef [open $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
set gate_area [dict create]
set diff_area [dict create]
set macro ""
set pin ""
while {[gets $cell_lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    PIN { set pin [lindex $words 1] }
    ANTENNAGATEAREA { dict set gate_area $macro/$pin [expr {[area $gate_area $macro/$pin] + [lindex $words 1]}] }
    ANTENNADIFFAREA { dict set diff_area $macro/$pin [expr {[area $diff_area $macro/$pin] + [lindex $words 1]}] }
  }
}
close $cell_lef

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} { set gate [expr {$gate + [area $gate_area $key]}] }
    set diff [expr {$diff + [area $diff_area $key]}]
  }
  set name [$bterm getName]
  set pattern "(\n  PIN [regsub -all {[][]} $name {\\&}]\n    DIRECTION \\w+ ;\n)"
  if {[$bterm getIoType] eq "INPUT"} {
    if {$gate <= 0.0} { error "input $name reaches no gate" }
    if {$diff <= 0.0} { error "input $name has no antenna diode" }
    set antenna [format "    ANTENNAGATEAREA %.4f ;\n    ANTENNADIFFAREA %.4f ;" $gate $diff]
  } else {
    if {$diff <= 0.0} { error "output $name has no driver diffusion" }
    set antenna [format "    ANTENNADIFFAREA %.4f ;" $diff]
  }
  if {![regsub $pattern $text "\\1$antenna\n" text]} { error "$lef: pin $name not found" }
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
