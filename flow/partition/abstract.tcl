# Partition LEF abstract
read_db $::env(PARTITION_BUILD)/$::env(PARTITION_VIEW_STAGE).odb
file mkdir $::env(PARTITION_BUILD)/views
set lef $::env(PARTITION_BUILD)/views/efpga_partition.lef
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
