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

# RAM tiles
# Over an SRAM only met5 runs, across it. Every RAM tile is kept in the strip
# west of the SRAMs (input selects, registers, slot selects and
# configuration rows), so that little else than the crossing tracks crosses
# an SRAM. Split over both strips, their select codes, read data and
# readback crossed too, and with alternate tiles in alternate strips the
# readback and word pointer crossed from tile to tile (runs/top_route.rst).
# The gaps between SRAMs hold no cells, only wiring.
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

# Crossing selects
# Each crossing track passes one select beside the partition that drives
# it, level with that partition's track output pin, so that the select's
# kept nand2_8 drives the whole wire over the SRAM to the far partition's
# receiver and the partition's own driver sees only a few microns. Eastbound
# selects stand in the west strip against the west partitions, westbound
# ones in the east strip against the east partitions. The inverter of the
# static select stands with its select, and so does the tap buffer, whose
# westbound copy carries its track across to the RAM tile's input selects.
#
# The select's row is the one nearest the pin whose middle lies in the
# pin's own 6.9 um global-route cell. Over an SRAM no vertical layer is
# free, so a crossing that changed cell rows there overflowed the router's
# capacity-0 edges (1,310 over the SRAM column in the first route).
set site [expr {round(0.46 * $dbu)}]
set gcell [um 6.9]
set senders [list u_part_sw track_east_out u_part_nw track_east_out u_part_se track_west_out u_part_ne track_west_out]
set select_cells {}
set westbound {}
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
    if {$bus eq "track_east_out"} {
      set cell_x [expr {$west_edge + round(2.76 * $dbu)}]
    } else {
      set cells [lreverse $cells]
      set width [tcl::mathop::+ {*}[lmap cell $cells { expr {[[$cell getMaster] getWidth] + $site} }]]
      set cell_x [expr {$east_edge - round(2.76 * $dbu) - $width}]
      lappend westbound $group $y
    }
    foreach cell $cells {
      $cell setLocation $cell_x $row_y
      $cell setPlacementStatus FIRM
      lappend held $cell
      incr cell_x [expr {[[$cell getMaster] getWidth] + $site}]
    }
    incr count
  }
  puts "$name: $count crossing selects held beside $bus"
}

