Interface
=========

The fabric meets the SoC at the ports and registers of ``efpga_top``, and
the hardened partition ``efpga_partition`` meets the top at its own ports.
What is seen there is specified here, and the testbench and the reference
model are written from it. Sizes are given for the general cluster size N
(``LUTS_PER_TILE``, 6 to 10) and worked out for the built value, N = 8.
W = 32 tracks per tile edge and direction.

Clocks and resets
-----------------

``clk`` is the fabric clock (12.82 ns). ``cfg_clk`` is ``clk`` divided by
two inside the top, so every rising edge of ``cfg_clk`` coincides with a
rising edge of ``clk``. The AXI4-Lite slave, the configuration controller
and the configuration store run on ``cfg_clk``. Tile flops, the I/O tiles
and the RAM tiles run on ``clk``. In test mode ``cfg_clk`` is replaced by
``clk``.

``cfg_phase`` is a registered ``clk``-domain output. It is high during the
``clk`` cycle that ends with a rising edge of ``cfg_clk``, so an AXI master
clocked by ``clk`` can use it as its clock enable. It is 0 while
``cfg_clk`` is stopped in reset (section "Reset edges").

=============== ============================================================
reset           effect
=============== ============================================================
``rst_n``       Taken on ``clk`` by a two-flop synchronizer, the only cell
                that it reaches, so it is asserted and released on ``clk``
                edges in both domains (section "Reset edges"). Clears
                every configuration latch, every word pointer, every
                register of the controller and every user register. User
                logic stays in reset afterwards, because ``CONTROL.RUN``
                resets to 0. The partitions release their word pointers
                and latches one ``cfg_clk`` edge after the controller
                (section "Partition ports").
user reset      Held while ``CONTROL.RUN`` is 0, and by ``rst_n``. Clears
                the tile flops and the I/O and RAM tile registers at the
                next rising ``clk`` edge, and turns every bypass off. The
                configuration store and the AXI slave keep working.
=============== ============================================================

User reset is synchronous: it is gated into the D input of every user flop.
While user logic is in reset every tile output is a cleared flop, so a
partly loaded configuration can close no loop through a LUT.

Reset edges
~~~~~~~~~~~

Let F be the first rising ``clk`` edge after ``rst_n`` falls. If the fall
is inside that edge's setup and hold window, F is that edge or the next.
Counting ``clk`` rising edges from F:

- up to F+1 nothing changes because of ``rst_n``;
- after F+1 the AXI slave is cleared: ``BVALID`` and ``RVALID`` fall,
  ``AWREADY``, ``WREADY`` and ``ARREADY`` are low, and a transfer in flight
  is lost. A write whose handshakes are complete at F+1 or before has taken
  effect, but its response may be lost with it;
- up to F+2 user logic runs as before: no user register, SRAM input,
  configuration latch, ``user_out``, ``user_irq`` or ``cfg_phase`` changes
  because of ``rst_n``;
