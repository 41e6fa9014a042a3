Specification
=============

The Hitching block is the embedded FPGA fabric of a motor-control and
fieldbus SoC, built in sky130hd for a 78 MHz fabric clock. The fabric is a
4x4 grid of logic tiles with a column of four block-RAM tiles between its
second and third columns, so the routing grid is five columns wide and four
rows high. We build it in two levels. The partition ``efpga_partition`` is
a 2x2 array of logic tiles, hardened once and placed four times with one
orientation, one abstract and one budget set. The top ``efpga_top`` holds
the four partitions, the RAM column with its four SRAMs, the I/O registers
along the bottom, and the configuration controller with its AXI4-Lite slave
in the lower leg of the L-shaped outline.

The layout follows the replicated-tile, fixed-placement method of the
tactical cell paper, *An improved "soft" eFPGA design and implementation
strategy* (Aken'Ova, Lemieux and Saleh, section "Imposing Layout
Structure"), which the review below summarizes in its section "Tactical
eFPGA". One piece of the fabric is synthesized and laid out once and then
repeated, and connections between tiles shrink to short hops of known
length. The architecture-specific cells of that paper are not available to
us, so every multiplexer here is built from sky130hd cells. The fabric is
of the island-style (mesh) kind described in *A review on embedded field
programmable gate array architectures and configuration tools* (Bouaziz,
Obeid, Chtourou and Abid, section "eFPGA architectures and topologies"),
with single-length tracks, a switch box in each tile and a crossbar in
front of the LUTs.

Ports, registers, the bitstream and frame layouts, reset behaviour and the
outcome where requests meet are specified in the interface specification.
This document refers to its sections and does not repeat them.

Logic tile
----------

A tile holds a cluster of ``LUTS_PER_TILE`` (N) fracturable 6-input LUTs.
Each LUT gives one 6-input function (O6), or in split mode two 5-input
functions of shared inputs (O6 and O5). Each of the 2N outputs has a flop
and a bypass bit, and the tile drives all 2N outputs onto its switch box
and back into its own crossbar. The carry chain takes one bit per LUT
(propagate from O6, generate from O5) and a carry-in from the crossbar or a
constant. Its sum can replace O6 ahead of the flop. The carry-out leaves
the tile only through the output stage of the last O5, so it has a flop and
a bypass like the other outputs. There is no dedicated carry wire between
tiles, and a wide adder chains through routing. The chain has ripple
semantics (interface, section "Carry chain"), but the RTL may use
lookahead, because eight ripple stages do not fit the one-cycle path at the
slow corner.

The routing is single-length, with W = 32 tracks on each tile edge in each
direction. The switch box drives 128 outgoing tracks, each from a 4:1
multiplexer over the track of the same index on the other three sides and
one tile output. Code 0 selects the tile output, so a cleared tile connects
no track to another. At N = 8, tile output o drives, when selected, the
tracks whose index is o or o + 16, two on every side. The crossbar drives
the 6N LUT pins and the carry-in, each from a 16:1 multiplexer over four
tile outputs and twelve of the 128 incoming tracks. The subsets are spread
so that every tile output reaches every LUT and every incoming track
reaches at least two LUTs. The codes are in the interface, sections "Switch
box" and "Crossbar".

W is set by the RAM tiles. A RAM tile takes its 53 inputs from the tracks
that cross beside its SRAM, 32 in each direction. With W = 16 only 32
tracks would cross, fewer than the inputs of one write, so 32 is the
smallest power of two that serves.

Multiplexer structures
~~~~~~~~~~~~~~~~~~~~~~

The multiplexers decide both the cell count and the one-cycle path, so we
chose their structure first. The tactical cell paper finds the switch
multiplexers to be over 60% of the delay overhead of a fabric built from
generic cells (section "Architecture-Specific Cells"), and our estimates
agree. Built as mux4 trees, a 32:1 crossbar takes 3.0 ns and a LUT6 4.35 ns
at the slow corner, and the one-cycle path comes to about 15.6 ns against a
12.82 ns period.

Every crossbar and switch-box select comes from a configuration latch and
is static while user logic runs. We decode each of them to one-hot form off
the path, so the data passes only AND-OR levels of a22oi and nand2 cells,
at about 0.45 ns a level against 1.2 to 1.4 ns for a mux4 cell. The LUT's
inputs are on the path, so it decodes them in pairs and selects one of its
64 bits through three AND-OR levels. Decoded multiplexers are large,
though. At 32:1 in the crossbar and 8:1 in the switch box the tile grew to
about 7,700 cells, which is why the crossbar is 16:1 and the switch box
4:1.

The table gives the planned tile at N = 8. Delays are slow-corner estimates
with small loads, and the cell counts are the plan's estimates. The
configuration bits follow the tile frame of the interface, 92N + 261 bits
in all.

.. list-table:: Tile at N = 8
   :header-rows: 1
   :widths: 26 30 12 10 22

   * - unit
     - structure
     - delay (ns)
     - cells
     - configuration bits
   * - 8 LUTs
     - inputs decoded in pairs, three AND-OR levels
     - 3.0
     - 600
     - 520 (512 table, 8 split)
   * - crossbar, 49 outputs
     - 16:1, two one-hot AND-OR levels
     - 1.9
     - 1,130
     - 196
   * - switch box, 128 outputs
     - 4:1 one-hot, track driver
     - 1.2
     - 900
     - 256
   * - carry chain, 8 bits
     - lookahead
     - 1.6
     - 60
     - 9 (8 sum selects, carry-out select)
   * - output stage, 16 outputs
     - scan flop, bypass select, output driver
     - 0.65 + 0.95
     - 50
     - 16 (bypass)
   * - configuration store
     - latches, word pointer, clock gates
     -
     - 1,060
     -
   * - readback and buffers
     -
     -
     - 800
     -
   * - tile
     -
     -
     - 4,600
     - 997 in 32 word rows

The track interface (section "Track interface") adds to each tile a
receiver on each of its 128 incoming tracks, a merge cell ahead of each of
its 128 track drivers and a driver on each of its 16 outputs. The counts
above leave these out.

A partition is then about 18,500 cells and 170,000 um2 of cell area, and
the whole design about 86,000 cells with the top's 12,000. Each step of N
moves the total by about 7,000 cells (79,000 at N = 7, 72,000 at N = 6).
N is set within 6 to 10 to bring the whole design nearest the 76,000 cells
of the requirements. The first synthesis, at N = 6, 7 and 8, put N = 8
nearest, so the RTL is built at N = 8 (run record *First synthesis and the
cluster size*).

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - configuration controller
     - AXI4-Lite slave on ``cfg_clk``, the registers of the interface,
       frame sequencing, CRC-32, the write strobe register
       (``u_write_strobe``)
   * - run control
     - ``CONTROL.RUN`` taken into the ``clk`` domain, the bypass enable and
       user reset registers (``u_bypass_enable``, ``u_user_reset``)
   * - RAM tile (4)
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind a wrapper with a
       buffer on each read data pin, and two halves (``u_west``,
       ``u_east``) in the strips beside it. Each half has the 8:1 input
       selects and input registers of its own inputs (32 west, 21 east), a
       pair of read data registers, a crossing select on each of its 32
       crossing tracks that can put read data on it, and its own
       configuration rows
   * - I/O tile (4)
     - for the bottom tile of each logic column, 16 input registers, 16
       output registers and one interrupt register on the leg beside their
       pins, and the 32:1 track selects of the output registers under the
       tile
   * - clocking and reset
     - ``cfg_clk`` divider with its test multiplexer, ``cfg_phase``, a
       reset synchronizer for each clock, clock-gate and latch wrappers

The RAM tile has no switch box. The tracks of each tile row cross straight
over its SRAM, so a hop from the left pair of partitions to the right pair
spans the SRAM, and the one-cycle path holds between those tiles too. Each
crossing track passes one non-inverting select beside the partition that
drives it, which can put a registered read data bit on the track in place
of the passing signal (section "Track interface"). That select is part of
the hop. A read takes three cycles from the address register to data on
the tracks (interface, section "Read pipeline"), within the four allowed.
The SRAM has a typical-corner Liberty model only, so all SRAM timing
figures are estimates, taken with a 10% derate.

The RAM tile is split along its data flow, because only met5 crosses an
SRAM and the gaps between SRAMs are narrow. The west half takes port 0
enable, write, address and write data bits 0 to 20 from the eastbound
tracks and drives the SRAM's port 0 pins on its west edge and the west
part of its bottom edge. The east half takes write data bits 21 to 31 and
port 1 (enable and address) from the westbound tracks and drives the port 1
pins, most of which lie on the SRAM's east edge. Its 11 write data input
registers reach ``din0`` through the gap below the SRAM. We split the
write word this way because each half's inputs share its 32 tracks, in
groups of eight, and 43 port 0 inputs on the 32 eastbound tracks could not
all be independent. With 32 inputs in the west and 21 in the east, every input can
have a track of its own (interface, section "Inputs"). Each half puts
read data on its own crossing tracks from its own copy of the two read
data registers, and each SRAM read bit is buffered beside its pin
(``u_sram.g_read[i].u_port0_buffer`` and ``u_port1_buffer``, ``buf_8``)
and reaches both copies, so it crosses its gap once.

When port 0 writes and port 1 reads one address in the same cycle, the
macro gives no defined result. The east half compares the port 0 address,
enable and write bit from the west half's input registers with its own
port 1 request, and on a match it leaves port 1 of the SRAM idle. It then
sends the west half two registered flags (port 1 read, forward). Each half
also keeps its own write data bits for one more cycle in a forward
register (``forward_west``, bits 0 to 20, and ``forward_east``, bits 21 to
31) and sends them to the other half over the SRAM, so that both port 1 read data registers load the
whole word being written. For the same reason there is no byte mask.
Forwarding a whole word after a masked write would return bytes that were
never stored, so each write stores the whole word, and no requirement asks
for byte writes.

Configuration
-------------

Configuration bits are latches (a wrapper around
``sky130_fd_sc_hd__dlrtp_1``) in 32-bit word rows. Each tile is one frame
of F word rows. Each grid column is a chain of frames loaded from the top
down. A one-hot word pointer, a chain of flops with one per word row, runs
down the column, and the row that holds it captures the broadcast write bus
through its own clock gate. A word takes two ``cfg_clk`` cycles. In the
first, the controller drives the word and ``cfg_write``, and the clock gate
of the row that holds the pointer samples the enable while ``cfg_clk`` is
low. The gate opens at the edge that ends the first cycle, the row's
latches are transparent for the high phase of the second cycle and close at
its falling edge, and the pointer moves at the end of the second cycle.

Each partition takes the write bus into a rank of 32 flops at its boundary
(``g_wdata[j].u_rank``, ``dfxtp`` cells on ``cfg_clk``, the clock of the
word pointers). The rank loads at every edge, so it takes the word at the
edge that ends the ``cfg_write`` cycle, the same edge at which the row
opens, and the latches follow the rank until they close half a cycle later.
The timer checks a positive latch at its closing edge, so that half cycle is
timed without an exception. With the rank and the reset stage (section
"Configuration reset"), every configuration input of the partition ends on
the ungated ``cfg_clk`` tree, at a rank flop, the reset stage, a pointer
flop or a clock gate's enable. The latches behind the word-row clock gates,
whose clock arrives well after the flops' clock, are no longer port
registers of the partition. The RAM and I/O tiles at the top take the word
straight from the controller's register, which holds it through the second
cycle (assertion ``word_held_after_write``).

After each frame the controller compares the CRC-32 of its data words with
the CRC word that follows it in the bitstream. A mismatch is recorded
(``CRC_ERROR``, ``ERROR_FRAME``), and user logic is not released until a
complete load ends clean. A load that stops inside a frame leaves
``CONFIG_VALID`` clear for the same reason. Readback uses the same pointer
and returns the selected row over an AND-OR bus that merges down each
column. Only one token is in the fabric at a time, so the merged bus always
carries one row, and readback needs no storage of its own.

``rst_n`` clears the configuration latches through the stages of section
"Configuration reset" below, a full ``clk`` cycle after user reset is held,
so that no latch that selects or drives a RAM tile's input changes while
the tile's input registers still take requests. The fabric then starts in
the cleared state, which has no loop through a LUT and no track connected
to another.

The bitstream has 16 tile frames, 4 I/O frames and 4 RAM frames, each
followed by a CRC word (interface, section "Columns and frames"). An I/O
frame is 3 words (17 select fields of 5 bits). A RAM frame is 11 words (53
input codes and 64 track selects of 3 bits each), and the RAM tile has 53
inputs because writes are whole words. The west half's 192 bits fill rows
0 to 5 and the east half's 159 bits take rows 6 to 10, so that each half's
rows stand in its own strip. A tile frame has F = ceil((92N + 261)/32)
words, and the bitstream is 16(F + 1) + 16 + 48 words. At two ``cfg_clk``
cycles a word, the load at N = 8 takes 30 us.

======= ===== ============ ==== ================ ====== ===============
N       LUTs  tile bits    F    bitstream words  kbit   ``cfg_clk``
                                                        cycles
======= ===== ============ ==== ================ ====== ===============
6       96    813          26   496              15.9   992
7       112   905          29   544              17.4   1,088
8       128   997          32   592              18.9   1,184
9       144   1,089        35   640              20.5   1,280
10      160   1,181        37   672              21.5   1,344
======= ===== ============ ==== ================ ====== ===============

Clocks, resets and modes
------------------------

``clk`` enters on the bottom edge of the leg. ``cfg_clk`` is ``clk``
divided by two in the leg, and it clocks the AXI slave, the controller,
the word pointers, the partitions' write-bus ranks and reset stages, and
the word-row clock gates. The two clocks have a fixed phase and are timed
together. ``cfg_phase`` tells the SoC's AXI master which ``clk`` edges are
``cfg_clk`` edges (integration notes). In test mode a clock multiplexer
replaces ``cfg_clk`` by ``clk``, so all scan flops shift on one clock.

``rst_n`` resets everything and clears the configuration. It reaches only
the first stage of a two-flop synchronizer on ``clk``, and every reset
follows from that synchronizer on ``clk`` edges, in the order of the
interface, section "Reset edges": user reset first, the configuration
reset a cycle later. So no ``clk``-domain register takes a value that
``rst_n`` changed between two edges, and no SRAM input changes between
two edges. The user reset
holds only the ``clk`` domain (tile flops, I/O and RAM tile registers)
while the configuration store and the AXI slave keep working, and it
follows ``CONTROL.RUN`` (interface, section "Clocks and resets"). It is
synchronous, gated into the D input of each user flop. That lets the
``config`` mode hold it by case analysis, which makes the D inputs of the
user flops constant and removes all paths from configuration latches into a
user flop.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - mode
     - clocks (ns)
     - held by case analysis
   * - ``user``
     - ``clk`` 12.82, ``cfg_clk`` 25.64
     - write strobe 0, which shuts every word-row clock gate,
       ``test_mode`` 0 and ``scan_en`` 0
   * - ``config``
     - ``clk`` 12.82, ``cfg_clk`` 25.64
     - user reset asserted, bypass enable 0, ``test_mode`` 0 and
       ``scan_en`` 0
   * - ``shift``
     - 40.0 on both clock trees
     - ``test_mode`` 1, which shuts the word-row clock gates and holds
       every reset stage released, and ``scan_en`` 1

At the top the held points are the outputs of three registers that are
instantiated as kit flops (``u_config_controller.u_write_strobe``,
``u_run_control.u_user_reset`` and ``u_run_control.u_bypass_enable``), so
that the constraints name them directly and not by names that synthesis
makes up. The bypass enable's multicycle path (section "User logic
release") starts at its flop too. In the partition's own modes the same
points are the ports ``cfg_write``, ``user_rst_n`` and ``cfg_bypass_en``.

Because the ``config`` mode does not time latches into user flops, the user
reset must not be released earlier than two ``cfg_clk`` cycles after the
last write strobe. The controller refuses ``CONTROL.RUN`` until the CRC
word of the last frame has been taken, which is at least one word slot
after the last strobe, and the testbench asserts the rule.

The path exceptions of the sign-off modes are listed below. The case
analysis of each mode is in the table above, and the loop cuts have a
section of their own (section "Loop cuts"). The constraints give each
reason again beside its exception.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - exception
     - modes
     - reason
   * - multicycle path of 4 for setup and 3 for hold from the bypass
       enable (partition port ``cfg_bypass_en``, at the top from
       ``u_run_control.u_bypass_enable`` through the partition pins)
     - ``user``, ``config``
     - The enable rises four ``clk`` cycles before the user reset is
       released and falls when it is asserted, and the user reset holds
       every user flop's D at 0 meanwhile (section "User logic release").
   * - false path from the partition's configuration latches to its track
       outputs
     - ``user``, ``config``
     - The latches change only while user reset is held, so nothing that
       they send out on a track is captured. The assertions
       ``no_write_while_running`` and ``release_after_last_write`` check
       it.
   * - false path through a latch's D input to ``cfg_rdata_out``
       (partition)
     - ``config``
     - A row is open in the cycle after its write strobe, and the
       controller never samples readback in the strobe's cycle or the one
       after it (assertion ``readback_outside_write``). Readback of a
       closed latch stays timed from its gate.
   * - false path from the RAM tiles' latches to the partitions' east and
       west track inputs (top)
     - ``config``
     - A RAM frame being written passes its data through the crossing
       selects, while the partitions' flops take only 0 under the user
       reset, which is released at least two ``cfg_clk`` cycles after the
       last write.
   * - false path from ``cfg_clk`` through the partitions' track outputs
       (top)
     - ``user``, ``config``
     - The partition views keep the arcs from ``cfg_clk`` through the
       configuration latches to the track outputs, because they are
       written without case analysis. These are the paths that the
       partition's own latch exception cuts, for the same reason.
   * - ``set_max_delay`` of 6.0 ns without clock latency and no hold
       check on ``rst_n`` (top)
     - every mode
     - ``rst_n`` is asynchronous and enters only the first stage of the
       ``clk`` synchronizer.

The placement, clock tree and routing stages repair against one flow
constraint file at each level. The partition's holds only ``test_mode``,
so that repair sees the paths of both the ``user`` and the ``config`` mode.
It cuts two sets of latch paths that only the flow needs, each with its
reason in the file: latch outputs into flops, which neither mode captures,
and latch D inputs, because a latch that borrows reports no slack and
setup repair made no progress on them. The sign-off modes time both under
their own case analysis. The top's flow constraints are the ``user`` mode
with ``scan_en`` left free, so that the shift paths are repaired for hold
as well. ``scan_en`` and ``scan_in`` then get three fabric periods for
setup, since they carry data only under the 40 ns shift clock, and the
partition views' arcs from the configuration latches to the track outputs
are cut, because the held write strobe shuts every word row.

The partition's ECO stage repairs the routed database against the same
flow constraints, in two rounds. The first repairs the detailed route on
its extraction, and the second repairs the first round's database on that
database's own extraction, because repair times the nets that it changes
without their wires and the first round's new routes came out slower.
Each round puts antenna diodes on the routed nets first, then repairs
slew, capacitance, setup and hold, with clock buffers and ``buf_1`` kept
out of the data repair, and routes only the changed nets again. The
router's pin access of an unchanged cell can change when a new cell lands
beside it (``DRT-1231``), so the nets of every cell that abuts a changed
cell are routed again too. The shift constraints cannot be read in the ECO
session, so shift hold is left to sign-off. The top has an ECO stage of the
same kind, which is off by default (``TOP_ECO = yes`` turns it on), so the
top's final database is its detailed route's.

Configuration reset
~~~~~~~~~~~~~~~~~~~

The configuration reset is asserted and released on ``clk`` edges, in the
stages below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - stage
     - cells
     - assertion, release and loads
   * - ``clk`` synchronizer
     - ``u_clocking.u_clk_reset_sync``, two flops on ``clk`` with
       ``rst_n`` at the first stage's D, and an ``or2`` with
       ``test_mode``
     - Falls after F+1 and rises after R+1 (interface, section "Reset
       edges"). Drives the run control's D inputs and ``cfg_hold``, and
       through them the AXI slave's clear.
   * - hold
     - ``u_clocking.cfg_hold``, two flops on ``clk``
     - Falls after F+3 and rises after R+3. Clears the next stage at once,
       stops the divider low, holds ``cfg_phase`` at 0 and keeps the run
       control in reset, so that a short low of ``rst_n`` cannot turn the
       bypasses on again before ``CONTROL.RUN`` clears.
   * - configuration stage
     - ``u_clocking.u_cfg_reset_sync``, a ``dfrtp`` on ``cfg_clk`` with D
       tied to 1, and an ``or2`` with ``test_mode`` at its clear and
       another at its output
     - Cleared after F+3, released at R+4, the first ``cfg_clk`` edge.
       Drives the controller, the word rows of the RAM and I/O tiles and
       the partitions' ``cfg_rst_n`` pins.
   * - AXI slave clear
     - ``u_clocking.u_axi_clear``, an ``and2`` of ``cfg_rst_n`` and the run
       control's reset (the ``clk`` synchronizer and ``cfg_hold``), with
       an ``or2`` with ``test_mode`` on the latter
     - Cleared after F+1, released at R+4 with the configuration stage.
       Drives the AXI slave's registers, so that ``BVALID`` and ``RVALID``
       are low from R on after any low of ``rst_n`` of two ``clk`` cycles
       or more.
   * - partition stage
     - ``u_cfg_reset_stage``, a ``dfrtp`` with D tied to 1, and
       ``u_cfg_reset_bypass``, an ``or2`` with ``test_mode``
     - Cleared with ``cfg_rst_n``, released at the next ``cfg_clk`` edge
       after ``cfg_rst_n`` rises. Drives the four tile buffers.
   * - tile buffer
     - ``g_reset_column[c].g_reset_row[r].u_cfg_reset_buffer``, one
       ``buf_8`` a tile
     - Drives the tile's 32 word-pointer flops and its row buffers.
   * - row buffer
     - ``u_reset_buffer`` in ``efpga_config_rows``, one ``buf_2`` a word
       row
     - Drives the row's latches. The RAM and I/O tiles have these too.

The configuration stage's clear comes from ``clk`` registers, so it is
timed against ``cfg_clk`` as a recovery and removal check from the hold
stage, and one flop suffices. The partition's stage puts the release on a
flop of its own ``cfg_clk`` tree, so the recovery check at the latches
starts inside the partition, on a short buffer tree, and not at the port
after the run from the leg. It releases the partition's pointers and
latches one ``cfg_clk`` edge after the controller, which is still before
the first command can reach them (interface, section "Partition ports").

The hold stage puts a full ``clk`` cycle between the user reset and the
configuration reset. The user reset is held at F+3, so at that edge a RAM
tile's input registers take no request, and from then on their D inputs
are 0 whatever the tracks and selects do. The configuration latches that
select and drive those inputs clear only after F+3.

User logic release
~~~~~~~~~~~~~~~~~~

While user logic is held, every tile output is its cleared flop. A partly
loaded configuration, a reload, or a frame that failed its CRC can then
close no loop through a LUT. Every routing stage (switch box, crossbar, RAM
select) is non-inverting, so the loops that remain, through tracks alone,
hold a value and never oscillate.

When ``CONTROL.RUN`` = 1 is accepted, the run control raises the bypass
enable (partition port ``cfg_bypass_en``) after the next ``clk`` edge and
releases the user reset four edges later. The first user cycle ends at the
sixth ``clk`` edge after the write (interface, section "User logic
release").

The four-cycle lead is there for timing. When the bypasses come on, a
bypassed LUT with a constant 1 can feed a carry chain across the RAM
column, and the change runs through everything in the one-cycle path after
the output select, which is 11.8 ns of the budget below with its margin.
If the bypass enable and the user reset were released together, about 1.0
ns would be left for the release register and the enable's distribution to
256 output stages across a die 2 mm high, which cannot close. With the
enable four cycles ahead, the paths from it are a four-cycle multicycle
path, and the flops are still held while the bypassed values settle. Two
assertions in the run control back that exception in every bench run. The
bypass enable rises only while the user reset is held, and it has been high
for the four cycles before each release. When ``CONTROL.RUN`` = 0 is
accepted, the enable falls and the user reset is asserted at the same edge,
which is safe because the reset forces the user flops' D inputs to 0 within
one cycle.

Timing model
------------

The fabric is timed as a bitstream tool would see it. The configuration
tools in the review place and route a user design onto the fixed fabric and
then check its timing (section "eFPGA CAD tools"), and the tactical cell
paper times each programmed fabric with exceptions generated from its
bitstream (section "Delay Results"). We have no fabric compiler, so we time
the unprogrammed fabric once and guarantee two one-cycle paths in every
tile.

- Tile to tile. A tile flop drives its output stage and switch box, one
  hop and the neighbour's crossbar, and one LUT and the carry chain bring
  the result to a flop.
- Boundary. An I/O input register reaches a bottom tile's flop through one
  track, and a bottom tile's flop reaches an output register through its
  switch box.

A hop runs from a track driver to the multiplexer inputs that its track
reaches in the next tile, in a RAM tile (through the crossing select's tap)
or in an I/O tile. It takes at most 1.5 ns, across partition boundaries
and the RAM column too, and the hop table counts it from the driver's
input, so that the driver's delay into its wire is part of it. A hop
across the RAM column includes the crossing select and the met5 wire over
the SRAM. The timing model fixes both paths, so neither can be pipelined.

Track interface
~~~~~~~~~~~~~~~

The first routed top missed the 1.5 ns hop inside the partitions and
across the RAM column (design review, section "Second review: track
interface, I/O registers and tiled partition"). Each track was then
one net from a ``nand2_4`` to every multiplexer input of the next tile,
spread over the whole tile, with whatever buffers repair had added and
with the partitions' port buffers in series. A track is now built from
three parts, each sized for its own wire and kept from resizing.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - part
     - cells
     - placement
   * - driver
     - In the switch box, a ``nand2_1`` (``u_merge``) joins the turn and
       the tile output, and a ``buf_8`` (``u_drive``) drives the wire to
       the next tile's receiver or to the RAM column's crossing select.
     - The driver at its tile edge, level with the partition pin of its
       track. The merge, turn and tile-output NAND in the switch-box group
       of the track's index, on the tile's diagonal (section "Partition
       floorplan").
   * - receiver
     - A ``buf_16`` (``u_receive``) on each incoming track, the only load
       of the wire. It drives the track's three switch-box turn inputs and
       its crossbar candidates.
     - Just inside the edge where its track enters.
   * - output stage
     - The cut bypass multiplexer (``u_bypass``, ``mux2_4``) and a
       ``buf_16`` (``u_output_drive``) on the tile output net, which
       drives the crossbar candidates and the eight switch-box NANDs
       (``u_own``) of the output.
     - The driver stays where the placer put it, between its flop and
       its loads. The multiplexer stands beside it, and the flop stays
       where it was placed.

With the switch box along the tile edges, each output's NANDs lay on all
four edges, and the placement added a ``buf_8`` for each edge beside the
output driver. In the compact switch box they lie in two groups, so the
output driver drives them directly. The placements of the output stage
that were tried are compared in the run record *Partition routing: core
size, clock trees and detailed route*, section "Tenth round: where the
output stage stands".

A partition track pin meets its driver or its receiver directly, with no
port buffer in between. Sign-off's electrical check wants a buffer at every
port, and the ``buf_8`` and the ``buf_16`` are those buffers, so the
abstract shows one known cell on every track pin, and the partition's
placement stops if a track pin meets any cell other than its driver, its
receiver or its diode. Each track input pin also carries a ``diode_2``
beside its receiver, where the long wire from the pin ends, and every
other input pin a ``diode_2`` beside its first cell (its port buffer, or
the root of its clock tree). The abstract declares their diffusion
(``ANTENNADIFFAREA`` on the pin), so that the top's antenna repair sees a
diode on each long net into a partition, the configuration write bus
among them, and the abstract is not written for an input without one.

Each of the 64 crossing tracks of a RAM tile passes one crossing select
(``u_crossing_select``). It is a NAND-NAND select and non-inverting, so
the crossing carries the read data bit while the track's insert bit is set
and the passing track otherwise. The insert bit is static, and its
complement is decoded once, off the track's path.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - cell
     - kit cell
     - function
   * - ``u_pass``
     - ``nand2_2``
     - passing track, gated by the complement of the insert bit
   * - ``u_insert``
     - ``nand2_1``
     - read data bit, gated by the insert bit
   * - ``u_crossing_drive``
     - ``nand2_8``
     - joins the two and drives the met5 wire over the SRAM to the far
       partition's receiver
   * - ``u_tap``
     - ``buf_2``
     - takes the passing track to the input selects of its own half

The select stands beside the partition that drives the crossing, level with
that partition's track output pin. Its ``nand2_8`` then drives the whole
wire over the SRAM, and the partition's driver sees only a few microns of
wire, one ``u_pass`` input and the tap. Without the tap, the input-select
pins that read each track would load the driver too: eight on an
eastbound track and five or six on a westbound one. Each tap stays in its
own strip, so none takes a met5 track over the SRAM.
Eastbound selects stand in the west strip against the west partitions, and
westbound ones in the east strip against the east partitions. The top's
placement script holds the cells of each select in one row, from the
partition edge outwards: ``u_pass``, the inverter of the insert bit,
``u_tap``, ``u_insert`` and ``u_crossing_drive``. The row is the one
nearest the pin whose middle lies in the pin's own 6.9 um global-route
row, because a crossing that changes rows over an SRAM finds no free
vertical layer there. The cells are kept after repair, and any size that
repair changed is put back.

The hop across the RAM column is budgeted by part, at the slow corner with
5% OCV. Inside a partition, and between lower and upper partitions across
the 30 um channel, the hop has no select and no met5 crossing and should
come near 0.8 ns. The hop table reports each part, so that a miss names its
part.

=============================================================== =====
hop part, across the RAM column                                 ns
=============================================================== =====
driver into its wire, to the partition pin                      0.25
pin to the crossing select, and the select                      0.45
met5 over the strips and the SRAM (943 um) to the receiving pin 0.35
receiver and its spread to the multiplexer inputs               0.45
hop                                                             1.5
=============================================================== =====

Path across the RAM column
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst tile-to-tile path crosses the RAM column. Its budget at the slow
corner is below. The margin line is 3% of the period for uncertainty (0.385
ns) and 5% OCV on the 11.5 ns of the segments above it (0.575 ns).

=========================================== =========
segment                                     ns
=========================================== =========
clock to Q of a scan flop                   0.65
output stage                                0.95
4:1 switch box and track driver             1.2
hop across the RAM column                   1.5
16:1 crossbar                               1.9
LUT6, worst pin                             3.0
carry chain, 8 bits, and sum                1.6
flop input select and setup                 0.7
OCV and uncertainty                         0.96
total, against a period of 12.82            12.46
=========================================== =========

The output stage was first given 0.8 ns. A ``buf_12``, a ``clkbuf_16`` or
two ``buf_16`` after the ``mux2_4`` drive the tile output net no faster
than one ``buf_16``, so the stage has about 0.95 ns (design review, row
F6). The driver counts both in the switch-box line and in the hop, which
leaves the table on the safe side, and 0.36 ns of the period is left.

Track port budgets
~~~~~~~~~~~~~~~~~~

The partition's track budgets follow from the hop parts, and both count
from the mean clock arrival at the partition's registers. A track output
leaves by 2.9 ns, for clock to Q, the output stage, the switch box and the
driver's wire to the pin (0.65 + 0.8 + 1.2 + 0.25 with the output stage at
its first 0.8 ns). The switch-box line has room for the 0.15 ns that the
output stage takes beyond that (design review, row F6). A track input
arrives by 3.7 ns, 0.8 ns later, which covers the select and the met5 wire
of a RAM crossing. A crossing that meets both partition budgets therefore
meets the 1.5 ns hop, with the receiver's 0.45 ns inside the receiving
partition. The receiving side has 12.82 - 3.7 = 9.12 ns for 7.65 ns of
receiver, crossbar, LUT, carry and setup (0.45 + 1.9 + 3.0 + 1.6 + 0.7) and
the 0.96 ns margin, with 0.5 ns to spare.

The constraints give the output budget as an output delay of
12.82 - 0.385 - 2.9 = 9.535 ns. Track outputs are loaded with 65 fF, which
is the wire at the top to the next receiver or select, and every input is
driven by a ``buf_4``. The same budgets hold on all edges of all four
instances, because they share one abstract.

User I/O
~~~~~~~~

User inputs have 6.4 ns outside, and outputs and interrupts 5.8 ns outside.
The I/O registers sit on the leg, each in the rows just above its own pin,
so the port paths are short and the registers take their clock from taps
near the root of the trunk, beside the ``clk`` pin. The placement script
stacks them six to a column, two rows apart, each column at the pin of its
first register (six pins span about the width of a scan flop), with each
register's reset gate at D beside it. The run of up to 2.2 mm
between the leg's far end and the bottom-left tile then lies inside the
boundary register's one-cycle path. From an input register that path is
clock to Q, the run, one track into the edge tile's receiver, the crossbar,
a LUT and the carry chain to a flop, about 11.3 ns of 12.82 with the run at
2.1 ns. An output register's 32:1 track select stays in the bottom strip
under its tile, so only the selected bit makes the run.

Under the notch only about 44 met5 tracks fit in the leg, against 132 runs.
Each run therefore has its horizontal part on met3, as one straight wire
at a height of its own in the band, with a ``buf_6`` about every 400 um
(about 2.1 ns over 2.2 mm). The top's placement script lays the runs in
the order of the pins and puts in the repeaters before global placement,
and holds them through it, so that the horizontal part stays one straight
wire and the output register's track select is drawn under its tile.
The band's height is set by the count of wires on met3 (section
"Floorplan"). The AXI port has 10.3 ns outside on a 25.64 ns clock, and its
registers sit beside its pins.

The output budget must include the clock insertion delay, because the SoC
times ``user_out`` from the ``clk`` pin. Balanced with the tiles, the
output registers would get about 4 ns of trunk and partition tree before
their clock to Q. We therefore clock them from early taps of the trunk,
with their own latency target.

==================================================== =======
output path                                          ns
==================================================== =======
period less 3% uncertainty                           12.43
output delay outside                                 5.8
left inside                                          6.63
clock to Q and path to the pin, 5% OCV               3.0
clock latency at the registers, with 5% OCV, at most 3.4
==================================================== =======

The input registers, the interrupt registers and the ``cfg_phase`` register
take the same taps, so that all registers on port paths stay as near their
mean clock arrival as the sign-off clock check requires (2% of the period
or 300 ps, whichever is larger, or 3% and 500 ps with macros). The input
path from the pin to its register beside it closes without the latency
credit. The path from a bottom tile's flop through the track select and
the run into an output register has no LUT or carry in it, but its
launching flop is clocked a whole partition clock tree behind the
partition's pin, while the output register is clocked early. The I/O taps
are therefore delayed to no less than 3.0 ns at the slow corner, which
stays under the 3.4 ns that the output budget allows. In the other
direction the earlier clock of the input registers is a hold hazard at the
fast corner. The flat timing after the clock tree checks both directions.

Configuration ports
~~~~~~~~~~~~~~~~~~~

The partition's configuration ports are timed on ``cfg_clk`` (25.64 ns,
0.77 ns setup uncertainty, so 24.87 ns for a path) and count from the mean
clock arrival at the partition's registers, as the tracks do. Their
budgets follow from the runs between the leg, the partitions and the
channel.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - budget (ns)
     - derivation
   * - ``cfg_wdata``, ``cfg_write``, ``cfg_advance``, ``cfg_clear``,
       ``cfg_rst_n``
     - arrive by 3.5
     - Driven from the controller's registers in the leg. 0.6 ns clock to
       Q, up to 2.6 mm of buffered route to the farthest partition's
       south edge (1.6 ns at the slow corner) and 0.8 ns for the skew
       between the top's tree and the partition's make 3.0 ns. The
       ``clk`` inputs from the leg (``user_rst_n``, ``cfg_bypass_en``,
       ``test_mode``, ``scan_en``, ``scan_in``) have the same 3.5 ns,
       and ``scan_out`` leaves by 3.5 ns.
   * - ``cfg_token_out``
     - leave by 4.0
     - From a word-pointer flop.
   * - ``cfg_token_in``
     - arrive by 4.5
     - 4.0 ns out of the partition above, and 0.5 ns for the 30 um channel
       and the skew between the two partitions.
   * - ``cfg_rdata_in``
     - arrive by 5.0
     - From the partition above.
   * - ``cfg_rdata_out``
     - leave by 12.0
     - The pass through a partition, two tiles of 32 rows over its full
       height, gets 12.0 - 5.0 = 7.0 ns.

Readback runs through both partitions of a column to the controller, so
the lower partition's output carries the upper one's. The worst column
takes 12.0 ns out of the upper partition, 0.5 ns across the channel,
7.0 ns through the lower partition, 1.6 ns over 2.6 mm to the leg and
1.0 ns for the merge and setup at the controller, which is 22.1 ns of the
24.87 ns. The partition's constraints give each output budget as an output
delay, which is the period less the setup uncertainty and the budget, for
example 25.64 - 0.77 - 12.0 = 12.87 ns for ``cfg_rdata_out``.

In the ``shift`` mode every partition input arrives by the tracks' 3.7 ns
and every output leaves by 20.0 ns, half the 40 ns shift period, which
also covers the readback's pass through the partition.

Loop cuts
~~~~~~~~~

Unprogrammed tracks and crossbars form combinational loops, and each cut
needs a written reason. The SDC cuts them with ``set_disable_timing`` at
exactly two arc classes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - arc class
     - reason
   * - switch-box multiplexer, from an incoming track (codes 1 to 3)
     - Tracks meet only in switch boxes, so every loop through tracks alone
       passes one of these arcs.
   * - LUT output or carry-out to the tile output, through the bypass
     - Every other loop enters a LUT or the carry chain through the
       crossbar and leaves through a tile output. The carry-out has no
       other way out of the tile, which is why it goes through an output
       stage.

These are the arcs that chain hops and LUTs into paths longer than the
one-cycle paths. The paths through them remain timed segment by segment.
The fabric timing script measures all cut arcs and RAM selects on the flat
extracted design and publishes the table of segment delays, so no path that
a configuration can use is left without a figure. The RAM selects are not
cut, since they close no loop. The receivers, output drivers and edge
buffers are buffers in series with the tracks and tile outputs, so every
loop still passes a turn arc or a bypass arc. OpenSTA must report no other
disabled arc in any mode.

OpenSTA 3.1.0 levelizes without regard to ``set_disable_timing`` and cuts
the loops at arcs of its own choosing. The flow and the project's timing
scripts therefore read cell views from which exactly the four cut arcs are
removed (A2, B2 and C2 to Y of ``a222oi_1``, A1 to X of ``mux2_4``). The
flow keeps both masters for ``u_turn`` and ``u_bypass`` alone and keeps
those cells from resizing. A loop check on the synthesized netlists
(``make partition-loops``) shows that removing both classes leaves no loop
and that either class alone does not.

Floorplan
---------

The die is a rectangle with the ADC's notch at its upper right, held out by
hard placement and routing blockages on every layer. The LEF abstract
states the L shape. The fabric fills the upright, with the partitions at
the outer sides and the RAM column between them, and the leg runs beneath
the notch to the SoC interconnect. Every pin is on the leg's bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - size (um)
     - derivation
   * - partition
     - 733.20 x 1,033.60
     - The height is two tile rows at the top's SRAM pitch of 517.5 um,
       which gives a core of 372 rows (1,011.84 um), and margins of 22
       sites and 4 rows keep the pins clear of the rows. The width is
       chosen at global route of the tiled placement below. The core of
       1,550 sites (713 um) is the narrowest of the widths tried at which
       the global route had no overflow and the receiver part of the hop
       came within its budget (run record *Partition routing: core size,
       clock trees and detailed route*, section "Twelfth round: compact
       switch box and the taller partition"). It is held in the flow
       settings, so that the abstract and the top's floorplan do not move
       with the netlist.
   * - RAM column
     - 943.46 wide
     - Four SRAMs of 683.1 x 416.5 um, all R0, at a pitch of 476.1 um.
       That is 69 steps of 6.9 um, so every SRAM keeps the offset on that
       grid at which its met4 pins routed clean. The gaps are 59.6 um, and
       SRAM r lies beside tile row r. The top SRAM has 60 um above it for
       its port 1 wiring. A 200.1 um strip on the west side holds the west
       halves of the four RAM tiles, with the eastbound crossing selects,
       and the clock spine. A 60.26 um strip on the east side holds the
       east halves, with the westbound crossing selects, and takes the
       other wiring up the column. Nothing routes upward over an SRAM or a
       partition, and only met5 crosses an SRAM, so the strips carry every
       vertical wire of the column.
   * - bottom strip and leg
     - 201.28 high
     - About 230 signals cross under the notch (132 user I/O runs, the
       configuration bus and readback, clocks, resets and scan), each with
       its horizontal part on met3. At 0.68 um pitch, of which global
       routing uses 0.9, they need about 174 um. With 15% more for the
       leg's own wiring that is 74 rows (201.28 um).
   * - upright
     - 2,588.42 x 2,154.24
     - Width 2 x 802.24 um of partitions, the RAM column's 943.46 um and
       two 20.24 um edge strips for the tie cells of the outer track
       inputs. Height 201.28 um of bottom strip, 2 x 952 + 29.92 =
       1,933.92 um of partitions and channel, and a 20.24 um edge strip,
       2,155.44 um, which the row grid rounds to 792 rows. The edge strip
       at the top is then 19.04 um.
   * - leg
     - 599.84 long
     - 600 um on the site grid. Holds the AXI slave, the controller, the
       divider, the I/O registers and every pin, beneath the notch. The
       die's size is given in the integration notes, section "Outline and
       pins".

The channel between lower and upper partitions is 29.92 um, eleven rows,
which is the most that the requirements' 30 um allow on the row grid. A
soft placement blockage keeps the placer's logic out of the channels,
because the straight track wiring across them needs their room. All four
partitions are R0, the lower and upper pairs at the same x and the left
and right pairs at the same y, so every track pin faces its partner
straight across the channel or the RAM column.

Each RAM tile's west half (``u_ram_tile_R.u_west``) sits in the west strip
beside its SRAM and its east half (``u_ram_tile_R.u_east``) in the east
strip, each with its input selects, input registers, read data registers,
crossing selects and configuration rows. Each crossing select stands
beside the partition that drives its track (section "Track interface"), so
the split follows the selects. Each configuration row's pointer flop and
clock gate are held in the middle of its strip, spread over the SRAM's
height, and each half takes its own buffered copy of the write bus up its
strip from the bottom strip. Each half's readback merges down its own
strip, and the two buses are ORed at the foot of the column, so the word
pointer is the only configuration wire that crosses. The first routed tops
kept the whole RAM tile in the west strip, and the westbound selects'
insert bits and read values then took 64 wires a tile row through the
gaps, beside the SRAM pins, so that some nets went round the die.

The gaps between SRAMs are soft placement blockages, so that the placer
puts no logic there and they carry the wiring from the SRAM pins out to the
strips. Their rows stay, for the antenna diodes of the SRAM pins. Only held
cells stand in them: the ``buf_8`` on each SRAM read data pin
(``u_sram.g_read[i].u_port0_buffer`` and ``u_port1_buffer``), beside its
pin and clear of the edge's pin-access rows, because a ``dout`` pin is
rated for 27.6 fF and its net runs across the gap to the read data
registers of both halves.

Port 0 enters each SRAM on its west edge (address, clock, chip and write
enable on met3 and met4) and on its bottom edge near the south-west
corner. A soft placement blockage 20 um wide along each SRAM's west edge,
reaching 20 um below its corner, keeps the RAM tiles off those pins. Its
rows stay with their taps, so that legalization can still place the SRAM
pins' antenna diodes there. The I/O registers sit on the leg beside their
pins, and the output registers' track selects in the bottom strip under
their tiles. The top's utilization comes out below the 45% start, because
the leg and strip are sized by routing, and the floorplan check reports
the figure.

The partition's track pins for one tile edge are interleaved in and out at
the same positions on opposite edges, so lower and upper partitions connect
straight across the channel and left and right partitions straight across
the RAM column. Outer-edge track inputs are tied off at the top, each by a
tie cell of its own beside its pin in the edge strips. The configuration
write bus enters at the south edge. Readback and the word pointer run down
the column, in at the north edge and out at the south, so the upper
partition feeds the lower one across the channel. ``clk`` and ``cfg_clk``
enter at the middle of the south edge.

Partitions route on met1 to met4, the top on met1 to met5. Over the RAM
column the SRAMs block met1 to met4, so the 64 crossing wires of each tile
row run on met5. Over the 416.5 um of an SRAM there are 122 met5 tracks.
Each met5 strap lies on a met5 track and closes that one (section "Power
grid"). At the stock strap pitch of 27.2 um the straps would close about
31 tracks over an SRAM, so every other pair is left out over the RAM
column, at a pitch of 54.4 um. That leaves 106 free tracks over each SRAM
(122 less at most 16 straps), which the 64 crossings and the wires between
the two halves of the tile share (section "RAM column net list").

The crossings are not left to the global router, which moved many of them
off their row or off met5 beside the SRAMs, even with no other net routed
(run record *Top routing: RAM column congestion, clock trunk and route*,
section "Crossings routed by script"). The global-route stage gives each
crossing guides of its own: up the via stack in its driver's cell, across
on met5 in the receiving pin's 6.9 um global-route row, and down to the pin
on met3. No two crossings share a row. Over an SRAM the other nets lose
met5 in those rows entirely, and beside the SRAMs and in the gaps they keep
half of it, because met5 also carries other nets across the column there.

RAM column net list
~~~~~~~~~~~~~~~~~~~

Every net between the west and the east strip of a tile row is counted
here, before the floorplan is fixed. Only met5 crosses an SRAM, so each
net either crosses over its SRAM on met5 or runs through a gap between two
SRAMs on met3. The counts below set the gap height, and with it the SRAM
pitch and the partition height. Pin positions are those of the macro's
LEF, with x measured from the SRAM's west edge (0 to 683.1 um).

Over the SRAM, the crossings and the wires between the halves share 106
free met5 tracks, which is about one track besides the crossing's in each
6.9 um global-route row. The global-route stage closes the crossings' rows
over an SRAM to every other net (section "Floorplan"), so the wires
between the halves need guides of their own on those second tracks, as
the crossings have, because a wire that the router sends round the SRAM
lands in a gap.

.. list-table:: Nets over SRAM r on met5, one tile row
   :header-rows: 1
   :widths: 34 8 20 38

   * - group
     - nets
     - direction
     - from and to
   * - crossing tracks
     - 64
     - 32 each way
     - crossing select (``u_crossing_drive``) to the far partition's pin
   * - taps
     - 0
     -
     - each half reads the tracks of its own strip
   * - forwarded write data, bits 0 to 20
     - 21
     - west to east
     - ``u_west`` forward register (``forward_west``) to the east port 1
       read data register
   * - forwarded write data, bits 21 to 31
     - 11
     - east to west
     - ``u_east`` forward register (``forward_east``) to the west port 1
       read data register
   * - port 1 read and forward flags
     - 2
     - east to west
     - ``u_east`` registers to the west port 1 read data register
   * - word pointer
     - 2
     - west to east
     - last west row to first east row of the tile, and last east row of
       the tile above (down the east strip) to the first west row
   * - total
     - 100
     -
     - of 106 free tracks, 94%

Each gap carries the top-edge pins of the SRAM below it and the
bottom-edge pins of the SRAM above it. Port 0 has its clock, chip select,
write enable and address bits 2 to 8 on the SRAM's west edge, and port 1
its chip select and address bits 2 to 6 on the east edge, so those pins
are reached from the strips and use no gap. The table lists the gap
between SRAM r - 1 and SRAM r, which is the gap above SRAM r - 1 and the
gap below SRAM r.

.. list-table:: Nets through the gap below SRAM r on met3
   :header-rows: 1
   :widths: 30 7 33 30

   * - group
     - nets
     - enters
     - leaves
   * - ``dout1`` of SRAM r - 1, after its ``buf_8``
     - 32
     - top edge of SRAM r - 1, x 143.7 to 530.6
     - both strips (port 1 read data registers of tile r - 1)
   * - ``dout0`` of SRAM r, after its ``buf_8``
     - 32
     - bottom edge of SRAM r, x 141.6 to 529.9
     - both strips (port 0 read data registers of tile r)
   * - ``din0[20:0]`` of SRAM r
     - 21
     - west strip (``u_west`` input registers)
     - bottom edge, x 115.8 to 232.1
   * - ``din0[31:21]`` of SRAM r
     - 11
     - east strip (``u_east`` input registers)
     - bottom edge, x 238.2 to 296.0
   * - ``addr0[1:0]`` of SRAM r
     - 2
     - west strip
     - bottom edge, x 80.4 and 85.9
   * - ``addr1[8:7]`` of SRAM r
     - 2
     - east strip
     - bottom edge, x 616.3 and 617.0
   * - ``addr1[1:0]`` of SRAM r - 1
     - 2
     - east strip
     - top edge, x 592.5 and 598.6
   * - ``clk1`` of SRAM r - 1
     - 1
     - clock tap in the east strip
     - top edge, x 654.3
   * - port 0 enable, write and address of tile r
     - 11
     - west strip (input registers)
     - east strip (address compare, east port 0 read data register)

The four ``wmask0`` pins are tied on by a tie cell beside each pin, so
they cross no cut. The count at a vertical cut depends on where it falls,
because the write data and address nets end at their pins:

.. list-table:: Nets at a vertical cut of an inner gap
   :header-rows: 1
   :widths: 30 10 60

   * - cut at x (um)
     - nets
     - nets that cross it besides the 75 that run the whole gap
   * - 0 to 80.4
     - 98
     - ``din0[20:0]``, ``addr0[1:0]``
   * - 85.9 to 115.8
     - 96
     - ``din0[20:0]``
   * - 232.1 to 238.2
     - 75
     - none
   * - 296.0 to 592.5
     - 86
     - ``din0[31:21]``
   * - 654.3 to 683.1
     - 91
     - ``din0[31:21]``, ``addr1[8:7]``, ``addr1[1:0]``, ``clk1``

The 75 nets that run the whole gap are the two read buses, each driven by
one buffer beside its pin for the registers in both strips, and the 11
port 0 request bits for the east half. The worst cut is therefore at the
gap's west end, with 98 nets, and the east end holds 91. Moving write data
bits 21 to 31 to the east half took 11 nets off the west end and put them
on the east end. The gap below SRAM 0 has no ``dout1`` and peaks at 66
nets, and the space above SRAM 3 has only ``dout1`` with its address and
clock pins, 35 nets. The configuration write bus, ``user_rst_n``,
``cfg_rst_n`` and ``test_mode`` are brought up each strip from the bottom
strip, and so are ``clk`` and ``cfg_clk`` for the east halves, on a branch
of the clock trunk that climbs the east strip. None of them uses a gap.

Each gap is sized for its nets at 70% of its met3 tracks (0.68 um pitch).
met1 is not counted, because no global route of the top has shown it
usable in the gaps yet, and met5 over the gaps is left to the crossings
whose rows fall there. The 59.6 um gaps of the first routed tops hold only
61 nets that way.

.. list-table:: Gap, SRAM pitch and partition height
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - derivation
   * - gap needed
     - 95.2 um
     - 98 nets / 0.7 x 0.68 um
   * - SRAM pitch
     - 517.5 um
     - 75 steps of 6.9 um, which keeps every SRAM at its 0.8 um offset on
       the 6.9 um grid. 74 steps (510.6 um) leave a 94.06 um gap for
       96.8 nets, too few.
   * - gap
     - 100.96 um
     - 517.5 less the SRAM's 416.54 um, 103 nets at 70%, 5 to spare
   * - partition height
     - 1,033.60 um (die)
     - two tile rows at the SRAM pitch, 1,035.0 um, on the row grid: 372
       rows of 2.72 um and the two 10.88 um margins, rounded down as
       952.00 um was for two rows at 476.1 um

The partition keeps its core area, so it gets narrower as it gets taller,
and the upright is about 163 um taller. The top's floorplan takes the
pitch back from the partition height as whole 6.9 um steps, and 1,033.60 /
2 rounds up to the same 75 steps.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition's core is 1,550 sites by 372 rows (713.0 by 1,011.84 um,
a die of 733.2 by 1,033.6 um). Its height is two tile rows at the top's
SRAM pitch of 517.5 um (section "RAM column net list"), and its width is
the narrowest that the global route of the tiled placement takes with no
overflow and with the receiver part of the hop inside its budget (run
record *Partition routing: core size, clock trees and detailed route*,
section "Twelfth round: compact switch box and the taller partition").
The utilization is 29%. At 50% the global route overflowed by about
24,000 edges.

Each tile's cells are placed in their own quarter of the partition's core,
so that the four tiles are laid out alike and every hop inside the
partition has a known length. The quarters leave channels of 24 sites and
4 rows between them. The tiles are synthesized as kept modules and the
netlist is flattened afterwards, so every cell's name begins with its tile
(``u_tile_1_0.``). The target density of global placement is the
utilization plus 0.05.

The switch box is compact. The turn, tile-output NAND and merge of every
outgoing track stand in one group for each track index, the four sides'
cells of index i together, since the four turns of index i read index i of
the other three sides. The 32 groups stand on the tile's diagonal: group i
is level with the east and west pins of index i and below the north and
south pins of index i, so every wire between a group and its pins runs
straight. Each side takes every third row of its group, and the rows
between are left to the select decoders and crossbar gates. Each track's
kept driver stands just inside its tile edge, level with the partition
pin of the track, and an inner edge uses the same positions, so both sides
of every hop look alike. These cells are held during global placement,
and the placement reports the share of each tile's cells within 20 um of
its quarter.

After global placement each of the 512 receivers is set just inside the
edge where its track enters, beside the driver across the edge or the
partition pin, so that its ``buf_16`` drives the wire to its group and to
the crossbar. Each of the 256 track input pins gets its antenna diode
beside its receiver, and every other input pin one beside its first cell.
The track wires are kept from the start of placement and the 1,088 track
cells (drivers, receivers and output drivers) after global placement, so
repair leaves both alone.

The first trials gathered the 32 groups in a block at the middle of each
tile. Every wire between the block and the tile's 256 track pins then
converged on it, and the global route overflowed at every width tried
below 1,550 sites. With the switch box along the tile edges, as first
built, each received track reached turns on three edges of its tile
(0.83 to 0.98 ns of receiver part on the routed top).

Power grid
----------

Partitions have met1 rails and met4 straps (1.6 um every 27.14 um), with
their power pins on met4. The top has met1 rails, met4 straps at the same
pitch and met5 straps (1.6 um, a ``VDD`` and ``VSS`` pair every 27.2 um),
and its met5 straps are its supply pins. They cross the partitions and the
SRAMs and reach the partitions' met4 pins and the SRAMs' met4 supply pins
through vias. The top's power grid script shapes the grid round the RAM
column and the macros:

- Each met5 strap lies on a met5 routing track, so that it closes one
  track and every 6.9 um global-route row keeps at least one for a
  crossing. Straps off the track grid closed both tracks of some rows,
  which kept the detailed route from converging (run record *Top routing:
  RAM column congestion, clock trunk and route*, section "Straps on the
  met5 track grid").
- Over the SRAM stack every other met5 pair is left out (section
  "Floorplan").
- Above the band, each strip beside the SRAMs keeps only the ``VDD`` and
  ``VSS`` met4 straps nearest its middle, because a met4 strap and its
  via stacks close met2 and met4 tracks along its whole length and the
  strips carry every vertical wire of the column.
- No met4 or met5 strap lies within 3 um of an SRAM's top or bottom edge,
  where its met4 pins are.
- The core's met4 straps stop at every macro, so that they do not touch
  the partitions' own met4. The run-time abstracts of the macros leave
  their met4 obstructions out, because the global router would otherwise
  block met5 over the macros as well, and the grid stage adds them back as
  routing obstructions.

The static IR drop of 3% per rail is shared as 1% in the partition and 2% at
the top, because the two drops add along the path from the top's pins to a
partition cell. The top gets the larger share since its grid carries the
current of all four partitions and the SRAMs over about 2 mm. Each SRAM is
taken as 5 mW. The drop at each level comes from that level's sign-off run,
at the power of the bench workload.

Clock tree
----------

We build the clock tree from the data flow rather than from stock settings.
A trunk runs from the ``clk`` pin along the bottom strip and up the RAM
column's west strip, with branches to the sinks below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - branch
     - sinks and target
   * - partitions
     - The four ``clk`` pins at the middle of each south edge, each from
       the trunk node nearest it: the north-west partition's from the node
       in the gap nearest the channel, the other three from nodes of the
       bottom strip. Balanced with the top's own ``clk`` registers,
       counting the partition's own insertion delay.
   * - RAM tiles and other ``clk`` registers
     - Register taps at their nearest nodes. The SRAM clock pins join the
       leaf nets of the fabric clock, balanced with the partitions.
   * - I/O registers and ``cfg_phase``
     - Early taps at the root and the nodes of the bottom strip only,
       balanced among themselves, no earlier than 3.0 ns and at most
       3.4 ns at the slow corner. The ``clk`` pin sits at the leg's end
       nearest the upright, beside the I/O registers on the leg.
   * - ``cfg_clk``
     - From the divider in the leg to the controller, the word rows of the
       RAM and I/O tiles and the partitions' ``cfg_clk`` pins.

The paths between ``clk`` and ``cfg_clk`` registers (run control and
``cfg_phase``) stay in the leg, so the two trees are balanced each on its
own, and hold repair covers the few paths between them. The clock tree run
gives the insertion delays, and the flat timing after it checks the output
budget above.

The trunk is built by the top's clock tree script. Each clock gets a root
``clkbuf_16`` and ``clkbuf_16`` nodes at most 600 um apart along the bottom
strip, from the pin to the foot of the RAM column and on to the middle of
the west partitions. From the foot of the column one node climbs the west
strip to the gap nearest the channel, and from there the spine has a node in
every gap above and below, so that gaps at equal distance from the middle
are at equal depth. The ``cfg_clk`` nodes stand 10 um beside those of
``clk``. ``cfg_clk`` starts at the divider and the test multiplexer, which
stay on the port net. Each partition clock pin gets a ``clkbuf_16`` at its
nearest node. Every other sink moves to a ``clkbuf_8`` tap at its nearest
node, with separate taps for clock gates, and the stock builder makes the
leaf trees below those taps alone, with a tree of its own below each clock
gate. The I/O tiles' configuration rows join the ``cfg_clk`` register taps.
The SRAM clock pins then join the nearest fabric clock leaf, so that each
SRAM is clocked with its own registers.

The I/O registers and ``cfg_phase`` are grouped by their nearest node of the
bottom strip, or the root. A node of the spine would be reached through
the middle gap and would set a late target for all of them. Each group
gets one ``clkbuf_16`` tap, placed at the centroid of its registers, which
drives them directly without a leaf tree. That saves a level, and it
matters because the latest of these taps sets the output ports' clock
latency.

Each tap is then padded with delay cells, in two rounds at the slow
corner, to the latest mean arrival of its group (the ``clk`` registers,
the ``cfg_clk`` registers, and the I/O registers apart, with the I/O
target no earlier than 3.0 ns), and each partition pin to that arrival
less the partition's own insertion delay, which the partition's views
record for each corner.

Inside the partition both clocks enter at the middle of the south edge,
and the stock builder with sink clustering (clusters of 10 sinks) builds
their trees, because the sinks lie evenly over the tile grid. ``clk``
reaches the 64 tile output flops. ``cfg_clk`` reaches the 128 word-pointer
flops, the 32 rank flops, the reset stage and the 128 word-row clock gates,
each of which clocks the latches of one row. In the ``shift`` mode both
clock pins carry the shift clock, and the port registers of both trees
must lie near their common mean. The ``cfg_clk`` flops come out later than
the ``clk`` flops, because the builder balances them with the latches
behind the clock gates, so the partition's clock tree script puts delay
cells at the root of ``clk`` until the two trees' mean flop arrivals at
the slow corner lie within half a cell's delay.

Scan
----

Every flop is on a scan chain of at most 400 flops, inside one partition or
the top. Configuration latches are not scanned, since readback tests them.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - chain
     - flops
     - note
   * - 0 to 3
     - partition k, 225 each
     - 64 tile output flops on ``clk``, and on ``cfg_clk`` the 128
       word-pointer flops, the 32 rank flops and the reset stage. One
       lockup latch.
   * - 4 to 7
     - the top, 322, 323, 323 and 314
     - 1,282 flops. Chain 4 changes tree once.

``scan_in`` and ``scan_out`` are 8 bits wide, one bit a chain. The
interface assigns chains 0 to 3 to the partitions in its section "Fabric
grid", and the layout flow makes a top chain of every other scan port. A chain changes clock tree at most once, from ``cfg_clk`` to ``clk``
or back, through a lockup latch (``dlxtn``) that the project's stitching
adds after global placement. Within a tree the flops are taken in horizontal
strips, alternately east and west, and a synchronizer's first stage is kept
away from the end of a chain. Each flop's scan output leaves through a
``buf_2`` of its own beside the flop, so that the link to the next flop,
which can run across a tile, does not load Q on the functional path. The
stitching takes every flop with a constant D for such a first stage, and
that covers the partition's reset stage too. In the partition's ``shift``
SDC the shift clock is on both ``clk`` and ``cfg_clk``, so the pointer, rank
and reset stage flops are clocked and timed in that mode.

Verification
------------

The specification and a Python reference model come first. The model
executes a configured fabric cycle by cycle from a bitstream. A small
assembler turns the hand-written configurations in ``tests/cases/`` into
bitstreams with their CRC words, and the model gives the expected user
outputs of each case. The testbench is self-checking and is written from
the interface specification, independently of the RTL. It loads each
bitstream over AXI and compares the user outputs with the model in each
cycle.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it does
   * - ``workload``
     - Loads the workload case at full throughput, prints ``FIGURE
       config_cycles`` and ``FIGURE config_words``, whose ratio the
       sign-off goal holds at 2.05 at most, and compares 400 cycles of
       sustained user logic, whose activity gives the power figure. Then
       a random configuration whose RAM crossings pass through or read.
   * - ``axi_rules``
     - Every row of the interface's "Requests that meet" table that shows
       at the ports, a load stopped inside a frame, restarted loads,
       address-first and data-first writes, a test-mode stream, and the
       user reset alone in mid-traffic with the first user cycle after it
       compared. Runs a random full configuration, clears RUN and sets it
       again at full rate in both modes with the exact release checked,
       and pulses ``rst_n`` in test mode with user logic running. Ends
       with the collision case (below), a user reset in its traffic, a
       full rerun after the restart, and RUN cleared and set again with
       60 cycles compared.
   * - ``reload``
     - A random configuration cleared in mid-traffic, loads with bad CRC
       and data words, an all-ones load read back in full, ``rst_n`` with
       responses in flight, an access in the first cycle after it with
       the exact exit timing, and a zero readback of every column.
   * - ``readback``
     - A random configuration with RAM traffic in all four RAM tiles and
       same-address collisions, read back part way during traffic,
       restarted and read in full, then the user reset and ``rst_n`` in
       mid-traffic. Then the track-path case, the crossbar case and the
       crossing-pass case.

The random configurations come from ``tools/make_random_case.py``. They set
every field of every tile, I/O tile and RAM tile, leave no word row empty,
and have no loop through bypassed LUTs or through tracks alone, which the
model confirms. After ``rst_n`` the ``readback`` run loads two hand-written
cases. The track-path case has hops across the channel and the RAM column
and switch-box turns on both sides of the column, a registered split-LUT
output of tile (1, 1) of the south-west partition, and a signal that passes
RAM tile 3 on crossing track 20 with nothing inserted. In the crossbar case
(``tests/cases/crossbar.cfg``) every LUT pin and the carry-in of the four
tiles of the south-west partition take crossbar code 12, which selects
tracks 0, 4 and so on to 28 of each side, those of the south-east
partition take code 11 (tracks 3, 7 and so on to 31), which differs from 12
in both halves of the code, and every LUT is the XOR of its six pins. A pin
that reads a wrong candidate then flips its LUT's output in that cycle,
whatever the other pins carry. The even outputs of both tile rows are
compared at ``user_out``, and the upper tiles' carry-outs at ``user_irq``. In the collision case (``tests/cases/ram_collision.cfg``) every RAM tile
takes 114 same-address port 0 writes with port 1 reads, 81 of them back
to back, the first request after every user reset already a collision,
and every crossing carries port 1 read data, so that every bit of both
halves' port 1 registers reaches ``user_out`` through both slot codes. In
the crossing-pass case (``tests/cases/crossing_pass.cfg``) a changing
signal passes all 256 crossing selects. The other hand-written cases (carry
and split LUTs, RAM traffic, two reload configurations) are kept and run
singly with ``+test=case +case=NAME``. The test items share four runs
because every load is slow to simulate with the kit's latch model (run
record *Testbench, simulation speed and mutants*).

The project's own scripts cover what ``signoff`` does not measure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - checks
   * - flat timing
     - Both levels flat with extracted parasitics, in every mode at the
       slow and fast corners. Outputs are also timed from the ``clk`` pin,
       which covers the insertion delay. No arc is disabled outside the two
       classes.
   * - fabric timing table
     - Every hop and RAM select on the flat design, each hop by its parts
       (driver, crossing select, met5 crossing, receiver), with the 1.5 ns
       hop check for each boundary crossing.
   * - clock and utilization figures
     - Utilization of each level, and the clock insertion delay, skew and
       distance of the port registers from their mean arrival, for each
       level and the flat design at the slow and fast corners.
   * - scan shift simulation
     - A pattern through each of the eight chains.
   * - four-state simulation
     - Icarus, with no control output unknown after reset.
   * - floorplan check
     - Utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers, against this document.

``signoff`` is run on each level, the partition first. It runs the bench on
the RTL and on the synthesized and final netlists (both from random and
all-ones starts), coverage and mutants, equivalence, the netlist's
structure, clock-domain crossings, setup and hold in every mode at the slow
and fast corners with extracted parasitics and 5% OCV, the port budgets and
the clock arrival at port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
Its structure check lists the configuration latches and the loops, each
loop cut at one of the two arc classes. It does not time the two levels
flat or check that their budgets match, which is why the flat timing and
the fabric timing table are our own.
