# Fabric top placement
source [file join [file dirname [info script]] load.tcl]
load_database 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

# Tie cells
# Synthesis leaves one tie cell for all outer track inputs. Each load gets its
# own, placed beside its partition pin in the edge strips.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Port buffers
# test_mode is held by case analysis in the flow constraints, which
# buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# Top scan chains
# Every scan port pair that feeds no partition's chain is a top chain. Each
# partition's scan_in is traced back through buffers to its port, here
# where only the port buffer stands between them.
set partition_chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efpga_partition"} continue
  set net [[$inst findITerm scan_in] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/scan_in is not driven from a scan port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![regexp {^scan_in\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain]} {
    error "[$inst getName]/scan_in comes from [[lindex [$net getBTerms] 0] getName]"
  }
  lappend partition_chains $chain
}
set top_chains {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain] && $chain ni $partition_chains} { lappend top_chains $chain }
}
set top_chains [lsort -integer $top_chains]

# I/O registers on the leg
# Each I/O register sits in the rows just above its own pin, so the port
# paths are short and the registers take their clock from the root of the
# trunk beside the clk pin (design review R16). The run between a register
# and its tile then lies inside the register's one-cycle path, and is
# buffered below. The global placer's regions are not used: with macros in
# the die it miscounts their free area and diverges.
set held {}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set core [$block getCoreArea]
set io_ports {}
foreach term [$block getBTerms] {
  if {[regexp {^(user_in|user_out|user_irq)} [$term getName]]} { lappend io_ports $term }
}
proc pin_x {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set io_ports [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} $io_ports]
set registers_by_port [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_io_tile_(\d)\.(input_data|user_out)\\?\[(\d+)\\?\]} [$inst getName] -> tile bus bit]} {
    set bus [expr {$bus eq "input_data" ? "user_in" : "user_out"}]
    dict lappend registers_by_port "$bus\[[expr {16 * $tile + $bit}]\]" $inst
  } elseif {[regexp {^u_io_tile_(\d)\.user_irq} [$inst getName] -> tile]} {
    dict lappend registers_by_port "user_irq\[$tile\]" $inst
  }
}
set io_registers {}
foreach term $io_ports {
  set found [expr {[dict exists $registers_by_port [$term getName]] ? [dict get $registers_by_port [$term getName]] : {}}]
  if {[llength $found] != 1} { error "[$term getName]: expected one register, found [llength $found]" }
  lappend io_registers [lindex $found 0] [pin_x $term]
}

# Six registers to a column, two rows apart, each column at the pin of its
# first register: six pins span about 14 um, a scan flop's width.
set site [expr {round(0.46 * $dbu)}]
set io_gates [dict create]
set index 0
foreach {inst x} $io_registers {
  if {$index % 6 == 0} { set column_x [expr {$x - ($x - [$core xMin]) % $site}] }
  set row_y [expr {[$core yMin] + (1 + 2 * ($index % 6)) * $row_height}]
  $inst setLocation $column_x $row_y
  $inst setPlacementStatus FIRM
  lappend held $inst

  # The reset gate at D stays with its register, so the run ends there.
  set gate [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  if {[[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} { error "[$inst getName]: no gate at D" }
  $gate setLocation [expr {$column_x + [[$inst getMaster] getWidth]}] [expr {$row_y + $row_height}]
  $gate setPlacementStatus FIRM
  lappend held $gate
  dict set io_gates [$inst getName] $gate
  incr index
}
puts "[expr {[llength $io_registers] / 2}] I/O registers held on the leg beside their pins"

# RAM column
# Over an SRAM only met5 runs, across it. Each RAM tile is split along its
# data flow into two halves, each in the strip beside its own SRAM: the west
# half (eastbound selects, port 0 and its configuration rows) west of it and
# the east half (westbound selects, port 1 and its rows) east of it. Every
# cell of a half carries the half's name, since the halves are
# synthesized as kept modules. The gaps between SRAMs hold no logic.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efpga_partition"} { dict set partitions [$inst getName] [$inst getBBox] }
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
set column [[lindex $srams 0] getBBox]
set west_edge 0
set east_edge [$core xMax]
dict for {name partition} $partitions {
  if {[$partition xMax] <= [$column xMin]} { set west_edge [expr {max($west_edge, [$partition xMax])}] }
  if {[$partition xMin] >= [$column xMax]} { set east_edge [expr {min($east_edge, [$partition xMin])}] }
}

# Middle of each strip, the west one clear of the 20 um band in front of
# the SRAMs' port 0 pins
set strip_middle [dict create \
  west [expr {($west_edge + [$column xMin] - [um 20.0]) / 2}] \
  east [expr {([$column xMax] + $east_edge) / 2}]]
set band_top [tcl::mathfunc::min {*}[lmap {name box} $partitions { $box yMin }]]

# Cells that belong to a strip: the halves' own and the buffers placed for them
set strip_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ram_tile_\d\.u_(west|east)\.} [$inst getName] -> half]} { dict set strip_of [$inst getName] $half }
}
proc hold {inst half} {
  global held strip_of
  $inst setPlacementStatus FIRM
  lappend held $inst
  dict set strip_of [$inst getName] $half
}