- after F+2 the bypass enable is 0 and user reset is asserted, so user
  reset is held at F+3. Every user register is 0 after F+3, and so are
  ``user_out`` and ``user_irq``. A RAM tile's input registers take their
  last request at F+2, which reaches the SRAM at F+3 (section "Read
  pipeline", with E = F+3), and they take no request at F+3;
- after F+3 ``cfg_phase`` is 0 and the configuration reset is asserted,
  so the last rising edge of ``cfg_clk`` is at F+3 or before. The
  controller (``CONTROL.RUN`` to 0), every word pointer and every
  configuration latch, in the partitions too, clear at once, and the AXI
  slave stays cleared;
- from F+4 on ``cfg_clk`` is stopped low until the release.

Let R be the first rising ``clk`` edge after ``rst_n`` rises, with the same
rule for the window. The ``clk`` synchronizer is released after R+1 and
the run control after R+3, and user reset stays held, because
``CONTROL.RUN`` is 0. ``cfg_phase`` rises after R+3, and the first rising
edge of ``cfg_clk`` falls on R+4 and releases the configuration reset and
the AXI slave together. A request held valid from the first cycle after
``rst_n`` rises is accepted at the third rising edge of ``cfg_clk``, R+8.
A low of ``rst_n`` that F takes runs the whole sequence; if ``rst_n`` rises
before F+4, the release counts from R all the same. After a low of two
cycles R is F+2, so ``cfg_phase`` can still be high after R and ``cfg_clk``
can still rise at F+3, while the slave is held cleared.

Since ``rst_n`` is low for at least two ``clk`` cycles (integration notes,
section "Resets"), R is F+2 or later, so ``BVALID`` and ``RVALID`` are low
from R on until the slave answers a request made after R: no response from
before the reset is offered to a master that is reset with ``rst_n``.

``AWREADY`` stays low while an accepted write address waits for its data,
and ``WREADY`` stays low while accepted write data waits for its address.

While ``test_mode`` is high, ``cfg_clk`` is ``clk``, ``rst_n`` has no
effect on either clock domain and no word row stores data. ``FRAME_DATA``
writes are still accepted, counted and checked against their CRC words,
one every two ``clk`` cycles. A load in test mode stores nothing, and a
clean one still sets ``CONFIG_VALID``. ``cfg_phase`` has no meaning in test mode,
and ``test_mode`` must change only in a low phase of ``clk`` in which
``cfg_phase`` is high.

User logic release
~~~~~~~~~~~~~~~~~~

Let edge A be the ``cfg_clk`` rising edge at which the write of
``CONTROL.RUN`` = 1 is accepted (the edge at which both the address and the
data handshakes are complete). Counting ``clk`` rising edges from A:

- the bypass enable rises after edge A+1,
- the user reset is released after edge A+5,
- ``user_in`` is first sampled by the input registers at edge A+6, and
  every tile flop and RAM tile register takes its first non-reset value at
  that edge.

The bypasses are enabled four cycles ahead of the flops so that the first
user cycle does not depend on how fast the bypass enable crosses the die.
A write of ``RUN`` = 1 while ``RUN`` is 1 changes nothing.

When ``CONTROL.RUN`` = 0 is accepted at edge A, the bypass enable falls and
the user reset is asserted after edge A+1, and every user register is clear
after edge A+2, so ``user_out`` and ``user_irq`` read 0 from then on. When
``rst_n`` falls, they read 0 after edge F+3 (section "Reset edges").

Top-level ports
---------------

=================== ===== ===== ============================================
port                width dir   description
=================== ===== ===== ============================================
``clk``             1     in    fabric clock
``rst_n``           1     in    reset, active low, asynchronous to ``clk``
``s_axi_awvalid``   1     in    AXI4-Lite write address channel
``s_axi_awready``   1     out
``s_axi_awaddr``    12    in
``s_axi_awprot``    3     in    ignored
``s_axi_wvalid``    1     in    write data channel
``s_axi_wready``    1     out
``s_axi_wdata``     32    in
``s_axi_wstrb``     4     in    ignored: every write is a whole word
``s_axi_bvalid``    1     out   write response channel
``s_axi_bready``    1     in
``s_axi_bresp``     2     out   OKAY (0) or SLVERR (2)
``s_axi_arvalid``   1     in    read address channel
``s_axi_arready``   1     out
``s_axi_araddr``    12    in
``s_axi_arprot``    3     in    ignored
``s_axi_rvalid``    1     out   read data channel
``s_axi_rready``    1     in
``s_axi_rdata``     32    out
``s_axi_rresp``     2     out   OKAY (0) or SLVERR (2)
``user_in``         64    in    user inputs, ``clk`` domain
``user_out``        64    out   user outputs, registered
``user_irq``        4     out   interrupts, registered
``cfg_phase``       1     out   ``cfg_clk`` phase, registered
``scan_en``         1     in    scan shift enable
``test_mode``       1     in    test mode: ``cfg_clk`` replaced by ``clk``,
                                resets released
``scan_in``         8     in    one per scan chain
``scan_out``        8     out   one per scan chain
=================== ===== ===== ============================================

The AXI ports are timed against ``cfg_clk``, as seen at the boundary, and
the user ports against ``clk``. Scan chains 0 to 3 run through the
partitions (chain k through partition k), chains 4 to 7 through the top's
own flops. In the RTL the scan outputs of the top and of the partitions
are tied low, and the chains are stitched after placement.

Partition ports
---------------

A partition is a 2x2 array of tiles. Its tiles are (column, row) = (0,0)
south-west, (1,0) south-east, (0,1) north-west and (1,1) north-east. Each
64-bit track bus holds the 32 tracks of two tiles, the lower index first:
on the north and south edges column 0 is bits 31:0 and column 1 is bits
63:32, and on the east and west edges row 0 is bits 31:0 and row 1 is bits
63:32. An ``_in`` bus carries tracks arriving from the neighbour, an
``_out`` bus the tracks that this partition drives towards it.

======================= ===== ===== =======================================
port                    width dir   description
======================= ===== ===== =======================================
``clk``                 1     in    fabric clock
``cfg_clk``             1     in    configuration clock
``user_rst_n``          1     in    user reset, active low, ``clk`` domain
``cfg_rst_n``           1     in    configuration reset, active low,
                                    asynchronous assertion, passes the
                                    partition's reset stage
``cfg_bypass_en``       1     in    bypass enable, ``clk`` domain
``track_north_in``      64    in    tracks from the north neighbour
``track_north_out``     64    out   tracks to the north neighbour
``track_south_in``      64    in
``track_south_out``     64    out
``track_east_in``       64    in
``track_east_out``      64    out
``track_west_in``       64    in
``track_west_out``      64    out
``cfg_wdata``           32    in    configuration write bus, taken by
                                    the partition's rank at every edge
``cfg_write``           1     in    write strobe, first cycle of a word
``cfg_advance``         1     in    word pointer shift, second cycle
``cfg_clear``           1     in    word pointer clear, synchronous
``cfg_token_in``        2     in    word pointer token, one per tile column
``cfg_token_out``       2     out
``cfg_rdata_in``        32    in    readback bus from the partition above
``cfg_rdata_out``       32    out   readback bus, merged with this one's
``scan_en``             1     in
``test_mode``           1     in    word rows shut, configuration reset
                                    held released
``scan_in``             1     in
``scan_out``            1     out
======================= ===== ===== =======================================

Every ``cfg_*`` port except ``cfg_bypass_en`` is on ``cfg_clk``. The write
bus ends on a rank of 32 flops at the boundary, which takes ``cfg_wdata``
at every rising edge of ``cfg_clk``. In a cycle in which ``cfg_write`` is
high, the row that holds the token, if any, enables its clock gate. At the
edge that ends that cycle the rank takes ``cfg_wdata`` and the row opens,
and the row stores the rank's word during the high phase that follows. At
the partition boundary ``cfg_wdata`` must therefore be valid at the edge
that ends the ``cfg_write`` cycle, and it is free after that edge. An edge
that ends a cycle with ``cfg_advance`` high shifts every word pointer by
one row, taking ``cfg_token_in`` into the top row of each tile column, and
one that ends a cycle with ``cfg_clear`` high clears every pointer
instead.
``cfg_rdata_out`` is ``cfg_rdata_in`` ORed with the row that holds the
token in either tile column, without a register.

``cfg_rst_n`` low clears every word pointer and configuration latch of the
partition at once. After it rises, the partition releases them at its next
rising edge of ``cfg_clk``, through one flop at the boundary. In the top
that is the second rising edge of ``cfg_clk`` after ``rst_n`` rises (R+6), one
edge after the controller leaves reset and one edge before the first AXI
request can be accepted. While ``test_mode`` is high the partition's
configuration reset is held released and no word row opens.

Track indices match across every boundary: output track i of one tile edge
arrives as input track i of the facing edge of the neighbour. Outer-edge
track inputs of the fabric (west of column 0, east of column 4, north of
row 3) are tied to 0 at the top.

Track pins
~~~~~~~~~~

Every track pin of the partition meets one known cell of its tile
directly, with no port buffer in between, and an input pin also carries an
antenna diode. Every track bus has the same budget on all four edges.
Budgets count from the mean clock arrival at the partition's registers in
the ``user`` and ``config`` modes.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - pins
     - cell at the pin
     - budget
     - in the budget constraints
   * - ``track_*_out``
     - the track driver of the sending tile's switch box, a ``buf_8``
       (``u_tile_C_R.u_switch_box.g_side[d].g_track[i].u_mux.u_drive``)
     - leaves by 2.9 ns (output delay 9.535 ns)
     - 65 fF load
   * - ``track_*_in``
     - the track receiver of the receiving tile, a ``buf_16``
       (``u_tile_C_R.g_receive_side[d].g_receive_track[i].u_receive``), and
       a ``diode_2`` beside it, declared as ``ANTENNADIFFAREA`` on the pin
     - arrives by 3.7 ns
     - driven by a ``buf_4``

At the top a track output drives the next partition's receiver, the RAM
column's crossing select or, on the south edge of a lower partition, the
I/O tile's output selects. The 65 fF stands for the wire to the next
receiver or crossing select. The budgets are derived in the specification,
section "Track port budgets".

Fabric grid
-----------

The routing grid has five columns (x = 0 to 4, west to east) and four rows
(y = 0 to 3, south to north). Column 2 holds the four RAM tiles, RAM tile
r beside row r. The partitions are placed as follows.

============= ============ ========================================
instance      tiles x, y   scan chain and I/O tiles
============= ============ ========================================
``u_part_sw`` 0-1, 0-1     chain 0, I/O tiles 0 and 1
``u_part_nw`` 0-1, 2-3     chain 1
``u_part_se`` 3-4, 0-1     chain 2, I/O tiles 2 and 3
``u_part_ne`` 3-4, 2-3     chain 3
============= ============ ========================================

I/O tile j serves the bottom tile of logic column j, where logic columns 0
to 3 are grid columns 0, 1, 3 and 4.

Logic tile
----------

A tile has N LUTs and 2N outputs. LUT l drives tile output 2l (the O6 path)
and 2l+1 (the O5 path). Each tile edge has 32 incoming and 32 outgoing
tracks. Sides are numbered north 0, east 1, south 2 and west 3.

LUT
~~~

LUT l has a 64-bit table T, six input pins I[5:0], and a split bit.
O5 = T[I[4:0]]. O6 = T[{I[5], I[4:0]}] when the split bit is 0, and
T[{1, I[4:0]}] when it is 1, so in split mode O6 and O5 are two 5-input
functions of the shared pins I[4:0].

Carry chain
~~~~~~~~~~~

The chain has ripple semantics. With c0 the carry-in and, for LUT i,
p = O6 and g = O5: c(i+1) = p ? c(i) : g and sum(i) = p XOR c(i). The
carry-out is c(N).

Output stage
~~~~~~~~~~~~

The combinational value of output 2l is sum(l) when LUT l's sum-select bit
is set, else O6. The value of output 2l+1 is O5, except output 2N-1, which
is the carry-out when the carry-out select bit is set. Each output has a
flop that loads 0 while user reset is held and the combinational value
otherwise. The tile output is the combinational value when its bypass bit
is set and the bypass enable is high, else the flop.

Switch box
~~~~~~~~~~

Outgoing track i on side d is driven from a 2-bit code:

==== ========================================
code source
==== ========================================
0    tile output (i mod 2N)
1    incoming track i of side (d+1) mod 4
2    incoming track i of side (d+2) mod 4 (straight through)
3    incoming track i of side (d+3) mod 4
==== ========================================

Code 0 is the cleared state, so a cleared tile drives its outputs and
connects no track to another.

Crossbar
~~~~~~~~

The crossbar drives the 6N LUT pins and the carry-in. Output g is pin p of
LUT l for g = 6l + p, and the carry-in for g = 6N. Each output selects one
of 16 candidates with a 4-bit code k. The incoming tracks are numbered as
one 128-bit vector: north 0-31, east 32-63, south 64-95, west 96-127.

=============== ============ ====================================================
output          code k       candidate
=============== ============ ====================================================
LUT pin         0 to 3       tile output (4p + k) mod 2N
LUT pin         4 to 15      incoming track ((12g + k - 4) x 37) mod 128
carry-in        0            constant 0
carry-in        1            constant 1
carry-in        2 to 15      incoming track ((12g + k - 2) x 37) mod 128
=============== ============ ====================================================

Every tile output reaches every LUT, and every incoming track reaches at
least two LUTs.

Tile frame
~~~~~~~~~~

The tile's configuration is a vector of 92N + 261 bits (997 at N = 8). Bit
b of the vector is bit (b mod 32) of word row (b / 32) of the tile's frame,
so a tile frame has F = ceil((92N + 261) / 32) word rows (32 at N = 8).

============================ ========================== ==================
field                        bit offset                 at N = 8
============================ ========================== ==================
LUT l table, bit n           64l + n                    0 to 511
switch box, side d, track i  64N + 2(32d + i), 2 bits   512 to 767
crossbar output g            64N + 256 + 4g, 4 bits     768 to 963
============================ ========================== ==================

Written out in order, the fields after the crossbar start at
S = 64N + 256 + 4(6N + 1) = 88N + 260:

- split bits, LUT l at S + l,
- sum-select bits, LUT l at S + N + l,
- carry-out select at S + 2N,
- bypass bits, output o at S + 2N + 1 + o.

At N = 8, S = 964, so the split bits are 964-971, sum selects 972-979, the
carry-out select 980 and the bypass bits 981-996. Bits past the end of the
vector up to the word boundary have no storage: they must be written 0 and
read back as 0.

I/O tile
--------

I/O tile j has 16 input registers, 16 output registers and one interrupt
register, all on ``clk`` and cleared while user reset is held.

- Input register k loads ``user_in[16j + k]``. It drives incoming south
  tracks k and k + 16 of the bottom tile above it.
- Output register k loads outgoing south track s(k) of the bottom tile and
  drives ``user_out[16j + k]``.
- The interrupt register loads outgoing south track s(16) and drives
  ``user_irq[j]``.

The I/O frame has 3 word rows. s(k) is the 5-bit field at bits 5k to
5k + 4, for k = 0 to 16. Bits 85 to 95 have no storage.

RAM tile
--------

RAM tile r holds one ``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 words of
32 bits, port 0 read and write, port 1 read). The tracks of row r cross it:
64 crossing tracks, numbered c = 0 to 31 for the eastbound tracks (driven
by east output track c of tile (1, r) of the west partition) and c = 32 to
63 for the westbound tracks (west output track c - 32 of tile (3, r)).

