First sign-off run of the top
=============================

The top had never been through ``signoff run``. The routed top at hand
was the first one, built on the partition's clock-tree views
(``build/top_explore``, flow of commit 76a5875, ``runs/top_route.rst``).
Its final stage was run again with the committed ``final.tcl``, which now
connects the supplies of kept cells, its GDS was streamed with the routed
partition's GDS and the SRAM GDS merged, and ``signoff run`` (1.6d) took it
in every mode with ``-D top_build=build/top_explore``. The RTL in the run
was that of the track-interface change, before the tap buffer of the
crossing select, so the levels, equivalence and bench items judge a newer
RTL than the layout. The point of the run was to learn which classes of
check the top fails, so that they are fixed together with the partition's
and not after it.

The verdict is SIGNOFF FAIL, with 18 groups passing: lock, size, design,
equiv, rtl, placement, grid, bench, coverage, mutants, parasitics,
corners, macros, power (72.6 mW), ir, sdc, constrained and exceptions.
Static IR drop passed with ideal supplies on the met5 pin shapes.

Classes that fail
-----------------

======================= ===================================================== ==========================================
group                   what the run reports                                  cause, and where it is fixed
======================= ===================================================== ==========================================
lvs                     2,542 wires touch a partition's inner met4 and 701    the top routes met4 over the macros; the
                        an SRAM's; VDD and VSS shorted to two SRAM ``din0``   met4 routing obstructions of the power grid
                        pins                                                  stage do not hold the detailed router off
drc                     2,315 m4.2 spacing faults around (1,456, 2,091) um    met4 at SRAM 3's top-edge pins
routing                 3 met4 shorts at SRAM 3's top-edge pins, 1 met1       the six violations left by the router
                        spacing fault at the notch
antenna                 72 nets over the ratio, worst 527 on met1             top antenna rounds not finished
electrical              1,751 pins over the top's 0.75 ns slew limit at ss    diodes and long crossing nets; the SRAM
                        (worst on antenna diodes), 225 over capacitance;      read data must be registered or buffered
                        SRAM ``dout`` pins drive up to 146 fF against 27.6 fF at the SRAM's pins
slack                   setup -4.00 ns on a crossing (``track_east_out[59]``  the track interface, findings 1 to 3;
                        of the north-west partition into the north-east       recovery of the configuration reset into
                        one), recovery -0.79 ns in config into RAM tile 3's   RAM tile 3, and hold of the AXI inputs in
                        latches, hold -1.04 ns in shift on ``s_axi_wdata``    shift, have no repair at the top yet
clocks                  400 ps clock slew at RAM tile 2's read-data           RAM tile leaf tree; port registers of the
                        registers (tt); port skew 1.48 ns against 1.2 in      configuration domain against the fabric's
                        shift
gatesim                 every run from the three random starts stops at       the bench holds ``rst_n`` high at time 0,
                        the first settle: a fabric loop with no delay         so a random configuration can close an
                        oscillates; runs from all ones pass                   inverting loop before the reset
structure, crossings    unused AXI fields, the reset synchronizers, and       listed in ``signoff/efpga_top.toml`` since
                        loop entries that match nothing at the top            this run
levels                  the partition's sign-off run is older than its RTL    a new partition sign-off run
goals                   die 6,223,700 um2 against 5,330,000                   the partition is narrower in the tiled
                                                                              layout
record                  no row for the top in ``runs/signoff.csv``            a full run with ``--record``
======================= ===================================================== ==========================================

The mutants passed (26 of 30 and 14 of 20 caught) with four survivors,
two of them new with the track-interface RTL: the bypass mux's registered
input stuck at 0 in one tile output, and the complement of a crossing
select's insert bit stuck at 0 in RAM tile 3. They are listed in the
README as tests still to write.

Not run here: flat timing and the hop table of this top, which
``runs/top_route.rst`` gives for the same layout.

Sign-off of the top on the partition with two ECO rounds
--------------------------------------------------------

The top built by ``make -f flow/top.mk top-gds`` on the views of the
partition with two ECO rounds (flow of commit 908b4ee; straps on the met5
track grid; ``runs/top_route.rst``), its GDS merged with the partition's
and the SRAMs', went through ``signoff run signoff/efpga_top.toml
--record`` (1.6d, eight jobs, about 12 minutes). Its figures are the
top's first rows in ``runs/signoff.csv``.