# Crossing selects
# Each crossing track passes one select beside the partition that drives
# it, level with that partition's track output pin, so that the select's
# kept nand2_8 drives the whole wire over the SRAM to the far partition's
# receiver and the partition's own driver sees only a few microns. Eastbound
# selects stand in the west strip against the west partitions, westbound
# ones in the east strip against the east partitions, each in the half that
# owns it. The inverter of the static select and the tap buffer, which
# feeds the half's own input selects, stand with their select.
#
# The select's row is the one nearest the pin whose middle lies in the
# pin's own 6.9 um global-route cell. Over an SRAM no vertical layer is
# free, so a crossing that changed cell rows there overflowed the router's
# capacity-0 edges (1,310 over the SRAM column in the first route).
set site [expr {round(0.46 * $dbu)}]
set gcell [um 6.9]
set senders [list u_part_sw track_east_out u_part_nw track_east_out u_part_se track_west_out u_part_ne track_west_out]
set select_cells {}
foreach {name bus} $senders {
  set inst [$block findInst $name]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match "$bus*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set group ""
    foreach load [$net getITerms] {
      if {[regexp {^(.*u_crossing_select)\.u_pass$} [[$load getInst] getName] -> group]} break
    }
    if {$group eq ""} { error "$name/[[$iterm getMTerm] getName] reaches no crossing select" }
    set half [expr {$bus eq "track_east_out" ? "west" : "east"}]
    if {![string match "*.u_$half.*" $group]} { error "$group drives a $bus crossing from the wrong half" }

    # From the partition edge: pass stage, inverter, tap, insert stage, crossing driver
    set kept [lmap cell {u_pass u_tap u_insert u_crossing_drive} { $block findInst $group.$cell }]
    if {"NULL" in $kept} { error "$group: select cells not found" }
    set select_cells [concat $select_cells $kept]
    set cells $kept
    set inverter [[[[lindex $kept 0] findITerm A] getNet] getFirstOutput]
    if {$inverter ne "NULL" && [string match *__inv_* [[[$inverter getInst] getMaster] getName]] \
        && [llength [[$inverter getNet] getITerms]] == 2} {
      set cells [linsert $cells 1 [$inverter getInst]]
    }
    set row_y [expr {$y - ($y - [$core yMin]) % $row_height}]
    while {($row_y + $row_height / 2) / $gcell > $y / $gcell} { incr row_y -$row_height }
    while {($row_y + $row_height / 2) / $gcell < $y / $gcell} { incr row_y $row_height }
    if {$half eq "west"} {
      set cell_x [expr {$west_edge + round(2.76 * $dbu)}]
    } else {
      set cells [lreverse $cells]
      set width [tcl::mathop::+ {*}[lmap cell $cells { expr {[[$cell getMaster] getWidth] + $site} }]]
      set cell_x [expr {$east_edge - round(2.76 * $dbu) - $width}]
    }
    foreach cell $cells {
      $cell setLocation $cell_x $row_y
      hold $cell $half
      incr cell_x [expr {[[$cell getMaster] getWidth] + $site}]
    }
    incr count
  }
  puts "$name: $count crossing selects held beside $bus"
}

