# Scan chains by clock tree and location
# The caller sets scan_chains, a list of {scan_in scan_out} port pairs, and
# scan_chain_file, which receives each chain's length for the shift simulation.
set block [ord::get_db_block]
set chain_limit 400

# Cell that drives a net, or NULL for a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Clock tree root: a port, or the first cell that is no buffer or clock gate
proc clock_root {net} {
  while {[set inst [driver $net]] ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} { error "[$inst getName] inverts a clock, which the lockup rule does not cover" }
    if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|dlclkp|sdlclkp)} $master]} break
    set net [[$inst findITerm [expr {[string match *lclkp* $master] ? "CLK" : "A"}]] getNet]
  }
  return [$net getName]
}

# A flop with a constant D is the first stage of a reset synchronizer
proc first_stage {flop} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL" || [set source [driver $data]] eq "NULL"} { return 0 }
  return [string match *__conb_* [[$source getMaster] getName]]
}

# Flops by clock tree
set groups {}
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { error "[$inst getName] has no rising-edge clock pin" }
  set root [clock_root [$clock getNet]]
  dict lappend groups $root $inst
  dict set roots $inst $root
}
set flop_count [dict size $roots]

# Order within a tree
# Flops are visited in horizontal strips, alternately east and west. A strip
# height of sqrt(2 A / n) for n flops spread over an area A keeps the path
# near its shortest. Synchronizer first stages go to the front of their tree,
# so that no chain ends on one. A caller that sets scan_sides (a list of x
# positions) gets each side between them visited whole before the next, up
# the first side and down the second, so that chains cross each such line
# once a tree.
set die [$block getDieArea]
set strip [expr {sqrt(2.0 * [$die dx] * [$die dy] / $flop_count)}]
set sides [expr {[info exists scan_sides] ? [lsort -integer $scan_sides] : {}}]
set order {}
foreach root [lsort [dict keys $groups]] {
  set keyed {}
  foreach flop [dict get $groups $root] {
    lassign [$flop getLocation] x y
    set side 0
    foreach line $sides {
      if {$x >= $line} { incr side }
    }
    set row [expr {int($y / $strip)}]
    if {$side % 2} { set row [expr {-$row}] }
    lappend keyed [list [expr {[first_stage $flop] ? 0 : 1}] $side $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend order [lindex $entry 4]
  }
  puts "Clock tree $root: [llength [dict get $groups $root]] scan flops"
}

# Chains of near equal length
# A chain that reaches its length on a synchronizer first stage takes one more flop.
set size [expr {($flop_count + [llength $scan_chains] - 1) / [llength $scan_chains]}]
set chains {}
set chain {}
foreach flop $order {
  if {[llength $chain] >= $size && ![first_stage [lindex $chain end]]} {
    lappend chains $chain
    set chain {}
  }
  lappend chain $flop
}
lappend chains $chain
if {[llength $chains] != [llength $scan_chains]} {
  error "$flop_count scan flops make [llength $chains] chains for [llength $scan_chains] port pairs"
}

# Chain ends
# A chain's first and last flops are port registers in the functional modes,
# where the scan ports keep a budget. A caller that sets scan_port_flops (a
# glob of instance names) gets every chain started and ended on such a flop,
# taken from inside another chain on the same clock tree, so that the ports
# stay on the registers that are clocked apart for pin timing.
proc chain_roots {chain} {
  global roots
  set changes 0
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    if {[dict get $roots $previous] ne [dict get $roots $flop]} { incr changes }
  }
  return $changes
}
if {[info exists scan_port_flops]} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach end {0 end} {
      set chain [lindex $chains $index]
      set flop [lindex $chain $end]
      if {[string match $scan_port_flops [$flop getName]]} continue
      lassign [$flop getLocation] x y
      set best ""
      for {set other 0} {$other < [llength $chains]} {incr other} {
        set members [lindex $chains $other]
        for {set position 1} {$position < [llength $members] - 1} {incr position} {
          set candidate [lindex $members $position]
          if {![string match $scan_port_flops [$candidate getName]]} continue
          if {[dict get $roots $candidate] ne [dict get $roots $flop] || [first_stage $candidate]} continue
          set rest [lreplace $members $position $position]
          if {[chain_roots $rest] > [chain_roots $members]} continue
          lassign [$candidate getLocation] candidate_x candidate_y
          set span [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
          if {$best eq "" || $span < $best_span} {
            set best [list $other $position $candidate]
            set best_span $span
          }
        }
      }
      if {$best eq ""} {
        puts "Chain [expr {$index + 1}] keeps [$flop getName] at its [expr {$end eq "0" ? "start" : "end"}]: no listed flop on its clock tree"
        continue
      }
      lassign $best other position candidate
      set chains [lreplace $chains $other $other [lreplace [lindex $chains $other] $position $position]]
      set chain [lindex $chains $index]
      set chain [expr {$end eq "0" ? [linsert $chain 0 $candidate] : [concat $chain [list $candidate]]}]
      set chains [lreplace $chains $index $index $chain]
      puts "Chain [expr {$index + 1}] [expr {$end eq "0" ? "starts" : "ends"}] on [$candidate getName]"
    }
  }
}

