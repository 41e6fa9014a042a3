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

![Routed partition of this RTL, final database (the top of release 1.0 is runs/top_final.png)](runs/partition_final.png)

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
- Top: built from a clean folder on those partition views through
  placement, clock trees and global route, with no overflow and 255 of
  the 256 crossings straight on met5 (`runs/top_route.rst`, "Top of the
  split RAM tile and the clk-edge reset"). Its detailed route was stopped
  as not converging (276 violations after 15 passes, the last passes 40
  minutes each), so the top of this RTL has no sign-off run. The top's rows in
  `signoff/pending`, the hop table, flat timing and `make measure` still
  give the figures of release 1.0's top, on the RTL before these changes.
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
- The top's floorplan check and the four-state check pass on this RTL;
  the top's global route has no overflow.

What is open, in order of size:

- The top of this RTL: detailed route, antenna rounds, GDS, sign-off in
  every mode, and flat timing, the hop table, `make measure` and scan
  shift on its final databases.
- At the top's global route, setup misses by 0.77 ns at ss from partition
  track outputs into the I/O tiles' output registers, whose early clock
  tap (for pin timing) puts their clock 1.0 ns ahead of the partitions'.
  Release 1.0's flat timing missed on the same kind of path.
- Partition: 1 antenna net (the second ECO round's own route, with no
  antenna round after it), 3 track outputs late by up to 0.014 ns, and 14
  word-pointer clock pins at 210 ps of slew at tt, not yet diagnosed.
- The die-area goals: partition 757,877 um2 against 412,000 after four
  structural attempts (`runs/partition_route.rst`, twelfth round); the top
  of this RTL is not yet measured (release 1.0: 6,922,900 um2 against
  5,330,000).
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
  partitions' latch arcs matches no path (release 1.0's top; not yet
  rerun on this RTL).
- The top's ECO stage (`flow/top/eco.tcl`, on with `TOP_ECO=yes`) did not
  converge on release 1.0's top and is off by default.

| target | specification | measured on this RTL | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition: register paths pass in every mode, track outputs 3 of 291 late by up to 0.014 ns against 2.9 ns; top: -0.77 ns at global route (no sign-off run yet; release 1.0 top, RTL before these changes: -2.17 ns) | partition sign-off run with `--record`; `runs/top_route.rst`, last section |
| hold | 50 ps at ff | partition +0.065 ns; top +0.08 ns at global route | same |
| hop, switch-box output to next switch box | 1.5 ns | inside a partition 1.143 ns at global route, receiver part 0.468 ns; across the channel, the RAM column, into RAM tiles and at the edge not yet measured (release 1.0 top, RTL before these changes: 355 hops over) | `build/partition/reports/hops.txt`, `runs/partition_route.rst` |
| flat timing, both levels, extracted | every mode, ss and ff | not yet run (release 1.0 top, RTL before these changes: user -2.79 ns, config -0.51 ns) | `make flat-timing` |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | not yet run (release 1.0 top, RTL before these changes: I/O registers at 3.0 to 3.1 ns, user outputs -1.44 ns) | `make measure` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition passes `signoff`'s ir group (6.44 mW); top not yet run | partition sign-off run |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys, first synthesis); the flow's netlists 4 x 30,321 (partition) and 11,770 with 8 macros (top) | `runs/first_synthesis.rst`, `runs/signoff.csv`, `build/top/1_synth.v` |
| partition utilization | 50% at the start | 29.3% of sites at placement (1,550 sites by 372 rows); 50% overflowed by 24,025 edges at global route | `runs/partition_route.rst`, twelfth round |
| partition die area (goal) | 412,000 um2 | 757,877 um2; first layout 610,023 um2 | `runs/signoff.csv` |
| top die area (goal) | 5,330,000 um2 | core 7,211,642 um2 at the floorplan; release 1.0 top, RTL before these changes: die 6,922,900 um2 | `build/top/logs/top/floorplan.log`, `runs/signoff.csv` |
| channel between partitions | at most 30 um | 29.92 um | `make check` |
| global route | no overflow | partition 0 edges, top 0 edges | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route, antennas | no violations | partition 0 violations, 1 antenna net; top's route stopped at 276 violations after 15 passes | partition sign-off run, `runs/top_route.rst` |
| scan shift | every chain | not yet run on this RTL's final netlists | `make scan-sim` |
| reset, four-state | no unknown control output | pass on the synthesized netlists of this RTL | `make fourstate` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF FAIL, 21 groups pass (electrical on a stale pending row, gatesim on an assertion fixed since and passing in a run of its own); top not yet run | `runs/signoff.csv`, `runs/partition_route.rst` |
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
