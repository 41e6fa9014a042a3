Integration notes
=================

``efpga_top`` is a hard block with an L-shaped outline. It holds the whole
fabric (four ``efpga_partition`` instances, four SRAMs, the user I/O
registers and the configuration controller) and meets the SoC through one
AXI4-Lite slave, 64 user inputs, 64 user outputs, four interrupts,
``cfg_phase``, a clock, a reset and the scan ports. The ports are listed in
the interface specification, section "Top-level ports", and the design is
explained in the specification.

Views
-----

The Makefile writes the hand-off views of the top to ``build/top/views/``
and those of the partition to ``build/partition/views/``. Liberty and SPEF
come for the slow (``ss_100C_1v60``), typical (``tt_025C_1v80``) and fast
(``ff_n40C_1v95``) corners, and the SDC for each mode (``user``, ``config``
and ``shift``).

=========== ================================== ==============================
view        file                               note
=========== ================================== ==============================
GDS         ``efpga_top.gds``                  contains the partitions and
                                               the SRAMs
LEF         ``efpga_top.lef``,                 the partition's abstract
            ``efpga_partition.lef``            carries its pin order
Liberty     ``efpga_top_CORNER.lib``,
            ``efpga_partition_CORNER.lib``
netlist     ``efpga_top.v``
SPEF        ``efpga_top_CORNER.spef``
SDC         ``efpga_top_MODE.sdc``,            the partition's gives its port
            ``efpga_partition_MODE.sdc``       budgets
=========== ================================== ==============================

SRAM timing in every view rests on the macro's typical-corner model with a
10% derate, so it is an estimate. The flat timing reports and the hop-delay
table for every boundary crossing come from the project's own scripts.

Outline and pins
----------------

The SoC's ADC sits in a notch at the upper right of the block. The block is
a rectangle of 2,735 x 2,165 um, and the notch is about 600 um wide
and reaches down to the leg, which is about 150 um high. Placement and
routing blockages on every layer keep the notch empty. The LEF states the L
shape, and the notch may be used by the SoC on every layer. Every pin is on
the bottom edge of the leg, beneath the notch. The notch edges and the
other edges carry no pins. From the upright's end of the leg, the pins are
``clk``, ``rst_n``, ``cfg_phase`` and the test and scan pins, then the user
I/O of I/O tiles 0 to 3 (with ``user_irq``), then AXI.

Clock and reset
---------------

``clk`` is the fabric clock at 78 MHz (12.82 ns). The block divides it by
two for ``cfg_clk`` and needs no other clock. In scan shift, with
``test_mode`` and ``scan_en`` at 1, ``clk`` runs at 25 MHz and clocks every
scan flop. The block's Liberty gives the insertion delay at the ``clk``
pin, and the SoC balances its own tree to that pin.

``rst_n`` is active low, and it may fall and rise at any time, because the
block releases it through a synchronizer in each clock domain. The
configuration and the controller clear at once. The user registers clear
through their D inputs, so ``clk`` must run while ``rst_n`` is low, for at
least two cycles. The AXI slave accepts its first transfer within eight
``cfg_clk`` cycles after ``rst_n`` rises. After reset the fabric is cleared
and user logic is held until software loads a configuration and sets
``CONTROL.RUN``.

=============================== ============================= ============
port                            budget outside the block      clock
=============================== ============================= ============
``user_in``                     6.4 ns input delay            ``clk``
``user_out``, ``user_irq``,     5.8 ns output delay           ``clk``
``cfg_phase``
``s_axi_*``                     10.3 ns input and output      ``cfg_clk``
                                delay
=============================== ============================= ============

AXI master and ``cfg_phase``
----------------------------

The AXI slave runs on ``cfg_clk``, which the SoC does not see. An AXI
master in the SoC runs on ``clk`` and uses ``cfg_phase`` as its clock
enable. ``cfg_phase`` is high during the ``clk`` cycle that ends with a
rising edge of ``cfg_clk``, so a register enabled by it changes only at the
edges where the slave samples. Every master register that drives an AXI
input or samples an AXI output must be enabled by ``cfg_phase``. A master
that sampled ``AWREADY`` at every ``clk`` edge, for example, would see the
same handshake twice. With that enable, the paths between the master's
registers and the ``s_axi_*`` pins have two ``clk`` cycles, and the SoC's
constraints can say so with a multicycle path of two for setup and one for
hold.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, for the
standard cells and the SRAMs. Their pins are the met5 straps of the top,
and the SoC's grid connects to them from above. The block's static IR drop
is measured from those pins and takes 3% per rail (1% in the partition and
2% at the top). The SoC's own drop up to the pins is not part of it and
must be budgeted separately. The block's power comes from the bench
workload in its sign-off run, with 5 mW taken for each SRAM.

Sign-off status
---------------

The block is signed off when ``signoff`` passes at both levels and the
project's own checks (flat timing, the hop table, scan shift, the
four-state simulation and the floorplan check) pass. The README keeps the
current sign-off status with its table of targets and measured results, and
anything not yet met is listed there with its figure. The output budget
including the clock insertion delay is checked only after the clock tree is
built, by the flat timing.