# Westbound select inputs through the gaps
# A westbound select takes its static insert bit and its read value from the
# RAM tile in the west strip. With the 64 crossings and 32 westbound taps of
# a tile row on met5 over the SRAM, about 105 free tracks a row, these 64
# wires would not fit there too. Each is taken through the gap next to its
# half of the SRAM instead, on a height of its own, between two buffers
# held at the gap's ends, where met1 to met4 are free.
set gaps {}
set previous [[dict get $partitions u_part_sw] yMin]
foreach sram $srams {
  lappend gaps [list $previous [[$sram getBBox] yMin]]
  set previous [[$sram getBBox] yMax]
}
lappend gaps [list $previous [[dict get $partitions u_part_nw] yMax]]
set gap_wires [dict create]
foreach {group y} $westbound {
  set row 0
  set below 0
  foreach sram $srams {
    if {$y >= [[$sram getBBox] yMin] - [um 30.0]} { set below $row }
    incr row
  }
  set sram_box [[lindex $srams $below] getBBox]
  set gap [expr {$y < ([$sram_box yMin] + [$sram_box yMax]) / 2 ? $below : $below + 1}]
  set insert [$block findInst $group.u_insert]
  foreach pin {A B} {
    set loads {}
    foreach load [[[$insert findITerm $pin] getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne "NULL" && [[$load getInst] getPlacementStatus] eq "FIRM"} { lappend loads $load }
    }
    dict lappend gap_wires $gap $loads
  }
}
set gap_buffers 0
dict for {gap wires} $gap_wires {
  lassign [lindex $gaps $gap] bottom top
  set step [expr {($top - $bottom - [um 6.0]) / max(1, [llength $wires] - 1)}]
  set wire_y [expr {$bottom + [um 3.0]}]
  foreach loads $wires {
    set loads [lmap iterm $loads { sta::find_pin [$iterm getName] }]
    foreach x [list [expr {[$column xMax] + [um 3.0]}] [expr {[$column xMin] - [um 25.0]}]] {
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($wire_y) / $dbu}]] \
        -buffer_name gap_buffer -net_name gap_buffer_net]
      set cell [$block findInst [get_full_name $buffer]]
      $cell setPlacementStatus FIRM
      lappend held $cell
      set loads [list [sta::find_pin [get_full_name $buffer]/A]]
      incr gap_buffers
    }
    incr wire_y $step
  }
}
puts "$gap_buffers buffers take the westbound select inputs through the gaps"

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
# Each row's pointer flop and clock gate are held in the middle of the
# strip, spread over its SRAM's height, so that the row's latches gather
# round them. Each tile gets its own buffered copy of the write bus. The
# configuration reset reaches each row through the row's own buffer.
set middle [expr {($west_edge + [$column xMin]) / 2}]
foreach sram $srams {
  set name [lindex [split [$sram getName] .] 0]
  set box [$sram getBBox]
  set rows $name.u_config_rows
  set separator .
  if {[$block findInst [format {%s/pointer\[0\]$_DFFE_PN0P_} $rows]] ne "NULL"} { set separator / }
  set pairs {}
  for {set row 0} {[set pointer [$block findInst [format {%s%spointer\[%d\]$_DFFE_PN0P_} $rows $separator $row]]] ne "NULL"} {incr row} {
    lappend pairs [list $pointer [$block findInst [format {%s%sg_row\[%d\].u_clock_gate.u_gate} $rows $separator $row]]]
  }
  if {[llength $pairs] == 0 || "NULL" in [join $pairs]} { error "$name: word pointer cells not found" }
  set pitch [expr {[$box getDY] / [llength $pairs]}]
  set y [expr {[$box yMin] + $pitch / 2}]
  foreach pair $pairs {
    lassign $pair pointer gate
    set row_y [expr {$y - $y % $row_height}]
    $pointer setLocation [expr {$middle - round(12 * $dbu)}] $row_y
    $gate setLocation [expr {$middle + round(2 * $dbu)}] $row_y
    foreach cell $pair {
      $cell setPlacementStatus FIRM
      lappend held $cell
    }
    incr y $pitch
  }

  set loads [dict create]
  foreach latch [get_cells $name.u_config_rows*g_latch.u_latch.u_latch] {
    foreach pin [get_pins -of_objects $latch] {
      if {[get_property $pin lib_pin_name] ne "D"} continue
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set pitch [expr {double([$box getDY]) / $dbu / [dict size $loads]}]
  set x [expr {double($middle) / $dbu + 12.0}]
  set y [expr {double([$box yMin]) / $dbu + $pitch / 2}]
  set index 0
  dict for {net pins} $loads {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list $x $y] -buffer_name ${name}_config_buffer_$index
    set y [expr {$y + $pitch}]
    incr index
  }

  # Configuration reset
  # Left to repair, the reset of RAM tile 3's latches ran through 18 buffers
  # in series from the synchronizer and missed recovery by 2.48 ns at ss
  # (runs/top_signoff.rst). Each row's reset buffer stands beside the row's
  # pointer flop with a buf_4 after it for the row's latches, and the rows
  # of a tile take the reset from one buffer in the middle of the strip, so
  # that repair has only the run from the synchronizer to the four tile
  # buffers left to buffer.
  set reset_x [expr {double($middle) / $dbu - 26.0}]
  set resets [dict create]
  foreach latch [get_cells $name.u_config_rows*g_latch.u_latch.u_latch] {
    if {![regexp {g_row\\?\[([0-9]+)\\?\]} [get_full_name $latch] -> row]} { error "[get_full_name $latch]: no row in its name" }
    foreach pin [get_pins -of_objects $latch -filter "lib_pin_name == RESET_B"] {
      dict lappend resets [list $row [get_full_name [get_nets -of_objects $pin]]] $pin
    }
  }
  if {[llength [lsort -unique [lmap key [dict keys $resets] { lindex $key 0 }]]] != [llength $pairs]} {
    error "$name: latch resets found in [dict size $resets] rows and nets, [llength $pairs] rows"
  }
  set tile_resets [dict create]
  dict for {key pins} $resets {
    lassign $key row net
    set row_y [expr {double([lindex [[lindex $pairs $row 0] getLocation] 1]) / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $reset_x $row_y] -buffer_name ${name}_reset_row_$row
  }
  foreach cell [get_cells $name.u_config_rows*u_reset_buffer] {
    if {![regexp {g_row\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> row]} { error "[get_full_name $cell]: no row in its name" }
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation [um [expr {$reset_x - 6.0}]] [lindex [[lindex $pairs $row 0] getLocation] 1]
    $inst setPlacementStatus FIRM
    lappend held $inst
    set input [get_pins -of_objects $cell -filter "direction == input"]
    dict lappend tile_resets [get_full_name [get_nets -of_objects $input]] $input
  }
  dict for {net pins} $tile_resets {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {$reset_x - 18.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
      -buffer_name ${name}_reset_tile
  }

  foreach buffer [$block getInsts] {
    if {![string match ${name}_config_buffer_* [$buffer getName]] && ![string match ${name}_reset_* [$buffer getName]]} continue
    $buffer setPlacementStatus FIRM
    lappend held $buffer
  }
  puts "$name: [llength $pairs] rows and [dict size $loads] configuration nets held in the west strip, [dict size $tile_resets] reset buffer for the rows"
}

# Configuration reset spine
# With a buffer a tile, repair still strung 15 buffers in series from the
# synchronizer up the strip to RAM tile 3 (recovery -0.64 ns at ss,
# runs/top_signoff.rst), because the reset net also feeds the partitions
# and the controller on the way. A spine of buf_8 cells beside the tile
# buffers, each driving its tile's buffer and the next one up, carries the
# reset up the strip, and repair buffers only the run to its foot.
set spine_loads {}
foreach sram [lreverse $srams] {
  set name [lindex [split [$sram getName] .] 0]
  set tile_buffer ""
  foreach inst [$block getInsts] {
    if {[string match ${name}_reset_tile* [$inst getName]]} { set tile_buffer $inst }
  }
  if {$tile_buffer eq ""} { error "$name: no reset buffer for the rows" }
  lassign [$tile_buffer getLocation] x y
  set loads [concat [list [sta::find_pin [[$tile_buffer findITerm A] getName]]] $spine_loads]
  set spine [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [expr {double($x) / $dbu - 12.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_reset_spine -net_name ${name}_reset_spine_net]
  set spine [$block findInst [get_full_name $spine]]
  $spine setPlacementStatus FIRM
  lappend held $spine
  set spine_loads [list [sta::find_pin [[$spine findITerm A] getName]]]
}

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

# SRAM read data
# A dout pin is rated for 27.6 fF, and its read data runs to the RAM tile in
# the west strip: the first top sign-off run found up to 146 fF on it. Each
# dout pin drives one buffer held in the gap about 17 um off its edge, clear
# of the edge's pin-access rows, and the buffer drives the rest of the net. The buffers are kept once placed, so
# that repair neither removes nor moves them.
set read_buffers {}
foreach inst $srams {
  set sram_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [sta::find_pin [$load getName]] }
    }
    if {![llength $loads]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] <= [$sram_box yMin] ? [$sram_box yMin] - 7 * $row_height : [$sram_box yMax] + 6 * $row_height}]
    set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]read_buffer
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
    set cell [$block findInst [get_full_name $buffer]]
    $cell setPlacementStatus FIRM
    lappend held $cell
    lappend read_buffers $cell $iterm
  }
}
if {![llength $read_buffers]} { error "no SRAM read data buffered" }
puts "[expr {[llength $read_buffers] / 2}] SRAM read data pins buffered at the pin"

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
set scan_chains {{scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]}}
set scan_chain_file $::env(TOP_BUILD)/scan_chains.txt
# The scan ports keep a budget in the user and config modes, where a chain's
# end flops are port registers, so the chains start and end on I/O registers,
# which are clocked apart for pin timing. Ends in the RAM tiles missed the
# port skew limit by 0.10 ns (runs/top_signoff.rst).
set scan_port_flops u_io_tile_*
source flow/common/scan_stitch.tcl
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
repair_design -slew_margin 20 -cap_margin 20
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
detailed_placement -max_displacement {1600 100}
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
