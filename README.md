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

![Routed partition of this RTL, final database (the routed top of this RTL is runs/top_final.png)](runs/partition_final.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the integration notes in `doc/integration.rst`, the
run records in `runs/`.

## Status

The design is **not signed off**: both levels end SIGNOFF OPEN, with
every failed item in `signoff/pending`. The RTL of this commit takes every
reset from one two-flop synchronizer on `clk`, so no RAM tile input
register and no SRAM pin changes between `clk` edges because of `rst_n`,
and clears the AXI slave as soon as the synchronizer's output falls, so
that no response from before a reset is offered after it (`doc/interface.rst`,
"Reset edges"). Each RAM tile is split into a west and an east half that
stand in the two strips beside the SRAM column (`doc/specification.rst`,
"RAM column net list"). Release 1.0 (commit ed3a6e0, `runs/release.rst`)
is built on the RTL before these changes, and its figures do not describe
this one. Its layout scripts run at that commit.

Figures come from the builds of the RTL of commit bee8520, on the flow of
commit a4ac95f (later commits change only records):

- Partition: built from a clean folder on the flow of commit cd3e17b,
  which has not changed since, and signed off again on this RTL with
  `--record` (`runs/signoff.csv`, `runs/top_signoff.rst`, "Sign-off of
  the top with the AXI slave's own clear"). SIGNOFF OPEN with 23 groups
  passing, gatesim and electrical among them. Open: 1 antenna net, 3
  track outputs late by up to 0.014 ns at ss, 14 clock pins at 210 ps of
  slew at tt, the loop check of the tool (below) and the die-area goal.
- Top: rebuilt from synthesis with `make top-gds` on those partition
  views, with no global-route overflow, all 256 crossings straight on
  met5 and 0 violations after the detailed route (`runs/top_route.rst`,
  "Build of the top with the AXI slave's own clear"), and signed off with
  `--record`: SIGNOFF OPEN with 23 groups passing, routing, drc, lvs,
  clocks, crossings, constrained, ir and power among them. The flow runs
  no antenna round after the top's detailed route, because the one round
  tried there did not converge; the route stage's fill and save were run
  on its saved route with the stage's own commands, as that section says.
- Own checks: flat timing, the hop table, `make measure`, scan shift, the
  floorplan check and the four-state check ran on both final databases
  (`runs/checks.rst`, last section).
- Bench: passes on this RTL; its test of responses held across a short
  reset fails on the RTL before the AXI change (`runs/bench.rst`,
  "Responses across a short reset"). Mutants 29 of 30 and 20 of 20,
  coverage passes. The four runs take 45 to 49 s on a loaded machine
  against the 40 s guide.

What is closed:

- Reset: `rst_n` reaches only the synchronizer's first stage. The AXI
  slave is cleared after F+1, user reset is held at F+3 and the
  configuration reset follows a full cycle later, so a RAM tile stores
  the writes that its input registers took up to F+2 and no other, and a
  master reset with `rst_n` is offered no response from before the reset
  after any low of two `clk` cycles or more. The design review rows X1
  and X5 have the cases.
- The partition's sign-off groups lock, design, size, structure,
  placement, equiv, rtl, crossings, grid, routing, drc, lvs, parasitics,
  corners, sdc, exceptions, electrical, power (6.44 mW), IR drop, bench,
  gatesim, coverage and mutants pass.
- The top's groups lock, size, design, equiv, structure, placement,
  crossings (the reset crossing among them), grid, rtl, parasitics,
  corners, macros, routing, drc, lvs, power (78.20 mW), ir, clocks,
  constrained, sdc, bench, coverage and mutants pass. Scan shift passes
  through all eight chains, and the four-state check and the floorplan
  check pass.
- Hops inside the partition: worst 1.143 ns.

What is open, in order of size:

- Top electrical: 2,289 pins over the 0.75 ns slew limit at ss, most of
  them antenna diodes at the far ends of long nets that the global route
  takes on met1 and met2, and that the flow's repair judges only at
  placement RC. A repair at global-route parasitics cleared the global
  route's estimate of them outside the flow (`runs/top_route.rst`, "Slew
  at the ends of long nets"); it is not yet in the flow.
- Top antennas: 185 nets. The diodes go in on the global routes only,
  since a round after the detailed route reroutes the repaired nets
  without the closed met5 rows over the RAM column.
- Top setup: -1.26 ns at ss in user on 51 endpoints, from partition track
  outputs into the I/O tiles' output registers, whose early clock tap
  (for pin timing) puts their clock about 1.1 ns ahead of the
  partitions'; in config -0.085 ns from `scan_in[0]` to a partition's scan
  input. Flat timing: user -1.308 ns, config -0.269 ns (`scan_in[0]`
  again), user outputs from the clk pin -2.787 ns, behind the hold delay
  cells that the flow puts after each I/O register.
- The hop table: 255 hops over 1.5 ns (RAM column crossings up to 1.919
  ns, edge and I/O 2.143 ns) and the one-cycle path across the RAM column
  -0.211 ns.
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
- The bench's four runs take 45 to 49 s against the 40 s guide, and one
  mutant survives it, the reset of `port0_read_pending` in a RAM tile,
  which cannot be seen at the ports (`runs/bench.rst`, "Crossbar group
  select and carry lookahead").
- Two faults of the tools, each a pending row that starts with "tool:":
  OpenSTA 3.1.0 levelizes the fabric's loops without regard to
  `set_disable_timing`, so `signoff`'s `constrained` item fails on loops
  in the partition (`make sta-loop` reproduces it on a three-cell ring,
  again with the tools of these builds; `make partition-loops` stands
  in), and `signoff`'s exception audit at the top reports that the config
  mode's cut of the partitions' latch arcs matches no path (tried again in
  this top's recorded run, same finding).
- The top's ECO stage (`flow/top/eco.tcl`, on with `TOP_ECO=yes`) did not
  converge on release 1.0's top and is off by default.

| target | specification | measured on this RTL | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition: register paths pass in every mode, track outputs 3 of 291 late by up to 0.014 ns against 2.9 ns; top: user -1.26 ns on 51 endpoints (I/O output registers), config -0.085 ns on 1 (scan_in[0]) | both sign-off runs with `--record`, `runs/top_signoff.rst`, "Sign-off of the top with the AXI slave's own clear" |
| hold | 50 ps at ff | partition +0.065 ns; top +0.066 ns; flat +0.023 ns | same; `runs/checks.rst`, last section |
| hop, switch-box output to next switch box | 1.5 ns | 255 hops over: RAM column 1.789 ns eastbound and 1.919 ns westbound, edge and I/O 2.143 ns; inside a partition 1.143 ns, channel 0.883 ns and into RAM tiles 1.374 ns pass; one-cycle path across the column -0.211 ns | `make hop-table`, `runs/checks.rst`, last section |
| flat timing, both levels, extracted | every mode, ss and ff | user -1.308 ns and config -0.269 ns at ss; ff and shift pass | `make flat-timing`, `runs/checks.rst`, last section |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O registers at 2.907 to 2.954 ns (pass); outputs -2.787 ns at ss in the path after the register | `make measure`, `make flat-timing`, `runs/checks.rst`, last section |
| static IR drop | 3% per rail (1% partition, 2% top) | partition and top pass `signoff`'s ir group (top 0.076% with ideal supplies on its met5 pins; 78.20 mW) | both sign-off runs |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys, first synthesis); the flow's netlists 4 x 30,321 (partition) and 11,805 with 8 macros (top) | `runs/first_synthesis.rst`, `runs/signoff.csv`, `build/top/1_synth.v` |
| partition utilization | 50% at the start | 29.3% of sites at placement (1,550 sites by 372 rows); 50% overflowed by 24,025 edges at global route | `runs/partition_route.rst`, twelfth round |
| partition die area (goal) | 412,000 um2 | 757,877 um2; first layout 610,023 um2 | `runs/signoff.csv` |
| top die area (goal) | 5,330,000 um2 | 7,266,900 um2 | `runs/top_signoff.rst`, "Sign-off of the top with the AXI slave's own clear" |
| channel between partitions | at most 30 um | 29.92 um | `make check` |
| global route | no overflow | partition 0 edges, top 0 edges | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route, antennas | no violations | partition 0 violations, 1 antenna net; top 0 violations, 185 antenna nets | both sign-off runs |
| scan shift | every chain | passes on both levels' final netlists | `make scan-sim`, `runs/checks.rst`, last section |
| reset, four-state | no unknown control output | pass on the synthesized and final netlists of this RTL | `make fourstate`, `runs/checks.rst`, last section |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN, 23 groups pass; top SIGNOFF OPEN, 23 groups pass; every failed item has its pending row | `runs/signoff.csv`, `runs/top_signoff.rst`, "Sign-off of the top with the AXI slave's own clear" |
| scan chains | at most 400 flops | 225 a partition, 322, 323, 323 and 314 at the top | `make check` |
| RTL coverage | 90% lines and branches | pass | `make function` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | both sign-off runs, `make function` |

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