The tile is built in two halves, one in each strip beside its SRAM. The
west half takes its inputs from the eastbound tracks and can put read data
on them, and the east half does the same with the westbound tracks. Each
half has its own word rows in the RAM frame (section "RAM frame") and its
own copy of the read data registers, so the split is seen only in the input
map and the frame layout.

Inputs
~~~~~~

The tile has 53 inputs, each an 8:1 select over crossing tracks, as driven
by the sending tile, followed by an input register. An input reads only the
tracks of its own half. Inputs 0 to 31 stand in the west half, and code k
of input m takes eastbound crossing track 8 (m mod 4) + k. Inputs 32 to 52
stand in the east half, and code k of input m takes westbound crossing
track 32 + 8 ((m - 32) mod 4) + k. For example, input 10 (port 0 address
bit 8) takes eastbound tracks 16 to 23 with codes 0 to 7, and input 45
(port 1 address bit 1) takes westbound tracks 40 to 47.

====== ================================== ============ =================
m      input                              half         reads
====== ================================== ============ =================
0      port 0 enable                      west         eastbound tracks
1      port 0 write (1) or read (0)       west         eastbound tracks
2-10   port 0 address, bits 0 to 8        west         eastbound tracks
11-31  port 0 write data, bits 0 to 20    west         eastbound tracks
32-42  port 0 write data, bits 21 to 31   east         westbound tracks
43     port 1 enable                      east         westbound tracks
44-52  port 1 address, bits 0 to 8        east         westbound tracks
====== ================================== ============ =================

