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

``make handoff`` builds both levels through their routed databases and
gathers the views into ``build/handoff/efpga_top/`` and
``build/handoff/efpga_partition/``. The partition's views come from its
database after its two ECO rounds, and the top's from its detailed route,
because the top's ECO stage is off unless ``TOP_ECO = yes`` is given. The
folder also holds ``SHA256SUMS`` over every file and ``commit.txt`` with
the source revision. A view that is missing or empty stops the target, so
a folder from a run that ended without error is complete. Liberty and SPEF
come for the slow (``ss_100C_1v60``), typical (``tt_025C_1v80``) and fast
(``ff_n40C_1v95``) corners.

========= ======================================= =================================
view      file (efpga_top)                        note
========= ======================================= =================================
GDS       ``efpga_top.gds``                       contains the partitions and the
                                                  SRAMs
LEF       ``efpga_top.lef``                       leaves the notch free on every
                                                  layer
Liberty   ``efpga_top_ss.lib``, ``_tt``, ``_ff``  user mode, built clock tree,
                                                  extracted parasitics, no OCV
netlist   ``efpga_top.v``                         without supply pins
netlist   ``efpga_top_power.v``                   with ``VDD`` and ``VSS``, for LVS
                                                  and power-aware simulation
SPEF      ``efpga_top_ss.spef``, ``_tt``, ``_ff`` maximum, nominal and minimum RC
SDC       ``sdc/user.sdc``, ``config.sdc``,       each mode file sources the
          ``shift.sdc``                           shared files beside it
========= ======================================= =================================

The partition's folder has the same views under its own name, with
``efpga_partition_pins.txt`` (every pin in order along each edge) and
``efpga_partition_abstract.rst``, the table of pin groups and port budgets
that is also kept in the document "Partition abstract". The SoC needs the
partition's views only for a flat timing run of its own. The partition's
abstract has no met5 shape, so that the top's straps and routes can cross
it. It gives each input pin the gate area behind it, and a track input the
diffusion of its diode too, and each output pin the diffusion of its
driver, so that the top's antenna repair sees the nets into and out of
the partitions.