# Each select stage is sized for its wire. The crossing wires are kept from
# buffering throughout. The cells themselves are kept only after repair,
# because the placer's and repair's buffering stops at a kept load
# (RSZ-3006), and any size that repair changed is put back then.
set select_masters [dict create]
foreach cell $select_cells {
  dict set select_masters [$cell getName] [[$cell getMaster] getName]
  if {[string match *u_crossing_drive [$cell getName]]} { [[$cell findITerm Y] getNet] setDoNotTouch 1 }
}

# Configuration rows
# Each row's pointer flop and clock gate are held in the middle of its
# half's strip, spread over its SRAM's height, so that the row's latches
# gather round them. Each half gets its own buffered copy of the write bus.
# The configuration reset reaches each row through the row's own buffer.
foreach sram $srams {
  set tile [lindex [split [$sram getName] .] 0]
  set box [$sram getBBox]
  foreach half {west east} {
    set name ${tile}_$half
    set rows $tile.u_$half.u_config_rows
    set middle [dict get $strip_middle $half]
    set separator .
    if {[$block findInst [format {%s/pointer\[0\]$_DFFE_PN0P_} $rows]] ne "NULL"} { set separator / }
    set pairs {}
    for {set row 0} {[set pointer [$block findInst [format {%s%spointer\[%d\]$_DFFE_PN0P_} $rows $separator $row]]] ne "NULL"} {incr row} {
      lappend pairs [list $pointer [$block findInst [format {%s%sg_row\[%d\].u_clock_gate.u_gate} $rows $separator $row]]]
    }
    if {[llength $pairs] == 0 || "NULL" in [join $pairs]} { error "$rows: word pointer cells not found" }
    set pitch [expr {[$box getDY] / [llength $pairs]}]
    set y [expr {[$box yMin] + $pitch / 2}]
    foreach pair $pairs {
      lassign $pair pointer gate
      set row_y [expr {$y - $y % $row_height}]
      $pointer setLocation [expr {$middle - round(12 * $dbu)}] $row_y
      $gate setLocation [expr {$middle + round(2 * $dbu)}] $row_y
      foreach cell $pair { hold $cell $half }
      incr y $pitch
    }

    # Write bus copy
    # Each bit's buffer stands at the same x in every tile, spread over the
    # middle 60 um of the strip, so that the bit climbs the strip in a
    # straight line and the bus does not crowd one column of its tracks.
    set loads [dict create]
    foreach latch [get_cells ${rows}*g_latch.u_latch.u_latch] {
      foreach pin [get_pins -of_objects $latch] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    set spacing [expr {double([$box getDY]) / $dbu / [dict size $loads]}]
    set y [expr {double([$box yMin]) / $dbu + $spacing / 2}]
    set index 0
    foreach net [lsort -dictionary [dict keys $loads]] {
      set pins [dict get $loads $net]
      set x [expr {double($middle) / $dbu - 30.0 + 60.0 * $index / max(1, [dict size $loads] - 1)}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list $x $y] -buffer_name ${name}_config_buffer_$index
      set y [expr {$y + $spacing}]
      incr index
    }

    # Configuration reset
    # Left to repair, the reset of RAM tile 3's latches ran through 18
    # buffers in series from the synchronizer and missed recovery by
    # 2.48 ns at ss (runs/top_signoff.rst). Each row's reset buffer stands
    # beside the row's pointer flop with a buf_4 after it for the row's
    # latches, and the rows of a half take the reset from one buffer in the
    # middle of the strip, which the spine below feeds.
    set reset_x [expr {double($middle) / $dbu - 20.0}]
    set resets [dict create]
    foreach latch [get_cells ${rows}*g_latch.u_latch.u_latch] {
      if {![regexp {g_row\\?\[([0-9]+)\\?\]} [get_full_name $latch] -> row]} { error "[get_full_name $latch]: no row in its name" }
      foreach pin [get_pins -of_objects $latch -filter "lib_pin_name == RESET_B"] {
        dict lappend resets [list $row [get_full_name [get_nets -of_objects $pin]]] $pin
      }
    }
    if {[llength [lsort -unique [lmap key [dict keys $resets] { lindex $key 0 }]]] != [llength $pairs]} {
      error "$rows: latch resets found in [dict size $resets] rows and nets, [llength $pairs] rows"
    }
    set half_resets [dict create]
    dict for {key pins} $resets {
      lassign $key row net
      set row_y [expr {double([lindex [[lindex $pairs $row 0] getLocation] 1]) / $dbu}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $reset_x $row_y] -buffer_name ${name}_reset_row_$row
    }
    foreach cell [get_cells ${rows}*u_reset_buffer] {
      if {![regexp {g_row\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> row]} { error "[get_full_name $cell]: no row in its name" }
      set inst [sta::sta_to_db_inst $cell]
      $inst setLocation [um [expr {$reset_x - 6.0}]] [lindex [[lindex $pairs $row 0] getLocation] 1]
      hold $inst $half
      set input [get_pins -of_objects $cell -filter "direction == input"]
      dict lappend half_resets [get_full_name [get_nets -of_objects $input]] $input
    }
    dict for {net pins} $half_resets {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr {$reset_x - 12.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
        -buffer_name ${name}_reset_tile
    }

    foreach buffer [$block getInsts] {
      if {![string match ${name}_config_buffer_* [$buffer getName]] && ![string match ${name}_reset_* [$buffer getName]]} continue
      hold $buffer $half
    }
    puts "$name: [llength $pairs] rows and [dict size $loads] configuration nets held in the $half strip, [dict size $half_resets] reset buffer for the rows"
  }
}

# Configuration reset spines
# With a buffer a tile, repair still strung 15 buffers in series from the
# synchronizer up the strip to RAM tile 3 (recovery -0.64 ns at ss,
# runs/top_signoff.rst), because the reset net also feeds the partitions
# and the controller on the way. In each strip a spine of buf_8 cells
# beside the halves' buffers, each driving its half's buffer and the next
# one up, carries the reset up the strip, and its foot is fed from the band
# below (strip feeds).
foreach half {west east} {
  set spine_loads {}
  foreach sram [lreverse $srams] {
    set name [lindex [split [$sram getName] .] 0]_$half
    set half_buffer ""
    foreach inst [$block getInsts] {
      if {[string match ${name}_reset_tile* [$inst getName]]} { set half_buffer $inst }
    }
    if {$half_buffer eq ""} { error "$name: no reset buffer for the rows" }
    lassign [$half_buffer getLocation] x y
    set loads [concat [list [sta::find_pin [[$half_buffer findITerm A] getName]]] $spine_loads]
    set spine [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {double($x) / $dbu - 6.0}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_reset_spine -net_name ${name}_reset_spine_net]
    set spine [$block findInst [get_full_name $spine]]
    hold $spine $half
    set spine_loads [list [sta::find_pin [[$spine findITerm A] getName]]]
  }
}

# Links between the strips
# The forwarded write word runs between the halves that hold its parts,
# the port 1 read and forward flags back to the west half, and the word
# pointer from each half to the next, 36 wires a tile row. Each crosses its
# SRAM on met5 on a track that is free over its whole span, beside a
# crossing's wire where there are enough of them (strip_link_rows), so it
# leaves through a kept buf_8 held against the SRAM at that row's height on
# its driver's side, which drives the wire alone. The port 0 request bits go to the SRAM
# pins as well and run through the gap instead.
set links [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^u_ram_tile_\d\.u_(west|east)\.} [$inst getName] -> half]} continue
  if {[regexp {\.u_west\.request} [$inst getName]]} continue
  set other [expr {$half eq "west" ? "east" : "west"}]
  set far {}
  foreach iterm [$net getITerms] {
    if {[regexp "^u_ram_tile_(\\d)\\.u_$other\\." [[$iterm getInst] getName] -> tile]} { lappend far $iterm }
  }
  if {![llength $far]} continue
  if {[llength [lsort -unique [lmap iterm $far { lindex [split [[$iterm getInst] getName] .] 0 }]]] != 1} {
    error "[$net getName] reaches the $other half of more than one tile"
  }
  dict lappend links $tile [list [$inst getName] $half $far]
}
set link_rows [strip_link_rows]
set row_uses [dict create]
dict for {tile wires} $links {
  lassign [lindex $link_rows $tile] rows others
  set count [llength $wires]
  if {$count > [llength $rows]} { set rows [lsort -integer [concat $rows $others]] }
  if {$count > [llength $rows]} { error "u_ram_tile_$tile: $count links between the strips, [llength $rows] rows for them" }
  set wires [lsort -dictionary -index 0 $wires]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $wires $index] source half far
    set row [lindex $rows [expr {$count > 1 ? round($index * double([llength $rows] - 1) / ($count - 1)) : 0}]]
    set row_y [expr {$row * $gcell + $gcell / 2}]
    set row_y [expr {$row_y - ($row_y - [$core yMin]) % $row_height}]
    # A second link in the same row stands 6 um further from the SRAM.
    dict incr row_uses "$tile,$row"
    set step [expr {[um 6.0] * ([dict get $row_uses "$tile,$row"] - 1)}]
    if {$half eq "west"} {
      set x [expr {[$column xMin] - [um 28.0] - $step}]
    } else {
      set x [expr {[$column xMax] + [um 6.0] + $step}]
    }
    set x [expr {$x - ($x - [$core xMin]) % $site}]
    set name u_ram_tile_${tile}_strip_link
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
      -load_pins [lmap iterm $far { sta::find_pin [$iterm getName] }] \
      -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set cell [$block findInst [get_full_name $buffer]]
    $cell setLocation $x $row_y
    hold $cell $half
    [[$cell findITerm X] getNet] setDoNotTouch 1
    dict set select_masters [$cell getName] [[$cell getMaster] getName]

    # A single load on the far side is held against the SRAM in the same
    # row, so that the placer does not draw it over to the driver's strip.
    set load [[lindex $far 0] getInst]
    if {[llength $far] == 1 && [$load getPlacementStatus] ne "FIRM"} {
      if {$half eq "west"} {
        set load_x [expr {[$column xMax] + [um 2.0] + $step}]
      } else {
        set load_x [expr {[$column xMin] - [um 20.0] - [[$load getMaster] getWidth] - [um 2.0] - $step}]
      }
      $load setLocation [expr {$load_x - ($load_x - [$core xMin]) % $site}] $row_y
      hold $load [expr {$half eq "west" ? "east" : "west"}]
    }
  }
  puts "u_ram_tile_$tile: $count links between the strips on [llength $rows] free met5 rows over its SRAM"
}