The verdict is SIGNOFF FAIL with 20 groups passing, among them equiv,
rtl, bench, coverage, mutants, macros, power (77.9 mW), ir, grid, sdc,
constrained and exceptions. The drc group failed only on its pending row,
which matched nothing: the m4.2 faults at SRAM 3's pins of the first run
are gone. The record group failed the same way, on the row that said the
top had no record. Both rows were removed.

======================= ===================================================== ==========================================
group                   what the run reports                                  cause
======================= ===================================================== ==========================================
routing, lvs            one met5 short, VSS to ``u_part_sw/cfg_write`` at     one of the three met5 shorts that the
                        (765.9, 209.1) um                                     detailed route left after 64 passes
antenna                 15 nets, worst ratio 3,905 on met3 at                 what two antenna rounds after the detailed
                        ``u_part_sw/cfg_rst_n``                               route left (198, then 39 nets)
electrical              2,842 pins over 0.75 ns of slew at ss, 21 over        SRAM read buffers into routes of up to
                        capacitance; worst 1,029 fF on SRAM 1's ``dout1[1]``  7.5 mm round the die, met2 full along the
                        read buffer, 8.05 ns of slew at its load              SRAMs' west edge (``runs/top_route.rst``)
slack                   setup -3.09 ns in user (``u_part_sw`` track output    I/O run from the partition to the leg;
                        to the I/O register ``user_out[12]``), -1.68 ns in    RAM column crossing; the configuration
                        config on a RAM column crossing, recovery -2.48 ns    reset's tree into RAM tile 3; the AXI
                        in config into RAM tile 3's latches, hold -0.036 ns   input hold in shift
                        in shift at ff on ``s_axi_araddr[3]``
clocks                  clock slew 432 ps at tt on 378 of 1,022 pins; port    the top's trees (insertion 5.64 ns mean
                        skew 0.504 ns against 0.5 at RAM tile 1               for clk flops, 7.05 ns for cfg_clk at ss)
gatesim                 every run from the three random starts stops at       as in the first run (pending row)
                        the first settle
levels                  the partition's report says FAIL                      the partition's own open rows
goals                   die 6,922,900 um2 against 5,330,000                   the 802 um partition
======================= ===================================================== ==========================================

The project's own checks on the same final databases:

