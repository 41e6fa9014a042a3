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

Second round: the RAM column
----------------------------

The round above blamed the RAM input selects, whose eight candidates were
spread over the whole tile row. Regrouping them to four neighbouring tracks
from each side (commit a90f9a7) left the overflow where it was, so this
round looked at the route itself. Every run below is the flow's own stages
from synthesis or placement to global route, on partition views written
from the partition's clock-tree database (``build/partition/views_cts``),
with global-route parasitics and no repair after the tree.

Two observations decided it. First, nothing routes upward over an SRAM or
a partition: their obstructions take met1 to met4 and met5 runs across
only. The congestion report had almost all of its overflow on edges of
capacity 0 over the SRAMs. Second, 40 congestion iterations instead of 5 on
the same placement made it worse (105,935, wire length 4.78 m against
3.45 m), so the router was not short of effort: the placement asked for
wires that have no room. Walking the congested nets back through their
buffers gave the culprits. RAM tile cells had been spread over the gaps
above and below their SRAM and over both strips, so the tiles' readback,
select codes, write bus and read data ran straight over the SRAM, 1,664
nets crossed the middle of the column, and the clock spine climbed over
the SRAMs at the column's centre.

The fixes, in the order tried:

==================================================== ========== ========= =========== ===========
run (global route, ss setup / ff hold at GR RC)      overflow   wire (m)  setup (ns)  hold (ns)
==================================================== ========== ========= =========== ===========
previous round, spread input selects                   84,117     n/a       -0.44       +0.01
input selects regrouped                                89,298     3.45      -0.09       -0.04
same placement, 40 congestion iterations               105,935    4.78      -4.28       -0.72
rows held in one strip per tile, alternating           86,661     3.61      -0.28       -0.17
each row in the strip of its select codes              111,349    3.77      -0.01       0.00
120 um strips, clock spine in the west strip           89,216     4.07      -0.38       -0.04
gaps kept free of cells                                78,993     4.23      -0.12       -0.14
each tile in one strip with all its track selects      27,279     3.35      -0.25       -0.07
every tile in the west strip                           21,351     3.11      +0.06       -0.20
west strip 200 um, east strip 60 um                    2,556      3.00      -0.64       -0.05
==================================================== ========== ========= =========== ===========

The two steps that counted are these. The crossing-track selects no longer
all sit beside the receiving partition. Each is set at its pin's height at
the west partition's edge, which is the receiving side for westbound
tracks and the sending side for eastbound ones, because the partitions'
pins face each other at the same heights. With the input selects, the
registers and every configuration row in that strip too, only the 64
crossing tracks of each row cross an SRAM, which is the least the
architecture allows. The gaps between SRAMs are held free of cells by
hard blockages and carry only the SRAM pins' wiring. The west strip then
holds all four RAM tiles and the clock spine, so it is 200 um wide, and
the east strip, 60 um, takes the other wiring up the column. The upright
grew from 2,135 to 2,275 um.

The last route's overflow lies at the SRAMs' west edges, where their
port-0 side pins and the bottom-edge pins near the corner are reached::

    met1            158411         85845           54.19%             2 /  1 / 664
    met2            305613        110553           36.17%             1 /  2 / 385
    met3            229291        108632           47.38%             3 /  0 / 1285
    met4            167038         45074           26.98%             1 /  2 / 200
    met5             45269         19434           42.93%             1 /  0 / 22
    Total           905622        369538           40.80%             8 /  5 / 2556

The clock pin now sits at the leg's end nearest the upright, and the I/O
tiles' configuration rows, which run on ``cfg_clk``, no longer share the
port registers' balance group, where their late divided clock had set the
target. In the first run with the second change the I/O tap came to
3.47 ns. The wider column moved the pin 140 um further from the bottom-left
tile, and the last run's tap is 4.21 ns at ss again, against 3.4 ns. That
target was set by 7 port registers that had joined a spine node in the
bottom gap, which the tree reaches through the middle gap. With port
registers held to the root and the band nodes, a run of the clock-tree
stage alone on the last placement (``build/scratch/cts_io``) gives 3.46 ns
at ss for every port register tap, 0.06 ns over.

The floorplan check's chain trace stopped on the new placement, where a
scan flop's output fed a buffer tree shared with functional loads before
the next scan input (chain 5 traced as -1). It now searches buffer trees
breadth first, passes on the last placement and fails on a copy of it with
one scan input taken off its net (chain 6 traced as -1).

``runs/top_global_route.png`` shows the floorplan of the last run
(``flow/common/picture.tcl`` on its global-route database).