Each group of eight tracks serves eight west inputs, or five or six east
inputs, so every input can be given a track of its own. A general port 0
write (any word to any address) and a port 1 read can therefore be taken
in the same cycle. For example, code m / 4 (rounded down) for every west
input and code (m - 32) / 4 for every east input gives each input its own
track.

Writes always store the whole word. There is no byte mask, because the
same-address forwarding below could not return a correct word for a
partial write.

Read pipeline
~~~~~~~~~~~~~

A request is on the tracks in cycle 0, is taken by the input registers at
the end of cycle 0, reaches the SRAM at the end of cycle 1, and its read
data is taken by the read data register at the end of cycle 2, so it is on
the tracks in cycle 3. A write requested in cycle 0 is seen by a read on
either port requested in cycle 1 or later.

- Port 0 read data register loads only after a port 0 read. It holds its
  value during a port 0 write, so a read on port 0 during its own write
  does not exist: port 0 does one or the other, and its register keeps the
  last read word.
- Port 1 read data register loads only after a port 1 read.
- When port 0 writes and port 1 reads the same address in the same cycle,
  the tile leaves port 1 of the SRAM idle and port 1 returns the word being
  written. Both registers clear while user reset is held.

The SRAM keeps its contents through user reset. No reset clears it, so its
contents after power-up are undefined. Let E be the first rising ``clk``
edge at which user reset is held. A request taken by the input registers
at the edge before E still reaches the SRAM at E, so a write requested in
the last cycle before user reset is stored. Read data that is still in the
pipeline at E is lost, because the read data registers clear at E.