- ``make flat-timing``: user at ss -2.78 ns (SRAM 1's read data), config
  at ss -4.11 ns setup and -2.48 ns recovery, outputs from the ``clk`` pin
  -4.49 ns at ss (``scan_out[1]`` from a partition flop at 6.6 ns of
  clock latency; ``user_out[30]`` -1.67 ns behind three hold delay
  cells); every ff session and the shift mode pass.
- ``make hop-table``: 347 hops over 1.5 ns; RAM column 2.11 ns eastbound
  and 2.15 ns westbound, into RAM tiles 2.14 ns, edge and I/O 1.85 ns;
  inside a partition 1.37 ns and the channel 1.26 ns pass; the one-cycle
  path across the RAM column -0.078 ns.
- ``make measure``: the partition passes (clk port registers 0.177 ns off
  their mean against 0.3); the top fails, its clk port registers 3.08 ns
  off their mean (RAM tile 1's ``port1_data`` at 6.15 ns against the I/O
  registers at about 3.0 ns).
- ``make -f flow/scan.mk scan-sim``: SCAN PASS on every chain.

Sign-off of the top with the reset tree and the I/O leaf tree
-------------------------------------------------------------

The top built by the flow of commit 108059c (``runs/top_route.rst``, "Top
with the configuration reset tree and the I/O leaf tree"), on the same
partition views and GDS, went through ``signoff run
signoff/efpga_top.toml --record`` twice (1.6d, eight jobs, about 18
minutes each). The first run found the routing and lvs groups failing
only on their pending rows, which matched nothing: the detailed route left
no violation and the met5 short to VSS is gone. Both rows were removed.
The second run, with the config-mode cut below, is the one recorded in
``runs/signoff.csv``. Its verdict is SIGNOFF OPEN: every item that fails
is on the pending list. 22 groups pass, routing, lvs and drc with the
partitions and SRAMs merged among them, as well as equiv, rtl, bench,
coverage, mutants, macros, power (78.2 mW), IR drop, grid, sdc,
constrained, crossings and placement. Open are antenna, electrical,
slack, clocks, exceptions, gatesim, levels and goals.

The user mode's worst path of the run before, from a partition's latch
arc through a track output into an I/O register (-3.09 ns), is cut in
the top's user constraints as in the partition's own: the partition views
keep the arcs from ``cfg_clk`` through the configuration latches to the
track outputs, because they are written without case analysis, while the
held write strobe shuts every word row in this mode. The same cut in the
config mode took its setup misses from 329 endpoints at -1.67 ns to 9 at
-0.54 ns (``signoff run --only timing`` with and without the line, on the
same top), yet sign-off's exception audit reported that it matches no
path. The paths it removes start and end in partition views, which the
audit appears not to count, so the line stays in the config constraints
and the audit's verdict is a row of ``signoff/pending`` that starts with
"tool:". The figures below are from the recorded run, with the line.

======================= ============================== ==============================
group                   flow of commit 908b4ee         flow of commit 108059c
======================= ============================== ==============================
routing, lvs            one met5 short to VSS          clean
antenna                 15 nets, worst ratio 3,905     17 nets, worst ratio 5,922
electrical              2,842 slew pins at ss, 21 cap  2,638 slew pins at ss, 22 cap
setup, user             -3.09 ns (latch arc, I/O run)  -1.43 ns (SRAM 1 read data)
setup, config           -1.68 ns (latch arc)           -0.54 ns (read data register
                                                       to a track input, gap wire)
recovery, config        -2.48 ns, 531 endpoints        -0.64 ns, 325 endpoints
hold, shift at ff       -0.036 ns                      -0.015 ns
clock slew at tt        432 ps on 378 pins             449 ps on 221 pins
port skew (limit 0.5)   0.504 ns                       0.835 ns
power                   77.9 mW                        78.2 mW
groups passing          20                             22
======================= ============================== ==============================

Clock slew is left on the RAM tiles' ``forward_data`` registers (449 ps
at RAM tile 3), and the port skew comes from RAM tile 1's
``forward_data[29]``, 0.835 ns behind the mean. The worst slew and load
are nets that go round the die from the SRAM gaps (12.24 ns at SRAM 2's
``din0[16]``, 982.5 fF on a repair buffer), the class that three trials
at the gaps did not cure (``runs/top_route.rst``).

The project's own checks on the same final databases:

- ``make flat-timing``: user at ss -1.43 ns (SRAM 1's read data), config
  at ss -0.64 ns (the recovery above), user outputs from the ``clk`` pin
  -1.47 ns on all 69 ``clk`` outputs at ss; every ff session and the
  shift mode pass. The partition's exception on readback beside a write
  is now given to each instance in the flat netlist, which took the
  config mode's -4.11 ns readback path off, and ``scan_out`` is judged
  from the ``clk`` pin in the shift mode alone, where it carries data.
- ``make hop-table``: 364 hops over 1.5 ns; RAM column 2.09 ns eastbound
  and 2.13 ns westbound, into RAM tiles 2.39 ns, edge and I/O 1.85 ns;
  inside a partition 1.37 ns and the channel 1.26 ns pass; the one-cycle
  path across the RAM column -0.228 ns (-0.078 ns before).
- ``make measure``: the partition passes; the top fails, its ``clk`` port
  registers 3.31 ns off their mean at ss (three RAM tile registers at 5.9
  to 6.3 ns against the I/O registers at about 3.0 ns).
- ``make -f flow/scan.mk scan-sim``: SCAN PASS on every chain.

Not run on this top: the ECO stage (``runs/top_route.rst``, "Top ECO").

Sign-off of the top with the reset spine and the SRAM clock buffers
-------------------------------------------------------------------

The flow of commit 8490cfe adds a configuration reset spine of ``buf_8``
cells up the west strip and a ``clkbuf_16`` for each SRAM's port 1 clock
pin beside its nearest leaf driver (``flow/top/place.tcl``,
``flow/top/cts.tcl``). Its build (from placement on, the same partition
views and GDS) routed clean with 12 antenna nets left. It first went
through ``signoff run`` without ``--record`` (SIGNOFF FAIL, 21 groups: the
record group failed because its figures were not those of
``runs/signoff.csv``). The same build was then signed off with
``--record`` (signoff 1.6d, seven jobs, about 23 minutes), and it is the
recorded top from here on: its rows in ``runs/signoff.csv`` replace those
of the flow of commit 108059c. Its verdict is SIGNOFF OPEN, 22 groups
passing, the same eight open as before: antenna, slack, clocks,
electrical, exceptions, gatesim, levels and goals.

======================= ============================== ==============================
item                    flow of commit 108059c         flow of commit 8490cfe
                        (recorded before)              (recorded)
======================= ============================== ==============================
recovery, config        -0.64 ns, 325 endpoints        passes
hold                    -0.015 ns in shift at ff       passes, +0.006 ns
clock slew at tt        449 ps on 221 pins             302 ps on 17 pins
port skew (limit 0.5)   0.835 ns                       0.602 ns
antenna                 17 nets, worst ratio 5,922     12 nets, among them 12,331
                                                       against 6,451 at a partition
                                                       input
setup, user             -1.43 ns (SRAM read data),     -2.17 ns (gap wire),
                        52 endpoints                   65 endpoints, 20.92 ns in all
setup, config           -0.54 ns                       -2.17 ns (the same path),
                                                       26 endpoints
electrical at ss        2,638 slew pins, 22 cap        2,757 slew pins, 18 cap
power                   78.2 mW                        78.1 mW
======================= ============================== ==============================

The reset spine and the clock buffers did what they were built for. The
worst setup path moved to another gap wire that went round the die, from
``u_ram_tile_2.port1_data[27]`` through a gap wire to
``u_part_nw/track_east_in[11]``, the class of the SRAM gaps
(``runs/top_route.rst``, "Read data and gap wires at the SRAM gaps"),
which this change does not touch. The worst slew is 10.24 ns at SRAM 1's
``din0[26]``, the worst load 923.5 fF on a repair buffer.

The remaining clock slew is on 17 pins of the AXI slave's registers
(302 ps at ``held_write_data[21]``): they hang on one leaf of the
``cfg_clk`` tap's register tree, a ``clkbuf_8`` whose eight pins spread
over 470 by 280 um (read from the final database). The port skew comes
from ``u_ram_tile_3.forward_data[4]``, clocked at 6.23 ns against a mean
of 5.63 ns at ss among the three port registers that the timing offset
does not list. It ends top scan chain 6 and drives ``scan_out[6]``, and
``u_ram_tile_1.port1_data[1]`` ends chain 5 (read from the final
database and the run's ``sta.tsv``): the chains' last flops become port
registers because the user and config modes keep a budget on
``scan_out``.

The project's own checks on the same final databases:

- ``make flat-timing``: user at ss -2.79 ns (89 endpoints, 67.8 ns in
  all), on the same gap wire into tile (1,0) of the north-west
  partition's output registers; config at ss -0.51 ns on two endpoints,
  readback from a partition's configuration pointer into the AXI read
  data register; user outputs from the ``clk`` pin -1.44 ns at ss; the
  recovery into RAM tile 3 passes (+6.14 ns); every ff session and the
  shift mode pass (hold +0.025 ns at ff). The boundary from edge-tile
  flops to the output registers misses by 0.99 ns at ss.
- ``make hop-table``: 355 hops over 1.5 ns; RAM column 2.06 ns eastbound
  and 2.20 ns westbound (the select 0.84 and 0.96 ns), into RAM tiles
  2.84 ns, edge and I/O 1.92 ns; inside a partition 1.37 ns and the
  channel 1.26 ns pass; the one-cycle path across the RAM column
  -0.141 ns.
- ``make measure``: the partition passes; the top fails, its ``clk``
  port registers 3.17 ns off their mean at ss (RAM tile registers at 6.2
  ns against the I/O registers at about 3.1 ns) and 1.16 ns at ff;
  flat, the ``cfg_clk`` port registers are 0.781 ns off their mean at ss
  against 0.769. Utilization is 15.6% of the top's core.
- ``make -f flow/scan.mk scan-sim``: SCAN PASS on every chain.

Not run on this top: the ECO stage (``runs/top_route.rst``, "Top ECO").

Trial top after release 1.0
---------------------------

The top of the flow of commit 2312007 (``runs/top_route.rst``, last
section) went through ``signoff run`` without ``--record`` (signoff 1.6d,
eight jobs). Its verdict is SIGNOFF FAIL, 21 groups passing. The clocks
group passes on every item: clock slew and port skew no longer fail, and
the group fails only because its pending row now matches nothing. The
record group fails against the recorded top's setup.

======================= ============================== ==============================
item                    flow of commit 8490cfe         flow of commit 2312007
                        (recorded)                     (trial, not recorded)
======================= ============================== ==============================
clock slew at tt        302 ps on 17 pins              passes
port skew (limit 0.5)   0.602 ns                       passes
hold                    +0.006 ns                      +0.078 ns
setup, user and config  -2.17 ns (gap wire),           -3.73 ns (gap wire),
                        65 endpoints in user           54 endpoints in user
electrical at ss        2,757 slew pins, 18 cap        2,199 slew pins, 30 cap
antenna                 12 nets                        14 nets
power                   78.1 mW                        78.5 mW
======================= ============================== ==============================

The worst setup path is again a gap wire round the die, now from
``u_ram_tile_1.port0_data[12]`` to ``u_part_sw/track_east_in[44]``,
the class of the SRAM gaps, which this change does not touch. Which gap
wires go round changes from build to build, so the setup figure of one
build says nothing about the clock changes. This build is not recorded,
and release 1.0 stays on the top of the flow of commit 8490cfe. The own
checks other than scan shift were not run on it.

Gate-level runs of the top with the partitions' netlists
--------------------------------------------------------

From random starts every gate-level run of the top stopped at the first
settle: random configuration latches close inverting loops through
bypassed LUTs, and the partitions were simulated as their RTL, where the
partition's own ``sim.delay_ps`` on its two loop-cut cells does not
reach. At the top ``sim.delay_ps`` applies to the top's own flattened
netlist only; given ``*u_turn`` it stopped with "sim.delay_ps: ``*u_turn``
must match an instance or cell of the final netlist". The partition macro
now takes its routed netlist as its simulation model, together with
``signoff/efpga_loop_cut_cells.v``, which gives the ``a222oi_1`` and
``mux2_4`` kit cells 50 ps. The partition uses those masters only for its
``u_turn`` and ``u_bypass`` cells, and its placement stops otherwise. The
model is used only where the netlist stands in for the partition's RTL,
so the RTL bench keeps its zero-delay cells.

The trials ran ``signoff run --only gatesim`` (``-j 4``) on the
databases of release 1.0 with trial copies of the configuration.

=================================================== ==================== ==========
partition model at the top                          gatesim              wall time
=================================================== ==================== ==========
RTL (recorded)                                      random starts stop   6 min
netlist, ``mux2_4`` alone delayed                   3 of 8 fail to       12 min
                                                    settle
netlist, both cells delayed in ``sim.models``       8 of 8 pass          51 min
                                                    (RTL bench 12 times
                                                    slower)
netlist, both cells delayed in the macro's model    8 of 8 pass          55 min
=================================================== ==================== ==========

No run failed on a mismatch. A single run took 185 to 437 s, within the
20 minutes that ``patience = 4`` allows. The configuration was then
changed to the last row. It has not yet run on a top built with the split
RAM tile.

Sign-off of the split-tile top before its antenna rounds
--------------------------------------------------------

The top of commit 130e968 (RTL of commit af23888 with the clk-edge reset,
RAM tiles in west and east halves; ``runs/top_route.rst``, "Met5 over the
RAM column closed by obstructions") routed with 0 violations. The flow's
two antenna rounds that follow the route reroute every touched net and
had not ended when this section was written, so the detailed route's own
database (``5_route_unrepaired.odb``, with the diodes of the global-route
stage only) was given fill and the final stage (``flow/common/final.tcl``)
outside the Makefile in a separate build folder, its GDS was streamed as
``flow/common/gds.mk`` does, and ``signoff run`` (1.6d, six jobs, about 24
minutes) took it with ``-D top_build=`` that folder. The run was not
recorded: the database is not what ``make top-gds`` builds. The steps, with
``build/top_unrep`` holding copies of the top's netlist, run-time views,
scan chain list and ``5_route_unrepaired.odb``:

::

  # OpenROAD, on build/top_unrep/5_route_unrepaired.odb
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  write_db build/top_unrep/5_route_filled.odb
  # then
  LEVEL_BUILD=build/top_unrep LEVEL_DESIGN=efpga_top LEVEL_ROUTING_LAYERS=met1-met5 \
    LEVEL_ROUTED=5_route_filled openroad -no_init -exit flow/common/final.tcl
  # the GDS by the stream_gds macro of flow/common/gds.mk, then
  signoff run signoff/efpga_top.toml -j 6 -D top_build=build/top_unrep --out build/signoff/top_unrep

The verdict is SIGNOFF FAIL with 22 groups passing: lock, size, design,
equiv, structure, placement, crossings, grid, rtl, parasitics, corners,
constrained, sdc, routing, lvs, power (77.95 mW), bench, macros, ir,
coverage, drc and mutants. The reset crossing (``rst_n`` to the clk
synchronizer's first stage) passes in the crossings group.

=================== ================================== ================================
item                release 1.0's top (recorded, RTL   this top (not recorded)
                    before the reset change)
=================== ================================== ================================
routing, drc, lvs   pass                               pass, 0 violations
clocks              302 ps slew on 17 pins, port skew  passes every item; fails only on
                    0.602 ns                           its pending row, now removed
setup, user at ss   -2.17 ns, gap wire round the die   -1.10 ns, 51 of 3,575 endpoints,
                                                       partition track to an I/O output
                                                       register on the early clock tap
setup, config       -2.17 ns                           -0.40 ns, 2 endpoints, scan_in[0]
                                                       to u_part_sw/scan_in
hold                +0.006 ns                          +0.037 ns
electrical at ss    2,757 slew pins, 18 cap            1,276 slew pins (854 on diodes),
                                                       no cap; 3 scan inputs unbuffered
antenna             12 nets (after two rounds)         253 nets (before the rounds)
exceptions          tool row                           the same tool row, tried again
die area            6,922,900 um2                      7,266,900 um2
power               78.1 mW                            77.95 mW
=================== ================================== ================================

The electrical group also finds a new fault: ``scan_in[5]``, ``scan_in[6]``
and ``scan_in[7]`` reach the first flop of their top chain with no buffer,
since the top's chains are stitched after the port buffers go in
(``flow/top/place.tcl``). The slew misses are mostly the pins of diodes
put in after repair, on nets that repair sized without them; the worst,
1.49 ns, are the eleven diodes of ``net9971``.

The own checks on the same final netlist: scan shift passes through all
eight chains (``make -f flow/scan.mk scan-sim`` with the top netlist
given, 0 bits wrong) and the four-state check passes on both final
netlists.

Sign-off of the top with the AXI slave's own clear
--------------------------------------------------

The top built by ``make top-gds`` from the flow of commit a4ac95f on the
RTL of commit bee8520 (``runs/top_route.rst``, "Build of the top with the
AXI slave's own clear") went through ``signoff run
signoff/efpga_top.toml -j 14 --record`` (1.6d, 14 minutes). The partition's
own run was recorded first on the same RTL (``-j 4``, 49 minutes), since
the top's lvs and levels groups read its report: a first top run made
while the partition's run was still going stopped in lvs on "nothing
shows that this macro is clean", and its figures (power 52.4 mW without
the partitions' own) were overwritten by the second.

Both levels end SIGNOFF OPEN: every failed item has its pending row.

- Partition: 23 groups pass, gatesim among them (8 of 8; it failed on a
  run control assertion from the all-ones start on the previous record)
  and electrical. Open: 1 antenna net, 3 track outputs late by up to
  0.014 ns at ss, 14 clock pins at 209.66 ps of slew at tt, the loop cuts
  of the tool (677 arcs) and the die area.
- Top: 23 groups pass, among them routing, drc, lvs, clocks, crossings
  (the ``rst_n`` reset crossing), constrained, ir (0.076%), power (78.20
  mW), bench, coverage and mutants (29 of 30, 20 of 20).

=================== ================================== ================================
item                top of commit 130e968 (not         this top (recorded)
                    recorded, before antenna rounds)
=================== ================================== ================================
routing, drc, lvs   pass, 0 violations                 pass, 0 violations
setup, user at ss   -1.10 ns, 51 of 3,575 endpoints    -1.26 ns, 51 of 3,575 endpoints,
                                                       the same class of path
setup, config       -0.40 ns, 2 endpoints              -0.085 ns, 1 endpoint, scan_in[0]
                                                       to u_part_sw/scan_in
hold                +0.037 ns                          +0.066 ns
electrical at ss    1,276 slew pins (854 on diodes);   2,289 slew pins, most on diodes;
                    3 scan inputs unbuffered           the scan inputs buffered
antenna             253 nets                           185 nets
exceptions          tool row                           the same tool row, tried again
die area            7,266,900 um2                      7,266,900 um2
power               77.95 mW                           78.20 mW
=================== ================================== ================================

The slew misses are the subject of ``runs/top_route.rst``, "Slew at the
ends of long nets": the diodes sit at the far ends of long nets routed on
met1 and met2, and the electrical repair of the flow sees those nets only
at placement RC. The setup miss in user is the path from a partition's
track output through the I/O tile's output select to its output register,
which the early clock tap (design review R16) clocks at 2.93 ns at ss,
about 1.1 ns ahead of the partitions' clock pins.

The gate-level runs of the top still stop at the first settle from random
starts (its pending row). The exception audit's tool row was tried again
in this run and stands.