The gaps were first held free by hard placement blockages, with their taps
removed. The early sign-off run of CI then counted 12.4% of the rows as
over 15 um from a tap, so the floorplan now cuts the gaps' rows instead
(94 rows), and that floorplan passed the early run and the floorplan
check in a clean checkout (``make ci-flow``). It has not been globally
routed yet.

The detailed router was started on the last global route with three
passes allowed. Its first pass left 21,855 violations, against 824,592 in
the previous round, and the run was stopped in its second pass to give
the machine to the partition. So the top still has no routed database,
extracted parasitics, GDS or sign-off run. The clock figures rest on the
partition's clock-tree views, not the routed partition's.

Fourth round: pin bands, antennas and met5 over the macros
----------------------------------------------------------

Changes ahead of the global route:

- The rows of a 20 um band along each SRAM's west edge and 20 um below its
  south-west corner are cut, so no cell sits in front of the port-0 pins.
  A first version held the band by placement blockages, and the taps under
  them were left outside the rows.
- The I/O registers' clock taps are ``clkbuf_16`` cells at the centroid of
  their registers, one level less than a leaf tree. In a clock-tree run of
  the previous placement (``build/scratch/cts_io2``) every I/O tap came to
  3.05 ns at ss, against 3.46 ns before.
- The eastbound crossing tracks leave the west strip through ``buf_12``
  drivers, and the partitions' track outputs have ``buf_12`` drivers of
  their own.
- The run-time abstracts of the SRAM and the partition give every input
  pin a gate area of 0.06 um2, so that antenna repair sees the nets into
  the macros, and diodes go in on the global routes.

A first global route with these changes added a region adjustment that
was meant to give the band under the partitions more met1 and met3. The
router applies a region adjustment on top of the layer adjustment, so the
band lost capacity instead (met1 resources 137,420 against 166,860), and
the route overflowed by 10,593. Without it the overflow was 1,405, much as
in the previous round.

Why the crossings avoided the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the guides of that route showed that no net crossed an SRAM or a
partition on met5 at all. At x = 1,200 um, the middle of the RAM column,
the guides of every crossing lay in the gaps between SRAMs and in the band,
and the overflow sat on capacity-0 edges over the SRAMs' west parts, where
those detours turned. A route of the 128 crossing nets of one tile row
alone, on met4 and met5 only, in a scratch session
(``build/scratch/heat``), still went round through the gaps with 1,604
edges over. With the SRAMs removed they ran straight across on met5 with
none. With a copy of the SRAM abstract without its met4 obstruction met5
was free again, while a copy without met3 changed nothing:

=========================================== =============== =========
SRAM view, scratch route on met4 and met5   met5 resources  overflow
=========================================== =============== =========
as shipped                                  45,269          1,605
no met3 obstruction                         45,269          1,605
no met4 obstruction                         87,589          0
SRAMs removed                               87,589          0
=========================================== =============== =========

The global router blocks met5 over a macro that obstructs met4, although
neither the SRAMs nor the partitions have any shape on met5. The
run-time abstracts of both now leave met4 out of their obstructions, and
the power grid stage puts the same rectangles back as routing obstructions
after the grid has made its vias to the macros' met4 pins
(``flow/top/pdn.tcl``), so that the detailed router sees what it saw
before. A full global route of the last clock-tree database with that
change, in the scratch session, gave met5 160,501 of resources instead of
45,269 and an overflow of 515 before antenna repair, against 1,405:

================ ============ ========
layer            overflow     overflow
                 before       after
================ ============ ========
met1             486          33
met2             210          52
met3             559          138
met4             130          281
met5             20           11
================ ============ ========

What is left is on vertical capacity-0 edges at pins inside macro
boundaries: the SRAMs' bottom-edge port-0 pins and the partitions' south
pins above the band.