Track selects
~~~~~~~~~~~~~

Each crossing track passes one crossing select on its way to the receiving
tile. When the track's enable bit is set, the receiving tile sees the slot
chosen by the track's 2-bit slot code instead of the passing signal. The
RAM tile's own input selects always see the passing signal, as the sending
tile drives it. With i = c mod 32:

==== ==================================
slot data bit
==== ==================================
0    port 1 read data, bit i
1    port 0 read data, bit i
2    port 1 read data, bit (i + 16) mod 32
3    port 0 read data, bit (i + 16) mod 32
==== ==================================

RAM frame
~~~~~~~~~

The RAM frame has 11 word rows. Bit b of the frame is bit (b mod 32) of
word row (b / 32). Rows 0 to 5 configure the west half and rows 6 to 10
the east half, so the east half's fields start at bit 192, the first bit of
row 6.

====================================== =====================================
field                                  frame bits
====================================== =====================================
input m (0 to 31), code                3m to 3m + 2
eastbound track c (0 to 31), enable    96 + 3c
eastbound track c, slot code           97 + 3c to 98 + 3c
input m (32 to 52), code               192 + 3 (m - 32) to 194 + 3 (m - 32)
westbound track c (32 to 63), enable   255 + 3 (c - 32)
westbound track c, slot code           256 + 3 (c - 32) to 257 + 3 (c - 32)
no storage                             351
====================================== =====================================