# SRAM read data
# A dout pin is rated for 27.6 fF, and its read bit runs across the gap to
# the read data registers of both halves. Each pin's buf_8 is held in the
# gap about 17 um off its edge, clear of the edge's pin-access rows, and
# is kept once placed, so that repair neither removes nor moves it.
set read_buffers {}
foreach inst $srams {
  set sram_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set buffer ""
    foreach load [[$iterm getNet] getITerms] {
      if {[regexp {\.u_sram\.g_read\\?\[\d+\\?\]\.u_port[01]_buffer$} [[$load getInst] getName]]} { set buffer [$load getInst] }
    }
    if {$buffer eq "" || [llength [[$iterm getNet] getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not drive its read buffer alone"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    set y [expr {[$pin yMin] <= [$sram_box yMin] ? [$sram_box yMin] - 7 * $row_height : [$sram_box yMax] + 6 * $row_height}]
    $buffer setLocation [expr {$x - ($x - [$core xMin]) % $site}] [expr {$y - ($y - [$core yMin]) % $row_height}]
    $buffer setPlacementStatus FIRM
    lappend held $buffer
    lappend read_buffers $buffer $iterm
  }
}
if {[llength $read_buffers] != 4 * 64 * 2} { error "[expr {[llength $read_buffers] / 2}] SRAM read buffers found, 256 expected" }
puts "[expr {[llength $read_buffers] / 2}] SRAM read buffers held beside their pins"

# Read data at the gaps' mouths
# The placer's wire model runs straight over the SRAM, so it put the read
# data loads of both halves at mid-height beside the SRAM, and global route
# took some read bits through the other gap, up to 2.2 times their
# Manhattan length. Each read buffer's load in each half is held in that
# half's strip beside the buffer's own gap: port 0 read data in the four
# rows under its SRAM, port 1 read data in the four rows over it, eight
# loads a row, so that every read bit runs straight along its gap.
set mouth_columns 8
set mouth_rows 4
set groups [dict create]
foreach {buffer iterm} $read_buffers {
  set sram [$iterm getInst]
  set port [expr {[string match dout0* [[$iterm getMTerm] getName]] ? 0 : 1}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach load [[[$buffer findITerm X] getNet] getITerms] {
    if {![$load isInputSignal] || ![regexp {^u_ram_tile_\d\.u_(west|east)\.} [[$load getInst] getName] -> half]} continue
    dict lappend groups [list [$sram getName] $port $half] [list $pin_x [$load getInst]]
  }
}
set load_pitch [um 10.0]
dict for {key loads} $groups {
  lassign $key sram_name port half
  set box [[$block findInst $sram_name] getBBox]
  if {[llength $loads] > $mouth_columns * $mouth_rows} { error "$key: [llength $loads] read loads for [expr {$mouth_columns * $mouth_rows}] places" }
  set index 0
  foreach entry [lsort -integer -index 0 $loads] {
    set load [lindex $entry 1]
    if {[$load getPlacementStatus] eq "FIRM"} continue
    set slot_column [expr {$index % $mouth_columns}]
    set slot_row [expr {$index / $mouth_columns}]
    if {$half eq "west"} {
      set x [expr {[$box xMin] - [um 20.0] - ($mouth_columns - $slot_column) * $load_pitch}]
    } else {
      set x [expr {[$box xMax] + [um 2.0] + $slot_column * $load_pitch}]
    }
    if {$port == 0} {
      set y [expr {[$box yMin] - (2 + $slot_row) * $row_height}]
    } else {
      set y [expr {[$box yMax] + (1 + $slot_row) * $row_height}]
    }
    $load setLocation [expr {$x - ($x - [$core xMin]) % $site}] [expr {$y - ($y - [$core yMin]) % $row_height}]
    hold $load $half
    incr index
  }
}
puts "read data loads held at the gaps' mouths: [dict size $groups] groups"

# Port 0 request to the east half
# The port 0 enable, write and address reach the SRAM's west and bottom
# pins and the east half's address compare, through the gap under the
# SRAM. Each gets a buf_4 held at the gap's east mouth for the east half's
# loads, so that the wire runs straight along the gap and the compare
# gathers at its end.
set requests 0
foreach sram $srams {
  set tile [lindex [split [$sram getName] .] 0]
  set box [$sram getBBox]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $tile.u_west.request* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend nets [[$inst findITerm Q] getNet]
    }
  }
  set index 0
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $tile.u_east.* [[$iterm getInst] getName]]} { lappend loads [sta::find_pin [$iterm getName]] }
    }
    if {![llength $loads]} continue
    set x [expr {double([$box xMax]) / $dbu + 2.0}]
    set y [expr {double([$box yMin]) / $dbu - 18.0 - 3.0 * $index}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
      -buffer_name ${tile}_request -net_name ${tile}_request_net]
    hold [$block findInst [get_full_name $buffer]] east
    incr index
    incr requests
  }
}
puts "$requests port 0 request bits buffered at the east mouths of the gaps"