The flow was rebuilt from the floorplan with these views
(``build/top``, partition views from the partition's clock-tree database).
The first global route left 445 edges over: 137 on capacity-0 edges at the
SRAMs' bottom-edge pins, 81 at the partitions' south pins and about 135 in
the band under the east partitions, where every signal between the leg
and the fabric runs east to west. Four scratch routes of the same
clock-tree database (``build/scratch/grt2``, no antenna repair) compared
layer adjustments and congestion iterations:

========================================= ========== ==========
met1 / met3 adjustment, iterations        overflow   wire (m)
========================================= ========== ==========
0.6 / 0.2, 5                              518        2.83
0.6 / 0.1, 5                              211        2.80
0.6 / 0.2, 30                             138        2.95
0.5 / 0.1, 5                              124        2.77
0.5 / 0.1, 30                             0          2.74
========================================= ========== ==========

The flow now routes with 0.5 and 0.1 and 30 iterations. Its global route
has no edge over capacity, and at global-route parasitics the flow
constraints read +0.10 ns of setup at ss and +0.05 ns of hold at ff::

    met1            228280         97360           42.65%             0 /  0 /  0
    met2            312685         91776           29.35%             0 /  0 /  0
    met3            262139         92157           35.16%             0 /  0 /  0
    met4            168141         33509           19.93%             0 /  0 /  0
    met5            160501         23502           14.64%             0 /  0 /  0

Antenna repair on the global routes found 1,608 nets and left 91 after
five passes, with 10,184 diodes. The gate area given to the partition
inputs (0.06 um2, the figure used for the SRAM) is smaller than that of
the input buffers behind them, so this count is pessimistic.

Detailed route
~~~~~~~~~~~~~~

The detailed router was run on that global route (``build/top`` at the
time, partition views from the partition's clock-tree database). It went
from 14,100 violations after the first pass to 5 after the sixth and
stayed there, then two antenna rounds followed. It ended with 15
violations and 72 antenna nets:

- three met4 shorts between the access of SRAM 3's top-edge pins
  (``sram_data1``) and the met4 routing obstructions, whose rectangles
  the pin-access step does not see as the macro's own;
- two met1 spacing violations against the notch obstruction at
  x = 2,270 um, from a cell abutting it. The rows now stop 1 um short of
  the notch.

The flow was then run again from the floorplan on the views of the routed
partition (``build/top_final``, renamed ``build/top`` afterwards). Its
antenna repair stopped twice with ``DPL-0036``: seven diodes of one net
found no place. The SRAMs' input pins sit on their bottom and top edges
and in the west pin band, whose rows had been cut, so their diodes had to
be legalized far away. The pin bands and the RAM column gaps are now soft
placement blockages with their rows and taps kept, and jumpers to a
higher layer are tried before diodes. That route has 9 edges over
capacity on met4, 6,242 diodes and 759 jumpers, 132 antenna nets left
for the rounds after the detailed route; -0.12 ns of setup and -0.02 ns
of hold at global-route parasitics.

The crossing drivers in the west strip are kept from resizing, and they
were kept before their supplies were connected, so every later
``global_connect`` skipped them (``ODB-0383``): 512 supply pins of 128
drivers were on no net in the first routed top. The final stage now takes
the mark off before connecting the supplies and stops on any supply pin
left open; on that database it connected all of them, and without the
change it reported the 512.

Hop table on the first routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed top (the run on the partition's clock-tree views, kept
as ``build/top_explore``) was taken through the final stage, whose
extraction gave SPEF at ss, tt and ff, and the hop table was run on it with
the routed partition's netlist and SPEF (``make hop-table`` with
``CHECKS_TOP_FINAL=build/top_explore/final``, ``tools/hop_table.tcl``).
This top was not built by the committed scripts of its own stages, since
its abstracts and floorplan changed afterwards, so the table shows where
the hop stands and is no result of the final top::

    kind              drivers    hops  worst ns
    inside partition     1024   10780     2.552
    channel               256    2517     1.629
    RAM column            256   10297     2.848
    edge/I/O              128    2197     0.687
      RAM column, into the RAM tile     8003 hops, worst 1.865 ns, 3427 over the limit
      RAM column, across                2294 hops, worst 2.848 ns, 2292 over the limit
    hops over 1.5 ns: 5991
    one-cycle path across the RAM column, worst slack: -0.849 ns
    tracing and timing problems: 8

The hops inside a partition reach 2.55 ns too, so the limit is missed at
the tiles' own track drivers and output stages as much as in the crossing:
the same ``mux2_4`` output stage that drives 377 fF sets the track
outputs' 1.03 ns miss at the partition. Eight drivers of tile (0,1) in each
partition were not traced cleanly (a track that leaves by an outer edge
but reaches an input, or a channel track with inputs on both sides); the
table fails on them as it should.

Route on the routed partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run from the floorplan on the views of the routed partition
(``build/top_final``, scripts of commit 76a5875, seven router threads)
went through the detailed router's 64 passes: 16,544 violations after the
first, then 6,095, 5,419, 822, 100, 24 and 11 to 6 from the ninth pass
on. The six left are the same kinds as before: four met4 shorts and
spacing violations at the top-edge pins of SRAM 3 (x = 1,009 to 1,334 um,
y = 2,098 um), where the pin access meets the met4 routing obstructions,
and two met5 shorts with a supply strap over the gap below SRAM 1
(y = 671 um). After the route 188 nets broke an antenna rule, and the two
antenna rounds were still running when this record was written, so the
final database, GDS and sign-off of this top are not made.

The hop table was taken on this top as its detailed route left it, before
the antenna rounds (the final stage run on ``5_route_unrepaired.odb`` in
``build/top_unrepaired``, then ``make hop-table`` with
``CHECKS_TOP_FINAL=build/top_unrepaired/final``)::

    kind              drivers    hops  worst ns
    inside partition     1024   10780     2.552
    channel               256    2478     1.629
    RAM column            256    7129     2.868
    edge/I/O              128    2184     0.698
      RAM column, into the RAM tile     4835 hops, worst 1.732 ns, 1597 over the limit
      RAM column, across                2294 hops, worst 2.868 ns, 2292 over the limit
    hops over 1.5 ns: 4161
    one-cycle path across the RAM column, worst slack: -0.772 ns

Against the first routed top, the hops into the RAM tiles fell from 3,427
over the limit to 1,597 and the one-cycle path from -0.85 to -0.77 ns,
while nearly every crossing of the column is still over 1.5 ns, and the
hops inside a partition are unchanged at 2.55 ns. The next step is at the
tiles' track drivers and output stages, which carry about 1 ns of every
hop, and the crossing's own wire on met5 over 700 um.

Flat timing of the first routed top (``make flat-timing`` with
``CHECKS_TOP_FINAL=build/top_explore/final``, ``tools/flat_timing.tcl``,
both levels' netlists and SPEF)::

    mode   corner level     setup    TNS       hold    TNS
    user   ss     flat      -3.393  -210.694    0.390    0.000
    user   ss     flat_pin  -2.729   -18.378    4.880    0.000
    user   ff     flat       3.659     0.000    0.070    0.000
    config ss     flat      -0.797   -16.133    0.390    0.000
    config ss     flat_pin  -2.729   -18.378    4.880    0.000
    config ff     flat       0.000     0.000    0.070    0.000
    shift  ss     flat       6.066     0.000   -0.905  -14.731
    shift  ff     flat       6.004     0.000   -0.363   -8.339

The user mode's -3.39 ns lies inside the partition, where the partition
alone reads the same, behind the ECO's ``split4999``. The outputs timed
from the ``clk`` pin miss by 2.73 ns at ss although the I/O taps are at
about 3.0 ns, so the output paths themselves are long. In shift, hold
misses by up to 0.91 ns across the levels, which the top's flow has not
repaired against. This top is not the committed flow's, and the final
top's flat timing is still to be run.

Top on the tiled partition
--------------------------

This round took the top from the floorplan on views of the tiled 1,700-site
partition (802.24 x 952 um). Two changes answer the first top sign-off run
(``runs/top_signoff.rst``):

- LVS: the run-time abstracts carry no met4 obstruction, so the core grid's
  met4 straps ran on over the partitions, with their via stacks down to the
  rails, and touched the partitions' own met4. A temporary met4
  obstruction over each macro now cuts them there during ``pdngen``
  (``flow/top/pdn.tcl``); the met5 straps still land on the macros' met4
  pins (about 1,950 via shapes a partition, against 3,700 with the core
  straps' stacks), and both supplies check connected.
- SRAM read data: each ``dout`` pin now drives one ``buf_4`` held in the
  gap, and the buffer drives the rest of the net (256 pins). With the
  buffers one or two rows off the macro edge, global route took SRAM 1's
  ``clk1`` net across the die and hold read -1.65 ns at ff; about 17 um off
  the edge, clear of its pin-access rows, hold read -0.15 ns.

Global routes (30 congestion iterations, views written one corner a session):

====================================== ========== ======= ======= ===========================
partition views, read buffers          overflow   setup   hold    crossings straight on met5,
                                                  (ns)    (ns)    worst pin to pin (ns)
====================================== ========== ======= ======= ===========================
placed, at the macro edge              313        -2.66   -1.65   103 of 256, 2.97
placed, 17 um off the edge             443        -2.54   -0.15   107 of 256, 2.74
clock-tree stage, 17 um off the edge   286        -2.71   -0.09   121 of 256, 2.91
====================================== ========== ======= ======= ===========================

Most of the overflow is single wires on capacity-0 vertical edges along the
SRAM edges (243 of 286 on met4 in the last run). The setup misses are the
crossings that leave their row over an SRAM, where no vertical layer is
free: a crossing that is not straight on met5 detours through a gap and
takes up to 2.9 ns from pin to pin against the 0.8 ns between the
partition budgets. Assigning each crossing a met5 track by script (route
guides) is the step still to take. The detailed route of the last run was
started on seven threads; it stood at 1,332 violations after 17 passes,
about 10 minutes and 90 violations a pass, and was stopped there to give
the machine to the partition. Its report after the tenth pass
lists 1,547 shorts and 338 spacing faults, 903 of them on met5 and 553 on
met3, 1,719 of the 1,887 between x = 1,000 and 1,300 um: over the west part
of the SRAMs and the strip beside them, among crossing wires, the read
buffers' nets and the westbound gap wires, where the crossings leave met5
for the strip. So the same cause as the setup misses, the crossing wires'
layer and row, also keeps the top's route from converging.

Crossings routed by script
--------------------------

The crossings were taken out of the global router's hands. A trial on the
clock-tree database of the last round (``build/top/5_cts.odb``, the same
views) showed why the router could not be left to it: with the 256
crossing nets routed alone, nothing else on the die and no overflow at
all, 139 of them still left their row or ran on met1 or met3 beside the
SRAMs; one crossing routed by itself ran straight. The capacity dump of
that trial showed met5 free in the crossings' own rows (two or three
tracks a 6.9 um row, one of them taken where a strap runs).

``flow/top/global_route.tcl`` now gives each crossing its own guides: up
the via stack in its driver's cell, across on met5 in the receiver pin's
row, and down to the pin on met3. The met5 capacity of those rows is taken
from every other net (a region adjustment of 1.0 a row), and the global
router routes every other net. The antenna repair, the parasitics and the
reports run in a second step on the saved database
(``flow/top/antennas.tcl``), where the router reads every net's guides in
as routes: in the same run, legalizing the antenna diodes moved a cell on
a net that the router had not routed, and OpenROAD stopped with a
segmentation fault in its net callback.

Trial on the last round's clock-tree database (four threads):

====================================== ========== ======= ======= ===========================
global route                           overflow   setup   hold    crossings straight on met5,
                                                  (ns)    (ns)    worst pin to pin (ns)
====================================== ========== ======= ======= ===========================
router's own crossings (last round)    286        -2.71   -0.09   121 of 256, 2.91
crossings by script                    9          -0.62   -0.14   256 of 256, 0.793
====================================== ========== ======= ======= ===========================

The pin-to-pin figure is the delay from the sending partition's pin to the
receiving one at ss with global-route parasitics, against the 0.8 ns
between the partition port budgets.

Top on the partition of commit 16b4e2d
--------------------------------------

``make -f flow/top.mk top-gds`` on the views of the partition built from
a clean folder (``runs/partition_route.rst``, eighth round). Floorplan to
global route took about ten minutes. Global route: 22 edges over, setup
-0.45 ns, hold +0.04 ns at ss, 254 of 256 crossings straight on met5,
worst crossing 0.879 ns pin to pin.

The detailed route (eight threads) did not converge: from the 10th to the
41st pass it stayed between 230 and 330 violations. Its report after the
40th pass (253 violations), read by layer and place:

- 246 on met5: 183 shorts and 63 spacing faults; 4 on met4, 2 on met2,
  1 on via4.
- 281 of the nets named in them are crossing nets, 26 supply nets, 193
  others.
- 120 lie between x = 1,000 and 1,050 um, where the crossings of all four
  rows meet the column's west edge and turn onto the partitions' pins;
  the rest spread along the column (x = 1,050 to 1,750 um).

The crossing guides hold one met5 track for each crossing, and other nets
may still take half of met5 beside and between the SRAMs (the region
adjustment of 0.5). The detailed router then routes other nets across
those tracks at the column's edge, where the crossings leave met5 for the
pins, and rips them up again each pass. The next step is to keep met5
free of other nets over the crossings' own tracks and their way down to
the pins, rather than by a share of the whole band.

Trial: met5 taken whole at the crossings' ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep other nets off the crossings' via stacks, the met5 adjustment of
two global-route cells at each end of every crossing row was set to 1.0
(the rest as before), and global route was run again from the same
clock-tree database. The crossing rows cover nearly the whole height of
the column, so this took met5 from every net along both of the column's
edges:

=============================== ========== ======= ======= ===========================
global route                    overflow   setup   hold    crossings straight,
                                           (ns)    (ns)    worst pin to pin (ns)
=============================== ========== ======= ======= ===========================
half of met5 at the ends        22         -0.45   +0.04   254 of 256, 0.879
met5 taken whole at the ends    22         -1.27   +0.02   254 of 256, 0.894
=============================== ========== ======= ======= ===========================

The worst path then ran from SRAM 1's ``dout1[9]`` through its read buffer,
which drove 926 fF (3.65 ns of slew) on a way round the column's edge. The
change was taken back. What the detailed router needs is room at the via
stacks themselves, a cell or a track, not a band along the whole edge.

Straps on the met5 track grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route's violations were read once more on a top built on the
placed partition's views (flow of commit dad90c7, ``build/top_early``,
twelve passes of the detailed router at six threads). After the twelfth
pass 196 were left: 105 met5 shorts and 66 met5 spacing faults, 65 of
them between two crossings, 53 between a crossing and another net and 53
between the supply straps and other nets; 102 lay between x = 1,000 and
1,100 um, at the SRAMs' west edge.

The wires of two shorted crossings (``u_ram_tile_0.g_track[27]`` and
``[59]``) showed the cause. Crossing 59 ran on met5 the wrong way, from
y = 613.7 um down to 606.9 um, through the row of crossing 27 at
y = 610.3 um. Its own row (614.1 to 621.0 um) has met5 tracks at 617.1
and 620.5 um, and the VSS strap from 616.64 to 618.24 um closed both:
it overlaps the first and stands 1.46 um from the second, against a
spacing of 1.6 um. The straps were at 13.6 um steps from the core's edge
(5.44 um), 0.34 um off the met5 track grid (1.7 um + 3.4 um steps), so
every strap closed two tracks, and every 13.6 um both tracks of one
6.9 um row were closed. West of the SRAMs, where every strap runs, half
of the crossings' rows had no met5 track at all, and the crossing left
its row or met the strap's end at the SRAM's edge.

``flow/top/pdn.tcl`` now starts the met5 straps on a track (13.26 um
from the core's edge, worked out from the track grid), so that each strap
closes one track and every row keeps at least one. The same trial from
the power grid on:

==================================== ========== ======= ======= ========================================
top on the placed partition's views  overflow   setup   total   detailed route (six threads, 12 passes)
                                                (ns)    (ns)
==================================== ========== ======= ======= ========================================
straps 0.34 um off the track grid    34         -0.94   -1.41   196 violations, 22 min
straps on the track grid             26         -0.30   -0.51   7 violations, 20 min
==================================== ========== ======= ======= ========================================

The seven left were five met5 shorts between a crossing and another net
and two spacing faults with a strap, all at an SRAM's west or east edge.
Setup and total are at global route at ss.

Top on the partition with two ECO rounds
----------------------------------------

``make -f flow/top.mk top-gds`` with the views of the partition built
with two ECO rounds (the flow of commit 908b4ee,
``runs/partition_route.rst``, eleventh round) and the straps on the met5 track grid. Global route: 38 edges over, setup
-1.05 ns, hold +0.05 ns and a total of -2.83 ns at ss; 255 of 256
crossings straight on met5, worst crossing 0.837 ns pin to pin; 490
diodes.

The worst path ends at RAM tile 1's ``port1_data[1]`` register: SRAM 1's
``dout1[1]`` read buffer (a kept ``buf_4`` in the gap above the SRAM)
drives 979 fF, 2.16 ns with 4.0 ns of slew, and the ``mux2i_2`` after it
takes 3.26 ns. The buffer's net joins (1,182, 1,161) um to (998, 978) um,
about 370 um apart, and its guides run round the die's west and south
edges, about 7.5 mm. Of SRAM 1's 64 read-data nets, six have guides of
4 to 7.5 mm and the rest 0.4 to 1.3 mm. The guides' use of each
global-route cell (``build/top/5_global_route.odb``) shows the cause: the
read data leave the gaps westward and turn down the SRAM's west edge to
the RAM tile's read selects, which stand at x = 990 to 1,000 um, and met2
there carries 9 to 18 nets a cell against about 15 tracks, beside the
SRAM's port 0 pins on the same edge. ``-critical_nets_percentage 10`` on
the global route (``build/top_t``) changed no guide of these nets. A
soft placement band of 40 um along the SRAMs' west edge in place of 20 um
(from the floorplan on, same views) moved the read selects to x = 944 to
976 um but left three of SRAM 1's read nets at 7.4 to 7.7 mm, and read
-1.25 ns with a total of -5.85 ns; it was not kept. The fix is to give
the read data their own room where they leave the gaps and turn down the
SRAM's edge; it is not built yet.

Detailed route (eight threads): 3 met5 violations after 64 passes, then
two antenna rounds (198 nets and 700 diodes, then 39 nets and 159
diodes), 15 nets left over the rule, about 75 minutes in all. Its sign-off
run is in ``runs/top_signoff.rst``.

Top ECO
~~~~~~~

The top is repaired at placement and after its clock trees on estimated
wires, and nothing repairs it after routing, so its sign-off run found the
electrical and timing misses of the routes themselves. ``flow/top/eco.tcl``
is an ECO stage on the routed database like the partition's: parasitics
extracted in a session of their own, electrical repair, setup and hold
repair, legalization with the unchanged cells locked, and an incremental
global and detailed route of the changed nets (the bookkeeping is shared
with the partition's ECO in ``flow/common/eco_route.tcl``). The crossings
and SRAM read buffers stay kept, and the crossings keep their met5 routes.

Its first run on the routed top above: on the extraction, setup -2.78 ns
and hold +0.02 ns in the flow's constraints; electrical repair found 664
slew and 16 capacitance violations, resized 476 cells and inserted 237
buffers; setup repair left the worst path at -2.78 ns, SRAM 1's read data
behind its kept ``buf_4`` and its long route; hold repair inserted one
buffer; 2,266 nets were to be routed again. The detailed route stopped in
its second pass with ``DRT-1231``: "Pin u_part_sw/track_south_in[58] does
not have access point", a met2 pin 0.28 by 1.0 um on the partition's south
edge, whose net runs from a ``buf_12`` in the row below. A second run that
also routed again the nets of every partition pin within 20 um of a
changed cell stopped at the same pin in the same pass, so that was not the
cause. The stage is kept in the flow but off by default (``TOP_ECO = yes``
in ``flow/top.mk`` turns it on), and the final database is still the
detailed route's. It writes ``5_eco_placed.odb`` before its detailed
route, for reading the pin's surroundings.

That database showed no changed cell near the pin and the pin's net
(``net3949``, from a ``buf_12`` in the row below) still routed, as were
1,901 of the 2,496 nets at partition pins. A third run routed again every
net at a partition pin, crossings aside (1,459 more nets). Its detailed
route got past the pass where the first two stopped, but converged
slowly: 26,060 violations after the first pass, 2,644 after the seventh
and 2,080 after the twelfth (about 2.5 minutes a pass at eight threads),
where the top's own detailed route had 127 after its seventh. It was
stopped with the session after its thirteenth pass (1,934 violations).

Two more forms were tried on the same repaired placement
(``build/top_ecot``, six threads for the detailed route):

- Every wire taken off, the changed nets' guides from the incremental
  global route and the others' kept: 31,718 violations after the first
  pass and 2,515 after the eleventh, 1,057 of them met5 shorts. The
  incremental global route knows neither the crossings' met5 rows nor
  their region adjustments, so the new guides ran on the crossings'
  tracks. Stopped.
- Every wire and guide taken off, and the repaired placement taken through
  the top's own global route, antenna and detailed route stages again
  under the ECO's names (the form now in ``flow/top/eco.tcl`` and
  ``flow/top.mk``): global route 25 edges over (38 on the top's own),
  then 21,301 violations after the first pass and 48 after the fourth,
  as fast as the top's own route, but from the seventh to the 25th pass
  it stayed between 9 and 33 violations, at about three minutes a pass.
  It was stopped after 90 minutes to free the machine for the top below,
  so what the ECO gains at sign-off is still not known, and the stage
  stays off by default.

Read data and gap wires at the SRAM gaps
----------------------------------------

Three changes were judged at global route from the same floorplan and
partition views as the top above (``build/top_rs``, four threads, about
15 minutes each from placement). The guides of two kinds of net were
counted: the 256 SRAM read nets (read buffer to read select) and the 256
gap wires (the westbound select inputs, buffer to buffer across a gap).

Read selects at the gaps' west mouths. Each read buffer's only load, the
``mux2i`` ahead of the read data register, was held in the west strip at
its gap's own height, the lower SRAM's read data in the gap's lower rows
and the upper SRAM's in its upper rows, so that every read net would run
straight west through its gap. In four columns of 16 rows per gap the read
nets were straight (2 of 256 over 1.5 mm of guides, against 19), but the
block of selects at the mouth filled met1 and met2 there, and a gap wire
of tile 1 (``gap_buffer983``) went round the die instead, 861 fF behind
its ``buf_4``. Spread over eight columns the overflow fell to 20, with 24
gap wires over 1.5 mm.

Gap wires on their own routes. Like the crossings, each gap wire was left
out of the global route and given guides straight along its row,
alternately on met3 and met1, and each row wholly inside a gap gave up
that many tracks to it by a region adjustment. A region adjustment is
taken from what the layer's own adjustment and the obstructions leave:
the first version took more than that at a few edges, and the router
counted 13 million met3 resources (``GRT-0113``, underflow). Without the
underflow (with the selects eight wide as before) the other nets of the
gaps, the read data and the SRAM pins, found no room and climbed to met4
and met5, with 1,550 edges over, and 16 read nets went round the die
again.

=============================== ========== ======= ======= ========== ==========
global route at ss              overflow   setup   total   read nets  gap wires
                                           (ns)    (ns)    > 1.5 mm   > 1.5 mm
=============================== ========== ======= ======= ========== ==========
top above (placer's selects)    38         -1.05   -2.83   19         11
selects at the mouths, 4 wide   25         -3.07   -7.25   2          14
selects at the mouths, 8 wide   20         -2.72   -5.27   1          24
and gap wires on own routes     1,550      -0.85   -2.74   16         5
=============================== ========== ======= ======= ========== ==========

The gaps carry, east to west, the read data of two SRAMs (64 nets), 64
gap wires and the SRAMs' bottom- and top-edge pins, in 59.6 um of height:
about 87 met3 and 87 usable met1 tracks. Whichever of the three sets goes
straight, a few nets of another go round the die, so the cause is the
gaps' capacity, and the fix is structural (taller gaps, which the
upright's height does not leave, or fewer nets through them, which moves
part of the RAM tile to the east strip). None of the three was kept; the
electrical and slack rows of ``signoff/pending`` keep the detours as
their cause.

Top with the configuration reset tree and the I/O leaf tree
-----------------------------------------------------------

The first sign-off run of the top found two misses whose cause lies in the
top's own trees (``runs/top_signoff.rst``). The configuration reset reached
RAM tile 3's latches through 18 repair buffers in series (recovery
-2.48 ns), and the I/O tap drove its 133 registers along the leg with no
tree below it (432 ps of clock slew at tt). ``flow/top/place.tcl`` now
holds each RAM tile's row reset buffers beside their pointer flops with a
``buf_4`` after each for the row's latches, and one ``buf_8`` in the middle
of the strip for the tile's rows. ``flow/top/cts.tcl`` gives the I/O tap a
leaf tree and makes every leaf cluster 12 sinks in place of 20. The
antenna stage runs two diode passes in place of three, because a third
pass stopped in the router's maze route of a gap wire (``GRT-0183``, heap
underflow) on this placement.

The top was built from the floorplan on in ``build/top`` with the flow of
commit 108059c (four threads, eight for the detailed route). Global
route: 39 edges over, setup -0.66 ns, hold +0.06 ns and a total of
-1.75 ns at ss (38, -1.05, +0.05 and -2.83 ns on the flow of commit
908b4ee); 255 of 256 crossings straight on met5, worst crossing 0.837 ns
pin to pin. The detailed route converged to 0 violations, and two antenna
rounds (225 nets and 864 diodes, then 48 nets and 236 diodes) left 17
nets over the rule with no routing violation, about 95 minutes in all.

========================= ============= =============
top                       flow 908b4ee  flow 108059c
========================= ============= =============
global route overflow     38            39
setup at global route     -1.05 ns      -0.66 ns
total at global route     -2.83 ns      -1.75 ns
detailed route left       3 met5 shorts 0
antenna nets left         15            17
========================= ============= =============

Its sign-off run is in ``runs/top_signoff.rst``, third section.

Top with the reset spine and the SRAM clock buffers
---------------------------------------------------

Repair still strung 15 buffers from the configuration reset synchronizer
to RAM tile 3, so ``flow/top/place.tcl`` now lays a spine of ``buf_8``
cells up the west strip and hangs the tiles' row buffers on it. Each SRAM's
port 1 clock pin lay 750 to 910 um from the leaf that drove it, which gave
the RAM tiles' leaves their clock slew, so ``flow/top/cts.tcl`` gives each
of those pins a ``clkbuf_16`` of its own beside its nearest leaf driver
(built with ``add_net`` and ``add_buffer``, because ``insert_buffer``
there stopped with ``EST-0104``).

The flow of commit 8490cfe built the top from placement on, on the same
partition views (four threads, eight for the detailed route). Global
route left 17 edges over (12 of them on met4), with all 256 crossings
straight on met5 and the worst 0.837 ns pin to pin. The detailed route
converged to 0 violations, and the two antenna rounds (270 nets and 781
diodes, then 61 nets and 269 diodes) left 12 nets over the rule. From the
end of placement to GDS took about 85 minutes by the logs' times.

========================= ============= =============
top                       flow 108059c  flow 8490cfe
========================= ============= =============
global route overflow     39            17
detailed route left       0             0
antenna nets left         17            12
========================= ============= =============

This build is the recorded top. Its sign-off run is in
``runs/top_signoff.rst``, last section.