For example, the enable of westbound track 40 is frame bit 279, which is
bit 23 of word row 8. Bit 351 must be written 0 and reads back as 0.

Configuration
-------------

Columns and frames
~~~~~~~~~~~~~~~~~~

Each grid column is one chain of word rows, loaded from the top down by a
one-hot word pointer. The bitstream holds the columns in the order x = 0,
1, 2, 3, 4. A logic column holds the tile frames of rows 3, 2, 1 and 0 and
then its I/O frame. The RAM column holds the RAM frames of RAM tiles 3, 2,
1 and 0. A frame's word rows are sent in order, row 0 first, and every
frame is followed in the bitstream by its CRC word. Frames
are numbered in bitstream order from 0 (tile (0,3)) to 23 (RAM tile 0 is
frame 13, x = 3 starts at frame 14).

======================= ========================= ==============
item                    words                     at N = 8
======================= ========================= ==============
tile frame              F + 1                     33
I/O frame               3 + 1                     4
RAM frame               11 + 1                    12
logic column            4(F + 1) + 4              136
RAM column              48                        48
bitstream               16(F + 1) + 16 + 48       592
======================= ========================= ==============

The CRC word is the CRC-32 of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion) over the frame's
data words, each taken as four bytes with bits 7:0 first. This is the
value that ``zlib.crc32`` gives over the words packed little-endian.

Loading
~~~~~~~

A load starts with ``COMMAND.LOAD``. The controller clears every word
pointer, places the token at the top row of column 0 and clears
``CONFIG_VALID``, ``CRC_ERROR`` and ``ERROR_FRAME``. Each word written to ``FRAME_DATA`` is
then the next word of the bitstream. A data word is driven on
``cfg_wdata`` with ``cfg_write`` in the first ``cfg_clk`` cycle after it is
accepted, the row that holds the token stores it in the high phase of the
second cycle (in a partition from its rank, section "Partition ports"),
and the pointer advances at the end of the second cycle. The
advance after the last data word of a column places the token at the top
of the next column. A CRC word stores nothing. It is compared with the
CRC of the frame's data words, and a mismatch sets ``CRC_ERROR`` and, for
the first mismatch since ``COMMAND.LOAD``, ``ERROR_FRAME``. After the CRC
word of frame 23 the load ends: ``LOADING`` falls and ``CONFIG_VALID`` is
set if no frame failed.