# Strip feeds
# The write bus, the pointer into the column, the resets, test_mode and
# scan_en reach the halves from the leg. Each such net gets a buf_8 at the
# foot of each strip that takes the strip's loads, so that it comes up its
# own strip from the band and never crosses the column through a gap.
# Clocks get their own spines in the tree stage.
set feeds [dict create]
dict for {name half} $strip_of {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      if {[dict exists $strip_of [$source getName]] || [string match u_ram_tile_* [$source getName]]} continue
      if {[[$source getMaster] isBlock] || [string match *__conb_* [[$source getMaster] getName]]} continue
    }
    dict lappend feeds [list [$net getName] $half] [sta::find_pin [$iterm getName]]
  }
}
# Each feed stands under the mean x of its held loads, within the middle
# 60 um of the strip, in one of the ten rows above the band.
set feed_count [dict create west 0 east 0]
dict for {key pins} $feeds {
  lassign $key net half
  set index [dict get $feed_count $half]
  set middle [dict get $strip_middle $half]
  set xs {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getPlacementStatus] eq "FIRM"} { lappend xs [lindex [$iterm getAvgXY] 1] }
  }
  set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $middle}]
  set x [expr {max($middle - [um 30.0], min($middle + [um 30.0], $x)) / double($dbu)}]
  set y [expr {double($band_top + (1 + $index % 10) * $row_height) / $dbu}]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name ${half}_strip_feed -net_name ${half}_strip_feed_net]
  hold [$block findInst [get_full_name $buffer]] $half
  dict incr feed_count $half
}
puts "strip feeds: [dict get $feed_count west] west, [dict get $feed_count east] east, for [lsort -unique [lmap key [dict keys $feeds] { lindex $key 0 }]]"

