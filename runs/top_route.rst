Top routing: RAM column congestion, clock trunk and route
=========================================================

The placed top overflowed global routing by 205,511 (``runs/top_place.rst``).
This round looked for the cause in the guides of that route, fixed what the
floorplan and synthesis could fix, built the clock trunk and took the top
through routing on views of the partition.

Cause of the overflow
---------------------

Flat synthesis merges the readback of the four RAM tiles. Each readback bit
of the RAM column became one shared gate tree, and 441 of its 907 gates
combined terms from two tiles, some of them 1.4 mm apart. Those wires run
up and down the column, where the only vertical routing is in the two
strips beside the SRAMs, and spill over the SRAMs and partitions. Leaving
these nets out of a global route of the same placement cut the overflow
from 209,875 to 106,177 and the wire length from 4.67 m to 3.40 m.

The upper RAM tiles' configuration logic was placed far below its SRAM.
The word pointer is one chain from the controller through the four tiles
and back, and the write bus and configuration reset reach every latch of
the fabric, so they drew the pointer flops, row clock gates and latches of
RAM tile 3 down to about y = 1,174 um while its SRAM lies at 1,682 to
2,098 um.

Fixes
-----

Each RAM tile's configuration rows are now synthesised as a module of their
own (``SYNTH_KEEP_MODULES``) and flattened afterwards, so that ABC keeps
each tile's readback apart. Each tile's pointer flops and clock gates are
set in a line in the gap under its SRAM, and its latches get a buffered
copy of the write bus and reset from there, all held through global
placement. The strips beside the SRAMs are 60 um instead of 40, each keeps
one met4 strap pair, and met5 is routed without derating, since a 6.9 um
gcell holds only two met5 tracks and a 0.2 adjustment took 35% of them.

The runs below are placements with a global route of the placement, made
in a scratch folder on the partition views of the previous round:

=========================================== ========== ========= ==========
run                                         overflow   clk WNS   hop (ns),
                                                       (ns)      pin to pin
=========================================== ========== ========= ==========
kept run of the previous round              205,511    +0.465    2.065
pointer flops and clock gates held          211,993    +0.765    2.026
and a buffered write bus for each tile      209,875    +0.722    1.686
and 60 um strips                            191,163    +0.718    2.134
and each tile's configuration rows kept     50,715     +0.804    1.756
and fewer met4 straps, met5 not derated     46,794     +0.804    1.756
=========================================== ========== ========= ==========

Clock trunk
-----------

The trunk script (``flow/top/cts.tcl``) was first run with one delay
target for every tap of both clocks. ``cfg_clk`` reaches the RAM column's
latches through the word-row clock gates at about 7.6 ns at ss, so every
``clk`` register was padded to the same arrival, and ``clk`` had 7.1 ns of
insertion and 3.9 ns of skew. The worst paths then were artefacts of the
flow constraints: a scan input timed at the fabric clock into a
partition's first scan flop (-1.389 ns), and the partition view's arc from
its configuration latches to a track output into the next partition
(-0.783 ns), which the held write strobe removes in the flat design. The
flow constraints now give the scan inputs the shift clock's three periods
and cut the views' ``cfg_clk`` arcs through the track outputs, each with
its reason, and each clock's taps are balanced to its own latest arrival.

========================================= ============ ============
at ss, placement parasitics               one target   per clock
========================================= ============ ============
``clk`` insertion, mean (ns)              7.123        4.546
``clk`` skew at the registers (ns)        3.914        0.775
``cfg_clk`` insertion, mean (ns)          7.651        7.651
I/O registers' tap (ns)                   4.216        4.182
setup WNS (ns)                            -1.254       +0.528
hold WNS at ff (ns)                       -0.038       +0.057
========================================= ============ ============

Both ran on partition views written from the partition's clock-tree
database, by hand, because the routed partition was not ready: they record
an insertion of 0.84 ns for ``clk`` and 3.76 ns for ``cfg_clk`` at ss. The
I/O registers' tap, at 4.2 ns, misses the 3.4 ns that the output budget
allows: the ``clk`` pin lies at the far end of the leg, and the trunk
reaches the band under the bottom-left tile through about 2 mm of wire and
five ``clkbuf_16`` nodes.

Global route
------------

With the trunk built, global routing of the top left 84,117 edges over
capacity with met1 derated to 0.6 as in the partition::

    met1            123564        107939           87.35%             6 /  1 / 35586
    met2            229754        124360           54.13%             1 /  6 / 17605
    met3            176985        116179           65.64%             7 /  1 / 18758
    met4            125630         49077           39.06%             3 /  5 / 11379
    met5             35843         18647           52.02%             3 /  0 / 789
    Total           691776        416202           60.16%            20 / 13 / 84117

A first run of the stage with repair at global-route parasitics ran for two
hours without ending and was stopped; the stage now routes and reports
only. Setup stands at -0.44 ns and hold at +0.01 ns. The overflow lies over
the SRAMs, where the RAM input selects gather eight tracks each from the
whole tile row, on both sides. Grouping each select's candidates by
neighbouring tracks is the fix that remains, and it changes the bitstream.

Detailed route
--------------

The detailed router was started on that route with three passes allowed
and no antenna rounds. Its first pass took 34 minutes on six threads and
ended with 824,592 violations, and the run was stopped in the second pass
to give the machine to the partition, so the top has no routed database,
GDS or extracted parasitics in this round. A route of that kind cannot be
cleaned by the router: the RAM column must first lose most of its
overflow.

The first netlist written from the clock-tree database would not compile
in Icarus, because the trunk script gave each new net the name of its
driving buffer, which Verilog does not allow in one scope. The nets now end
in ``_net``.

The picture ``runs/top_cts.png`` shows the top after the clock tree
(``flow/common/picture.tcl`` on the tree stage's database).

Not checked
-----------

No detailed route, extraction, GDS or sign-off run of the top. The clock
figures above rest on placement parasitics and on partition views written
from the partition's clock-tree database, not from the routed partition.
The SRAM figures rest on its typical view alone and are estimates.