The slave accepts one ``FRAME_DATA`` write every two ``cfg_clk`` cycles
when the master keeps its valid signals and ``BREADY`` high, so a 592-word
bitstream takes 1,184 ``cfg_clk`` cycles.

Readback
~~~~~~~~

``COMMAND.READBACK`` clears the pointers and places the token at the top of
column 0. Each read of ``READBACK_DATA`` returns the word row that holds the
token, and the pointer then advances, so the reads return the data words
of the bitstream in order, without CRC words. After the last row of column
4, ``READBACK_ACTIVE`` falls. Readback is allowed while user logic runs.

Register map
------------

Offsets are byte addresses. Address bits 1:0 are ignored.

====== ================ ====== ========== ====================================
offset name             access reset      content
====== ================ ====== ========== ====================================
0x000  ID               RO     0x48462008 31:16 0x4846, 15:8 F, 7:0 N
0x004  CONTROL          RW     0          0 RUN: release user logic
0x008  COMMAND          WO                0 LOAD, 1 READBACK
0x00C  STATUS           RO     0x2        0 RUNNING, 1 CONFIG_VALID,
                                          2 CRC_ERROR, 3 LOADING,
                                          4 READBACK_ACTIVE
0x010  FRAME_DATA       WO                next bitstream word
0x014  READBACK_DATA    RO                next readback word
0x018  ERROR_FRAME      RO     0          7:0 frame of the first CRC
                                          mismatch since COMMAND.LOAD
0x01C  WORD_COUNT       RO     0          15:0 words accepted since
                                          COMMAND.LOAD
====== ================ ====== ========== ====================================

Unused register bits read as 0. ``RUNNING`` reads 1 while user logic is out
of reset. After ``rst_n`` the fabric is cleared, which is a valid, empty
configuration, so ``CONFIG_VALID`` resets to 1.

Requests that meet
------------------

Every case in which two requests meet on one address or resource has a
fixed outcome. A request that gets SLVERR changes nothing.

A write takes effect at the ``cfg_clk`` edge that completes its second
handshake. A read takes effect at the first edge, from its address
handshake on, at which no write takes effect, no word row is written and no
pointer is cleared or moved. A read and a write whose handshakes complete
at the same edge are therefore done write first, and the read sees the
written value. AXI4 sets no order between the two channels, so a read
taken while the slave cannot take a write (``BVALID`` waiting for
``BREADY``) returns the value from before that write. A read that waits
can be overtaken by a write accepted after it: a ``READBACK_DATA`` read
accepted before a ``COMMAND.READBACK`` write returns word 0 of the
restarted pass. During a load at full rate a read waits for the cycle
after the next CRC word, at most F + 1 words.

======================================================= ==========================================
case                                                    outcome
======================================================= ==========================================
write to a RO register, read of a WO register,          SLVERR (read data 0)
offset above 0x01C
``FRAME_DATA`` written while ``LOADING`` is 0           SLVERR; this covers every write while user
                                                        logic runs
``COMMAND.LOAD`` while ``RUN`` is 1                     SLVERR
``CONTROL.RUN`` = 1 while ``LOADING`` is 1 or           SLVERR, user logic stays in reset
``CONFIG_VALID`` is 0
``COMMAND.LOAD`` while ``LOADING``                      the load restarts at word 0
``COMMAND.LOAD`` while ``READBACK_ACTIVE``              readback ends, the load starts
``COMMAND.READBACK`` while ``LOADING``                  SLVERR
``COMMAND.READBACK`` while ``READBACK_ACTIVE``          readback restarts at word 0
``READBACK_DATA`` read while ``READBACK_ACTIVE`` is 0   SLVERR, data 0
``COMMAND`` with both bits set                          LOAD alone
``COMMAND`` with neither bit set                        nothing
RAM port 0 write and port 1 read of one address in one  port 1 returns the written word
cycle
RAM port 0 write                                        port 0 read data register holds
write and read on one RAM port in one cycle             not possible: the write bit chooses
======================================================= ==========================================

A load that stops inside a frame leaves ``LOADING`` at 1 and
``CONFIG_VALID`` at 0, so user logic cannot be released until a complete
load ends clean. A pass that stops early, load or readback, is abandoned by
the next command, which clears every pointer before it places the token.
