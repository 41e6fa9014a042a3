# Hitching eFPGA

Hitching is the embedded FPGA fabric of a motor-control and fieldbus SoC, in
sky130hd at 78 MHz. The fabric is a 4x4 grid of logic tiles, each a cluster
of eight fracturable 6-input LUTs with a carry chain, bypassable output
flops, a 16:1 input crossbar and a switch box for 32 single-length tracks a
side, plus a column of four block-RAM tiles (512x32 SRAMs with registered
ports) and 64 user inputs, 64 user outputs and four interrupts. It is
configured over AXI4-Lite, frame by frame with a CRC-32 per frame, and read
back through the same word pointers. The design is built in two levels: the
partition `efpga_partition` (2x2 tiles) is hardened once and placed four
times, and the top `efpga_top` holds the partitions, the SRAM column, the
I/O registers and the configuration controller in an L-shaped outline.

![Routed partition of this RTL, final database (the routed top of this RTL is runs/top_split_route.png)](runs/partition_final.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the integration notes in `doc/integration.rst`, the
run records in `runs/`.

## Status

The design is **not signed off**. The RTL of this commit takes every reset
from one two-flop synchronizer on `clk`, so no RAM tile input register
and no SRAM pin changes between `clk` edges because of `rst_n`
(`doc/interface.rst`, "Reset edges"), and each RAM tile is split into a
west and an east half that stand in the two strips beside the SRAM column
(`doc/specification.rst`, "RAM column net list"). Release 1.0 (commit
ed3a6e0, `runs/release.rst`) is built on the RTL before both changes, and
its figures do not describe this one. Its layout scripts run at that
commit, and `signoff/pending` keeps every open item of this RTL with its
figure and cause.

Figures come from the builds of the RTL of commit af23888 (commit ed0fdda
moves two assertions and leaves the netlists as they are):

- Partition: built from a clean folder on the flow of commit cd3e17b,
  which has not changed since, and signed off with `--record`
  (`runs/signoff.csv`, `runs/partition_route.rst`, "Build of the
  split-tile release"). SIGNOFF FAIL with 21 groups passing. Of the two
  failed groups, electrical failed only on its stale pending row, now
  removed, and passes in a run of its own; gatesim failed on a run
  control assertion from the all-ones start, which commit ed0fdda fixes
  (see below for its run). Open: 1 antenna net, 3 track outputs late by up
  to 0.014 ns at ss, 14 clock pins at 210 ps of slew at tt, the loop
  check of the tool (below) and the die-area goal.
- Top: rebuilt from synthesis on those partition views with the flow of
  commit 130e968, with no global-route overflow, all 256 crossings
  straight on met5 and 0 violations after the detailed route
  (`runs/top_route.rst`, "Met5 over the RAM column closed by
  obstructions"). The flow's antenna rounds after the route did not end
  (below). The route's own database, with fill and the final stage added
  outside the Makefile in a separate folder, went through `signoff run`
  without `--record` (`runs/top_signoff.rst`, "Sign-off of the
  split-tile top before its antenna rounds"): SIGNOFF FAIL with 22 groups
  passing, routing, drc, lvs, clocks and ir among them. Flat timing, the hop table, `make measure`, scan shift and the
  four-state check ran on that database too (`runs/checks.rst`, last
  section).
  The flow of commit 092c6ea adds port buffers on the top chains' scan
  inputs and puts the global-route diodes in at a higher ratio margin;
  both are judged at global route only (`runs/top_route.rst`, last
  section).
- Bench: passes on this RTL, and its reset test fails on the RTL before
  the reset change (`runs/bench.rst`, "Reset edges"). `make function`:
  mutants 28 of 30 and 19 of 20, coverage passes. The four runs take 45
  to 57 s on a loaded machine against the 40 s guide.

What is closed:

- Reset: `rst_n` reaches only the synchronizer's first stage, user reset
  is held at F+3 and the configuration reset follows a full cycle later,
  so a RAM tile stores the writes that its input registers took up to
  F+2 and no other. The design review row X1 has the case.
- The partition's sign-off groups lock, design, size, structure,
  placement, equiv, rtl, crossings, grid, routing, drc, lvs, parasitics,
  corners, sdc, exceptions, power (6.44 mW), IR drop, bench, coverage and
  mutants pass. Its electrical group is clean, and its setup misses fell
  from 21 track outputs by up to 0.21 ns to 3 by up to 0.014 ns.
- Hops inside the partition at global route: worst 1.143 ns, receiver
  part 0.468 ns at its worst (0.933 ns on release 1.0).
- The top of this RTL routes clean: no global-route overflow, 0
  detailed-route violations, and `signoff`'s routing, drc, lvs, clocks,
  crossings (the reset crossing among them), ir and power groups pass on
  its database before the antenna rounds. Scan shift passes through all
  eight chains, and the four-state check and the floorplan check pass.

What is open, in order of size:

- The top's antenna rounds after the detailed route: on the top of
  commit 130e968 the first round's route of the touched nets still had
  144 violations after 14 passes (1 h 40 min) and was stopped, so the top
  has no `make top-gds` database and no recorded sign-off run yet. Its
  route before the rounds has 253 antenna nets. The flow of commit
  092c6ea puts more diodes in on the global routes for the next build.
- Top setup: -1.10 ns at ss in user on 51 endpoints, from partition track
  outputs into the I/O tiles' output registers, whose early clock tap
  (for pin timing) puts their clock 1.0 ns ahead of the partitions'; in
  config -0.40 ns from `scan_in[0]` to a partition's scan input. Flat
  timing: user -1.139 ns, config -0.651 ns (the configuration reset into
  a RAM tile latch), user outputs from the clk pin -2.887 ns.
- Top electrical: 1,276 pins over the 0.75 ns slew limit at ss, most of
  them antenna diodes put in after repair, and `scan_in[5]` to
  `scan_in[7]` reach their chains' first flops with no port buffer (the
  flow of commit 092c6ea buffers them; not yet routed).
- The hop table: 252 hops over 1.5 ns (RAM column crossings up to 1.911
  ns, edge and I/O 2.149 ns) and the one-cycle path across the RAM column
  -0.196 ns.
- Partition: 1 antenna net (the second ECO round's own route, with no
  antenna round after it), 3 track outputs late by up to 0.014 ns, and 14
  word-pointer clock pins at 210 ps of slew at tt, not yet diagnosed.
- The die-area goals: partition 757,877 um2 against 412,000 after four
  structural attempts (`runs/partition_route.rst`, twelfth round); top
  7,266,900 um2 against 5,330,000.
- The top's gate-level runs from random starts stop before time 0, where
  random configuration latches close inverting loops in the partitions,
  which the top simulates as RTL. A model of the partition's netlist with
  the two loop-cut cells delayed passed on release 1.0's databases, but
  the placed views that CI builds hold no netlist.
- The bench's four runs take 45 to 57 s against the 40 s guide, and three
  mutants survive it (`runs/bench.rst`): a crossbar select bit, the reset
  of `port0_read_pending` and a carry term.
- Two faults of the tools, each a pending row that starts with "tool:":
  OpenSTA 3.1.0 levelizes the fabric's loops without regard to
  `set_disable_timing`, so `signoff`'s `constrained` item fails on loops
  (`make sta-loop` reproduces it on a three-cell ring, again with the tools
  of these builds; `make partition-loops` stands in), and `signoff`'s
  exception audit at the top reports that the config mode's cut of the
  partitions' latch arcs matches no path (tried again on this RTL's top,
  same finding).
- The top's ECO stage (`flow/top/eco.tcl`, on with `TOP_ECO=yes`) did not
  converge on release 1.0's top and is off by default.

| target | specification | measured on this RTL | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition: register paths pass in every mode, track outputs 3 of 291 late by up to 0.014 ns against 2.9 ns; top before its antenna rounds: user -1.10 ns on 51 endpoints (I/O output registers), config -0.40 ns on 2 (scan_in[0]) | partition sign-off run with `--record`; top sign-off run without `--record`, `runs/top_signoff.rst`, last section |
| hold | 50 ps at ff | partition +0.065 ns; top +0.037 ns; flat +0.004 ns | same; `runs/checks.rst`, last section |
| hop, switch-box output to next switch box | 1.5 ns | 252 hops over: RAM column 1.807 ns eastbound and 1.911 ns westbound, edge and I/O 2.149 ns; inside a partition 1.143 ns, channel 0.883 ns and into RAM tiles 1.429 ns pass; one-cycle path across the column -0.196 ns | `make hop-table`, `runs/checks.rst`, last section |
| flat timing, both levels, extracted | every mode, ss and ff | user -1.139 ns and config -0.651 ns at ss; ff and shift pass | `make flat-timing`, `runs/checks.rst`, last section |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O registers at 3.017 to 3.080 ns (pass); outputs -2.887 ns at ss in the path after the register | `make measure`, `make flat-timing`, `runs/checks.rst`, last section |
| static IR drop | 3% per rail (1% partition, 2% top) | partition and top pass `signoff`'s ir group (top 0.08% on VDD with ideal supplies on its met5 pins; 77.95 mW) | partition sign-off run; `runs/top_signoff.rst`, last section |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys, first synthesis); the flow's netlists 4 x 30,321 (partition) and 11,770 with 8 macros (top) | `runs/first_synthesis.rst`, `runs/signoff.csv`, `build/top/1_synth.v` |
| partition utilization | 50% at the start | 29.3% of sites at placement (1,550 sites by 372 rows); 50% overflowed by 24,025 edges at global route | `runs/partition_route.rst`, twelfth round |
| partition die area (goal) | 412,000 um2 | 757,877 um2; first layout 610,023 um2 | `runs/signoff.csv` |
| top die area (goal) | 5,330,000 um2 | 7,266,900 um2 | `runs/top_signoff.rst`, last section |
| channel between partitions | at most 30 um | 29.92 um | `make check` |
| global route | no overflow | partition 0 edges, top 0 edges | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route, antennas | no violations | partition 0 violations, 1 antenna net; top 0 violations, 253 antenna nets before its antenna rounds | partition sign-off run, `runs/top_signoff.rst`, last section |
| scan shift | every chain | passes on both levels' final netlists (top before its antenna rounds) | `make scan-sim`, `runs/checks.rst`, last section |
| reset, four-state | no unknown control output | pass on the synthesized and final netlists of this RTL | `make fourstate`, `runs/checks.rst`, last section |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF FAIL, 21 groups pass (electrical on a stale pending row, gatesim on an assertion fixed since and passing in a run of its own); top before its antenna rounds SIGNOFF FAIL, 22 groups pass (not recorded) | `runs/signoff.csv`, `runs/partition_route.rst`, `runs/top_signoff.rst`, last section |
| scan chains | at most 400 flops | 225 a partition, 322, 323, 323 and 314 at the top | `make check` |
| RTL coverage | 90% lines and branches | pass | `make function` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make function` |

The flow's partition netlist is about 1.8 times the first synthesis's
count, because its delay-oriented mapping splits the decoded AND-OR trees
into two-input gates and inverters (`runs/first_synthesis.rst`), and the
track interface adds 1,088 kept cells a partition.

## Building

The tools are those of the machine: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and the sky130 SRAM
macros), and the `signoff` command, which is the project's sign-off. Make
`build/` a link to a scratch folder if the checkout should stay small.

| command | what it does |
|---|---|
| `make model-check` | model self-test and a check that the committed vectors are current |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make function` | the same with mutants and coverage |
| `make partition-place`, `make top-place` | each level through placement with scan stitched |
| `make partition-gds`, `make top-gds` | each level through clock trees, routing, extraction, two ECO rounds (partition) and GDS |
| `make -f flow/top.mk top-eco` | the top's ECO stage alone (off in `top-gds` unless `TOP_ECO=yes`) |
| `make partition-handoff`, `make top-handoff` | each level's views (GDS, LEF with pin order and antenna areas, Liberty at ss, tt and ff, netlist, SPEF, SDC) |
| `make handoff` | both levels' views gathered in `build/handoff`, with checksums and the commit |
| `make abstract-table`, `make abstract-table-check` | the partition abstract table in `doc/partition_abstract.rst`, written or compared |
| `make early` | `signoff run --early` on both placed levels |
| `make check` | the project's floorplan and scan check of both levels |
| `make partition-loops` | the loop check that stands in for signoff's `constrained` item on loops |
| `make sta-loop` | the three-cell reproduction of the OpenSTA loop fault (exits 1 while the fault stands) |
| `make flat-timing`, `make hop-table`, `make measure` | flat timing of both levels, the hop-delay table and the clock and utilization figures |
| `make scan-sim`, `make fourstate` | scan shift through every chain and the four-state reset check (Icarus) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the checks above |
| `make ci` | what CI runs (`bash .ci/run` calls it) |

The partition's core width and its placement density are settings of
`flow/partition.mk` (`PARTITION_CORE_SITES`, `PARTITION_DENSITY_MARGIN`),
and `PARTITION_BUILD` and `PARTITION_VIEW_FOLDER` move its build and views
to other folders, so that variants can be placed side by side.

The test command is `make ci`.