# I/O runs
# The run of an input register is its output net to the tile's south pins,
# that of an output register the net into its reset gate from the track
# select under the tile. Each run is laid at a height of its own in the
# band, in the order of the pins, with a buf_6 about every 400 um, and the
# repeaters are held through global placement, so that the horizontal part
# is one straight wire and the output select is drawn under its tile.
set band_top [tcl::mathfunc::min {*}[lmap {name box} $partitions { $box yMin }]]
set run_low [expr {[$core yMin] + 14 * $row_height}]
set run_step [expr {($band_top - $run_low - 2 * $row_height) / max(1, [llength $io_registers] / 2 - 1)}]
set repeater_pitch [expr {round(400.0 * $dbu)}]
proc is_partition {iterm} { return [expr {[[[$iterm getInst] getMaster] getName] eq "efpga_partition"}] }

# Tile positions from the south pins that the input registers drive
set tile_pins [dict create]
foreach {inst x} $io_registers {
  if {![regexp {^u_io_tile_(\d)\.input_data} [$inst getName] -> tile]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[is_partition $iterm]} { dict lappend tile_pins $tile [lindex [$iterm getAvgXY] 1] }
  }
}

set repeaters 0
set index 0
foreach {inst x} $io_registers {
  set run_y [expr {$run_low + $index * $run_step}]
  incr index
  regexp {^u_io_tile_(\d)} [$inst getName] -> tile
  set tile_x [expr {round([tcl::mathop::+ {*}[dict get $tile_pins $tile]] / double([llength [dict get $tile_pins $tile]]))}]
  lassign [$inst getLocation] register_x register_y

  # Loads at the end where the repeater chain starts
  if {[string match *input_data* [$inst getName]]} {
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] { expr {[is_partition $iterm] ? $iterm : [continue]} }]
    set from $tile_x
    set to $register_x
    set far_y $band_top
  } else {
    set gate [dict get $io_gates [$inst getName]]
    set loads {}
    set fanout 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set sinks [llength [[$iterm getNet] getITerms]]
      if {![llength $loads] || $sinks < $fanout} {
        set loads [list $iterm]
        set fanout $sinks
      }
    }
    set from $register_x
    set to $tile_x
    set far_y $band_top
  }
  set length [expr {abs($tile_x - $register_x) + abs($far_y - $run_y) + abs($register_y - $run_y)}]
  set count [expr {int(ceil(double($length) / $repeater_pitch)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set repeater_x [expr {$from + ($to - $from) * $step / ($count + 1)}]
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]run_$step
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 \
      -load_pins [lmap iterm $loads { sta::find_pin [$iterm getName] }] \
      -location [list [expr {double($repeater_x) / $dbu}] [expr {double($run_y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set repeater [$block findInst [get_full_name $buffer]]
    $repeater setPlacementStatus FIRM
    lappend held $repeater
    set loads [list [$repeater findITerm A]]
    incr repeaters
  }
}
puts "$repeaters repeaters on the I/O runs"

set held_names [lmap inst $held { $inst getName }]

# Global placement
# Each partition's scan_en pin loads 1.6 pF in its placed view, and the timing
# driven placer's rebuffering of that net stops with a logger error. The net is
# left alone here and buffered by repair_design below.
set scan_enable [get_nets -of_objects [get_pins u_part_*/scan_en]]
set_dont_touch $scan_enable
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable

# Scan chains of the top's own flops
set scan_chains {}
foreach chain $top_chains { lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"] }
puts "[llength $scan_chains] top scan chains: [join [lmap pair $scan_chains { lindex $pair 0 }] {, }]"
set scan_chain_file $::env(TOP_BUILD)/scan_chains.txt
# The scan ports keep a budget in the user and config modes, where a chain's
# end flops are port registers, so the chains start and end on I/O registers,
# which are clocked apart for pin timing. Ends in the RAM tiles missed the
# port skew limit by 0.10 ns (runs/top_signoff.rst).
set scan_port_flops u_io_tile_*
# A chain that ran from strip to strip would cross the RAM column at every
# strip of its order, through a gap or round it, so each chain keeps to one
# side of the column's middle until that side's flops are done.
set scan_sides [expr {([$column xMin] + [$column xMax]) / 2}]
# The RTL reads no top chain's scan_in, so buffer_ports gave those ports no
# buffer, and the stitched chain took the port straight into its first
# flop (sign-off's port_buffers item failed on scan_in[5] to [7]). Each
# such port gets its buffer here, at its pin, and the stitcher starts the
# chain from the buffer's output.
foreach chain $top_chains {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_port_$chain"]
    $term connect $net
  }
  if {[llength [$net getITerms]] > 0} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$term getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [um 10.0])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [um 10.0])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_in\[$chain\]: port buffer [$buffer getName]"
}
source flow/common/scan_stitch.tcl
# The clk reset synchronizer's first stage takes rst_n at its D input, which
# the shared stitcher does not read as a first stage, so no chain may end on
# it either.
foreach chain $chains {
  set last [[lindex $chain end] getName]
  if {[string match {u_clocking.u_clk_reset_sync.stage*0*} $last]} { error "a scan chain ends on synchronizer $last" }
}
set removed {}
foreach name $held_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  $inst setPlacementStatus PLACED
}
if {[llength $removed] > 0} { error "held cells removed during placement: [join [lrange $removed 0 9] {, }]" }


# Electrical repair and timing repair at the slow corner
# repair_design leaves nets that case analysis holds constant alone, so the
# write strobe and test_mode are released for it. They are constant in the user
# mode but switch in the config and shift modes.
estimate_parasitics -placement
set held_pins [get_pins {u_config_controller.u_write_strobe/Q}]
unset_case_analysis $held_pins
unset_case_analysis [get_ports test_mode]
# The antenna diodes that go in after this repair load its nets again, and
# at a slew margin of 20 they left 854 diode pins over the 0.75 ns limit at
# ss (runs/top_signoff.rst). The margin is 40, because at 50 repair_design
# stops here with a segmentation fault, on one thread as on four.
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 $held_pins
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -max_utilization 70

set restored 0
dict for {name master} $select_masters {
  set cell [$block findInst $name]
  if {[[$cell getMaster] getName] ne $master} {
    $cell swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  $cell setDoNotTouch 1
}
puts "crossing selects kept, $restored sizes restored"
foreach {cell iterm} $read_buffers { $cell setDoNotTouch 1 }

# Detailed placement
# Repair buffers that land in the empty gaps of the RAM column are up to
# 340 um from a row, beyond the legalizer's stock reach of 500 sites.
set column_blockages [keep_out_of_column]
detailed_placement -max_displacement {1600 100}
release_column $column_blockages
optimize_mirroring
check_placement -verbose

# Each read buffer within 30 um of its SRAM pin
set far 0
foreach {cell iterm} $read_buffers {
  lassign [$cell getLocation] x y
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($x - $pin_x) + abs($y - $pin_y) > [um 30.0]} {
    puts "[$cell getName] stands [format %.1f [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]] um from its pin"
    incr far
  }
}
if {$far > 0} { error "$far SRAM read buffers more than 30 um from their pins" }

write_db $::env(TOP_BUILD)/4_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