The RTL instantiates kit flops (``u_write_strobe``, ``u_user_reset``,
``u_bypass_enable``, the partitions' rank and reset-stage flops) beside RTL
flops of the same clocks. With the kit's zero-delay primitives, a
simulator can change a kit flop's output before the RTL flops of the same
edge sample it. Simulate the RTL with models of the kit cells that have
flop semantics, such as the sign-off's. From random state, also give the
two loop-cut cells (``sky130_fd_sc_hd__a222oi_1`` and
``sky130_fd_sc_hd__mux2_4``) a small delay, because the configuration is
random until the reset clears it.

The top's Liberty views stand for the user mode and carry no OCV, because
the SoC derates the block as a whole. The partition's Liberty views are
written from its port budgets without case analysis, with its built tree
and extracted parasitics, so that they serve every mode at the top, and
they carry no OCV either, since the top derates them. The SDC files are
the block's own constraints. They count port budgets from the mean clock
arrival at the block's registers through the ``at_mean_arrival`` procedure
that the sign-off installs, and the partition's mode files source their
shared files by their path in the project, so they are read from the
project's root as the block's own runs read them. The SoC's timing uses the
Liberty views instead.

Partition ports
---------------

The partition's port budgets count from the mean clock arrival at its
registers and are the same for all four instances, which share one
abstract. Track outputs leave by 2.9 ns, with a 65 fF load in the budget
constraints, and track inputs arrive by 3.7 ns, driven by a ``buf_4``. That
leaves 0.8 ns between the pins of two partitions, for the channel or for
the RAM column's crossing select and its met5 wire. The configuration ports'
budgets are derived in the specification, section "Configuration ports",
and the document "Partition abstract" lists every pin with its budget.

Every track pin meets one known cell, with no port buffer in between. An
output pin is driven by the ``buf_8`` track driver of its tile's switch
box, and an input pin loads the ``buf_16`` track receiver of its tile and a
``diode_2`` beside it, whose diffusion the abstract declares as
``ANTENNADIFFAREA`` on the pin. The interface specification, section
"Track pins", names these cells. The other pins, the clocks and
``test_mode`` apart, get a port buffer at placement, a ``buf_4`` on each
input and a ``buf_12`` on each output, which later repair may resize.
``test_mode`` is constant in every mode.

Outline and pins
----------------

The outline follows from the top's floorplan script and the partition's
die (specification, section "Floorplan"). The outline, die and pin
positions below are those of release 1.0's routed top, with a partition
die of 802.24 x 952.00 um. The top of the split RAM tile, whose partition
is 733.24 x 1,033.60 um, is not yet routed. The control group's row
alone gives the positions that its floorplan placed.

The die is 3,197.46 x 2,165.12 um. The SoC's ADC sits in a notch at its
upper right, from x = 2,593.02 um to the right edge and from y = 206.72 um
to the top, so the notch is 604.44 x 1,958.40 um. The fabric fills the
upright on the left, and the leg runs 604.44 um beneath the notch with a
height of 206.72 um (a band of 74 cell rows, 201.28 um, and the die
margin). The band's height comes from the 230 or so signals that cross
under the notch on met3.

A hard placement blockage and routing obstructions on met1 to met5 hold the
notch empty up to the die edge. The LEF abstract obstructs the upright and
the leg and leaves the notch free on every layer, and ``make handoff``
refuses an abstract whose obstructions reach into the notch's corner.
Outside the notch the block obstructs every layer up to met5, which is the
top metal of the stack, so the SoC routes nothing over it.

Every pin is on the bottom edge of the leg, beneath the notch. The notch
edges and the other edges carry no pins. Pins are met2, 0.14 um wide and
0.485 um deep, at a pitch of 1.38 um. The floorplan script gives each group
a region, and the pin placer chooses the order inside it, so the order
within a group can change from one floorplan run to the next. The position
of every pin is in the LEF abstract. The groups, from the upright's end of
the leg:

.. list-table::
   :header-rows: 1
   :widths: 46 8 14 14 18

   * - group
     - pins
     - first x (um)
     - last x (um)
     - region in the script (um)
   * - ``clk``, ``rst_n``, ``cfg_phase``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - 2,527.01
     - 2,554.61
     - placed by the floorplan of the split RAM tile
   * - I/O tile 0: ``user_in[15:0]``, ``user_out[15:0]``, ``user_irq[0]``
     - 33
     - 2,666.39
     - 2,710.55
     - 2,665.02 to 2,745.02
   * - I/O tile 1: ``user_in[31:16]``, ``user_out[31:16]``, ``user_irq[1]``
     - 33
     - 2,747.81
     - 2,791.97
     - 2,747.02 to 2,827.02
   * - I/O tile 2: ``user_in[47:32]``, ``user_out[47:32]``, ``user_irq[2]``
     - 33
     - 2,829.23
     - 2,873.39
     - 2,829.02 to 2,909.02
   * - I/O tile 3: ``user_in[63:48]``, ``user_out[63:48]``, ``user_irq[3]``
     - 33
     - 2,912.03
     - 2,956.19
     - 2,911.02 to 2,991.02
   * - AXI4-Lite, ``s_axi_*``
     - 112
     - 2,993.45
     - 3,146.63
     - 2,993.02 to 3,187.46

``clk`` is at x = 2,616.71 um and ``rst_n`` at 2,615.33 um. Clock, reset
and test come first, nearest the upright, so that the I/O registers, which
sit on the leg beside their pins, take their clock early from the root of
the trunk. I/O tile 0 is next because its run to the bottom-left tile is
the longest.

Clocking
--------

``clk`` is the fabric clock at 78 MHz (12.82 ns) and the only clock the
block needs. The block divides it by two in the leg for ``cfg_clk`` (39
MHz, 25.64 ns), which clocks the AXI slave, the configuration controller
and the word-row clock gates. Each rising edge of ``cfg_clk`` falls on a
rising edge of ``clk``. In scan shift, with ``test_mode`` and ``scan_en``
at 1, a clock multiplexer replaces ``cfg_clk`` by ``clk``, which then runs
at 25 MHz (40 ns) and clocks every scan flop.

Inside the block a trunk runs from the ``clk`` pin along the bottom band
and up the RAM column, with branches to the partitions, the RAM tiles and
early taps near the root for the I/O registers and ``cfg_phase``. The SoC
balances its own tree to the ``clk`` pin, taking the block's insertion
delay from its Liberty view.

AXI master and ``cfg_phase``
----------------------------

The AXI slave runs on ``cfg_clk``, which the SoC does not see. An AXI
master in the SoC runs on ``clk`` and uses ``cfg_phase`` as its clock
enable. ``cfg_phase`` is a registered output, high during the ``clk`` cycle
that ends with a rising edge of ``cfg_clk``, and 0 while ``cfg_clk`` is
stopped in reset. A register enabled by it changes only at the edges where the slave
samples. Every master register that drives an AXI input or samples an AXI
output must be enabled by ``cfg_phase``. A master that sampled ``AWREADY``
at every ``clk`` edge, for example, would see the same handshake twice.
With that enable, the paths between the master's registers and the
``s_axi_*`` pins have two ``clk`` cycles, and the SoC's constraints can say
so with a multicycle path of two for setup and one for hold. ``cfg_phase``
has no meaning in test mode.

Resets
------

The block has one reset pin, ``rst_n``, active low. It may fall and rise at
any time: it reaches only the first stage of a two-flop synchronizer on
``clk``, and every reset of the block follows from that synchronizer on
``clk`` edges. The SoC can't reset one domain alone through it, but the
domains come out of reset at different times, and user logic has a reset
of its own under software control. Edges are counted from F, the first
rising ``clk`` edge after ``rst_n`` falls, and R, the first after it rises.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - reset
     - asserted
     - released
     - what it clears, and what keeps working
   * - ``clk`` domain
     - after F+1
     - after R+1, the run control after R+3
     - the run control, which asserts the user reset
   * - AXI slave
     - after F+1
     - at R+4, with the configuration reset
     - the slave's registers: ``BVALID`` and ``RVALID`` fall, and
       ``AWREADY``, ``WREADY`` and ``ARREADY`` are low
   * - user reset
     - after F+2, held at F+3
     - when software sets ``CONTROL.RUN``
     - tile flops, I/O and RAM tile registers, and every bypass. The
       configuration store and the AXI slave keep working.
   * - configuration (``cfg_clk`` domain)
     - after F+3
     - at R+4, the first rising edge of ``cfg_clk``
     - the controller's registers (``CONTROL.RUN`` to 0),
       every word pointer and every configuration latch (in the partitions
       released one ``cfg_clk`` edge later). ``cfg_phase`` is 0 from F+3
       and rises after R+3, and ``cfg_clk`` stops low from F+4 until R+4.

Every reset acts on ``clk`` edges, so ``clk`` must run while ``rst_n`` is
low. Hold ``rst_n`` low for at least two ``clk`` cycles. ``user_out`` and
``user_irq`` are 0 after F+3, and a RAM tile stores the writes that its
input registers took up to F+2 and no other. From F+1 until R+4 the slave
holds its readies and valids low, and a transfer in flight is lost, so a
master that is reset with ``rst_n`` is offered no response from before the
reset. The interface specification, section "Reset
edges", gives every edge and the cycle at which the first transfer after
reset is accepted. After power-up, outputs and the configuration are
undefined until F+3.

After ``rst_n`` the fabric is cleared, which is a valid, empty
configuration, and user logic stays in reset until software sets
``CONTROL.RUN``. Clearing ``CONTROL.RUN`` resets user logic alone, in the
cycles given in the interface specification, section "User logic release".
In test mode (``test_mode`` at 1) both domains' resets are held released
and ``rst_n`` has no effect.

Configuration load and readback
-------------------------------

Software configures the fabric through the registers in the interface
specification, section "Register map". The bitstream and its CRC words are
described in section "Configuration". A load goes as follows:

#. If user logic runs, write ``CONTROL`` = 0. ``COMMAND.LOAD`` gets SLVERR
   while ``RUN`` is 1.
#. Write ``COMMAND`` = 0x1 (``LOAD``). The controller clears every word
   pointer, ``CONFIG_VALID`` and ``CRC_ERROR``.
#. Write the 592 words of the bitstream to ``FRAME_DATA`` in order, each
   frame followed by its CRC word. The slave takes one write every two
   ``cfg_clk`` cycles, so the load takes 1,184 ``cfg_clk`` cycles (30.4 us)
   when the master keeps up.
#. Read ``STATUS``. ``LOADING`` = 0, ``CONFIG_VALID`` = 1 and
   ``CRC_ERROR`` = 0 mean a clean load, and ``WORD_COUNT`` reads 592. After
   a CRC error, ``ERROR_FRAME`` gives the first frame that failed, and the
   load must be repeated from step 2.
#. Write ``CONTROL`` = 1 (``RUN``). User logic leaves reset a few ``clk``
   cycles later (section "User logic release"). ``RUN`` gets SLVERR while
   a load is open or has failed.

For readback, write ``COMMAND`` = 0x2 (``READBACK``) and read
``READBACK_DATA`` 568 times. The reads return the data words of the
bitstream in order, without the CRC words, and ``READBACK_ACTIVE`` falls
after the last. Readback is allowed while user logic runs. What happens
when requests meet (a load over a readback, a write during a load, and so
on) is given in section "Requests that meet".

Timing at the pins
------------------

The budgets in the top's port constraints (``constraints/efpga_top/ports.sdc``)
are the time taken outside the block. They count from the mean clock
arrival at the block's own registers, as the sign-off measures them, so the
block's Liberty view, whose arcs count from the ``clk`` pin, is what the
SoC's timing must use.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - port
     - clock
     - outside, max
     - outside, min
     - modes
   * - ``user_in``
     - ``clk``
     - 6.4 ns
     - 0.0 ns
     - user, config
   * - ``user_out``, ``user_irq``, ``cfg_phase``
     - ``clk``
     - 5.8 ns
     - 0.0 ns
     - user, config
   * - ``s_axi_*`` inputs and outputs
     - ``cfg_clk``
     - 10.3 ns
     - 0.0 ns
     - user, config
   * - ``scan_in``
     - ``clk``
     - 6.4 ns
     - 0.0 ns
     - user, config
   * - ``scan_out``
     - ``clk``
     - 5.8 ns
     - 0.0 ns
     - user, config
   * - ``user_in``, ``s_axi_*`` inputs, ``scan_in`` and every output
     - ``clk`` at 40 ns
     - 16.0 ns
     - 0.0 ns
     - shift

Inputs are assumed driven by a ``sky130_fd_sc_hd__buf_2`` and outputs
loaded with 10 fF. ``rst_n`` has no budget. It is bounded to 6.0 ns inside
the block and has no hold check, because it is asynchronous and enters only
a synchronizer.
``test_mode`` and ``scan_en`` are held at 0 in the user and config modes and
at 1 in shift. ``test_mode`` must change only in a low phase of ``clk`` in
which ``cfg_phase`` is high.

The output budget must hold the block's clock insertion delay as well,
because the SoC times ``user_out`` from the ``clk`` pin. The specification
(section "User I/O") therefore places the I/O registers on the leg beside
their pins and clocks them from early taps of the trunk, at 3.0 to 3.4 ns
at the slow corner, and allows 3.0 ns for clock to Q and the path to the
pin, within the 6.63 ns left inside the block. The flat timing after the
clock tree checks it from the ``clk`` pin.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, for the
standard cells and the SRAMs. Their pins are the top's met5 straps, which
run east to west, 1.6 um wide, each on a met5 routing track. The figures
here come from the top's power grid script and its routed database. A
``VDD`` and a ``VSS`` strap come every 27.2 um, ``VSS`` 13.6 um below
``VDD``, from y = 18.70 um (``VSS``) to 2,153.90 um (``VDD``), 79 straps of
each. Over the SRAM column (x = 1,025.58 to 1,711.88 um) every other pair
is left out, so the pitch there is 54.4 um. In the bottom band the straps
run from x = 4.60 um to 3,192.86 um, and above it they end at
x = 2,591.42 um, beside the notch. The partitions' met4 straps and the
SRAMs' supply pins join them through vias.

The static IR drop limit is 3% per rail, shared as 1% in the partition and
2% at the top, because the two drops add along the path from the top's
pins to a partition cell. The sign-off feeds each net over the whole length
of its met5 pins. met5 is the top layer of the sky130 stack, so the SoC
can join these straps only at their ends on the block's edges, and the
drop along a strap to its end (up to 2,587 um of strap across the upright
and 3,188 um along the band) comes on top of the block's 3% and must be
budgeted by the SoC with its own drop up to the pins. The block's power is
taken from the bench workload in its sign-off run, with 5 mW for each
SRAM.

Estimates
---------

The SRAM macro has a timing model for the typical corner alone. Every
timing figure with an SRAM on its path is therefore an estimate, timed with
that model under a 10% derate at the slow and fast corners. These paths lie
inside the RAM tiles and count in the block's own slack. The port arcs of
the Liberty views pass no SRAM. The SRAM's power (5 mW each) is an
assumption of the same kind, and so is every IR drop figure that uses it.

Sign-off status
---------------

The block is signed off when ``signoff`` passes at both levels and the
project's own checks (flat timing, the hop table, scan shift, the
four-state simulation and the floorplan check) pass. Both levels have been
routed and run through ``signoff``, and neither is signed off yet. The
hand-off views are built from the best routed databases (section
"Views"). The README keeps the current sign-off status with its table of
targets and measured results, and anything not yet met is listed there
with its figure.