# Stitch
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup_count 0
set scan_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set scan_buffer_count 0
set report [open $scan_chain_file w]
foreach ports $scan_chains chain $chains {
  lassign $ports in_port out_port
  if {[llength $chain] > $chain_limit} { error "$in_port: [llength $chain] flops, limit $chain_limit" }
  if {[first_stage [lindex $chain end]]} { error "$in_port: chain ends on synchronizer [[lindex $chain end] getName]" }

  # Chain input, after the port buffer if there is one
  set net [[$block findBTerm $in_port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} { set net [[$buffer findITerm X] getNet] }
  }

  # Lockup latches
  # A negative-level latch on the launching flop's clock holds the bit over
  # the next rising edge, so skew between the two trees cannot race it.
  set lockups 0
  set previous NULL
  foreach flop $chain {
    if {$previous ne "NULL" && [dict get $roots $flop] ne [dict get $roots $previous]} {
      set name scan_lockup_[incr lockup_count]
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      set net $latch_net
      incr lockups
    }
    [$flop findITerm SCD] connect $net
    # Each flop's scan output leaves through a buffer of its own beside it,
    # so that the link to the next flop, which can run across a tile, does
    # not load Q on the functional path: on the clean tiled partition an
    # output flop's Q carried 160 fF (a 300 um link with four diodes), the
    # first 1.27 ns of the worst track output.
    set buffer [odb::dbInst_create $block $scan_buffer_master scan_buffer_[incr scan_buffer_count]]
    set buffer_net [odb::dbNet_create $block scan_buffer_${scan_buffer_count}_x]
    [$buffer findITerm A] connect [[$flop findITerm Q] getNet]
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    set net $buffer_net
    set previous $flop
  }
  if {$lockups > 1} { error "$in_port changes clock tree $lockups times" }

  # Chain output
  # The RTL ties scan_out low. The chain's last net takes over the port
  # buffer's input, or the port itself, and a tie cell left driving nothing is removed.
  set out_term [$block findBTerm $out_port]
  set out_net [$out_term getNet]
  set buffer [driver $out_net]
  if {$buffer ne "NULL" && [regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} {
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $net
  } else {
    set tie_net $out_net
    $out_term connect $net
  }
  set tie [driver $tie_net]
  if {$tie ne "NULL" && [string match *__conb_* [[$tie getMaster] getName]]
      && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
    if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} { odb::dbInst_destroy $tie }
  }

  puts "Scan chain $in_port to $out_port: [llength $chain] flops, $lockups lockup latches"
  puts $report "$in_port $out_port [llength $chain] $lockups"
}
close $report
global_connect

# Every scan flop on a chain
foreach flop [dict keys $roots] {
  if {[[$flop findITerm SCD] getNet] eq [[$flop findITerm Q] getNet]} {
    error "[$flop getName] is on no scan chain"
  }
}