Figures for the SoC
-------------------

The figures below matter to the SoC. Their limits are those of the
specification, and each is measured by the run named beside it. The
measured values are kept in the README and the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - limit or target
     - measured by
   * - ``clk`` insertion delay at the pin, ss, tt and ff
     - given by the Liberty view
     - the Liberty views, ``make measure``
   * - ``cfg_clk`` insertion delay, ss and ff
     -
     - ``make measure``
   * - clock latency of the I/O registers' taps, ss
     - 3.0 to 3.4 ns
     - the top's clock-tree report, ``make measure``
   * - ``clk`` pin to ``user_out``, ``user_irq`` and ``cfg_phase``, ss
     - at most 6.63 ns (12.82 - 0.385 - 5.8)
     - ``make flat-timing``, from the ``clk`` pin
   * - setup and hold at the ``user_in`` and ``s_axi_*`` pins
     - 6.4 and 10.3 ns outside
     - the top's ``signoff`` run
   * - partition track outputs and inputs, ss, user and config
     - leave by 2.9 ns, arrive by 3.7 ns
     - the partition's ``signoff`` run
   * - static IR drop in the partition, each rail
     - at most 1%
     - the partition's ``signoff`` run
   * - static IR drop at the top, each rail
     - at most 2%
     - the top's ``signoff`` run
   * - drop along the met5 straps when fed at their ends
     - budgeted by the SoC
     - not measured by the block's runs
   * - one partition's power and the block's power at the bench workload
     -
     - each level's ``signoff`` run
   * - setup and hold slack, every mode, ss and ff, flat across both levels
     - no negative slack
     - ``make flat-timing``
   * - hop delay, every boundary crossing
     - at most 1.5 ns
     - ``make hop-table``
