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

![Routed top, final database](runs/top_final.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the integration notes in `doc/integration.rst`, the
run records in `runs/`.

## Status

The design is **not signed off**. Release 1.0 is commit ed3a6e0: a clean
`make signoff` from a fresh clone of it (3 h 23 min) ended with the
partition SIGNOFF OPEN (22 groups pass) and the top SIGNOFF FAIL (21
groups pass; record failed because that commit's `runs/signoff.csv` held
the top before, every other open item is on the pending list), with the
same figures as the recorded runs below (`runs/release.rst`).
`signoff/pending` lists every open item with its figure and cause. The
figures in this file come from the builds of release 1.0, recorded at
commit b806e71, unless a line names a later flow.

The first layout of both levels measured hops of up to 2.87 ns against
1.5 ns and track outputs up to 1.03 ns late, so the tracks were
redesigned: each track is a kept `buf_8` driver, a kept `buf_16` receiver
as the wire's only load, and a `buf_16` output driver behind each tile
output's bypass mux, with a NAND-NAND crossing select that drives the wire
over the SRAM (`doc/specification.rst`, "Track interface"). The
partition's flow holds each tile's switch-box cells along the edges of its
quarter and puts each tile output's edge loads on a buffer of their own;
the top's flow puts the I/O registers on the leg, each crossing select
beside the partition that drives it, and routes the 256 crossings on met5
by script.

Where the figures come from:

- Partition: the flow of commit 908b4ee (the partition flow has not
  changed since), built from a clean folder with its ECO run twice (the
  second round on the first round's own extraction), and signed off with
  `--record` (`runs/signoff.csv`, `runs/partition_route.rst`, eleventh
  round). `signoff run --release` on the same build: SIGNOFF FAIL, 23
  groups pass (`runs/release.rst`).
- Top: the flow of commit 8490cfe, built from placement to GDS on that
  partition's views, with the configuration reset spine up the west strip
  and a clock buffer of its own for each SRAM's port 1 clock pin, and
  signed off with `--record` (`runs/top_route.rst`, "Top with the reset
  spine and the SRAM clock buffers", and `runs/top_signoff.rst`, "Sign-off
  of the top with the reset spine and the SRAM clock buffers"; the top's rows in
  `runs/signoff.csv`). `signoff run --release` on the same build is in
  `runs/release.rst`.
- Flat timing, hop table, `make measure` and scan shift: run on the final
  databases of both levels above (`runs/top_signoff.rst`, the section on
  the reset spine, with excerpts of the summaries in `runs/checks.rst`).
- After release 1.0, the top flow of commit 2312007 starts and ends the
  top's scan chains on I/O registers, repairs over-wide clock leaves and
  buffers the far partition clock pins. Its trial build passes the clocks
  group but misses setup by 3.73 ns on another gap wire, and it is not
  recorded (`runs/top_route.rst` and `runs/top_signoff.rst`, last section
  of each).

What is closed:

- The track interface in the RTL, reviewed once more before it was built
  (`doc/design_review.rst`, F1 to F6), with the bench passing on it.
- Every tile in its own quarter of the partition.
- The partition's sign-off run passes 22 groups (23 in the release run):
  equivalence with the RTL and the synthesized netlist, rtl, lvs, drc,
  routing, placement, grid, parasitics, corners, crossings, exceptions,
  sdc, power (7.23 mW), IR drop, the bench, the gate-level runs from random
  starts, mutants and coverage; register setup, readback, recovery and
  removal in every mode, hold +0.042 ns.
- The top's detailed route ends clean, and its sign-off run ends SIGNOFF
  OPEN (every failing item on the pending list) with 22 groups passing:
  routing, lvs and drc with the partitions and SRAMs merged,
  equiv, rtl, bench, coverage, mutants, macros, power (78.1 mW), IR drop,
  grid, sdc, constrained, crossings and placement. Recovery and hold pass
  at the top (hold +0.006 ns).
- Hops inside a partition (1.37 ns) and across the channel (1.26 ns)
  meet 1.5 ns on extracted parasitics. Scan shift passes through every
  chain of the final netlists.
- The `test_mode` mutant at the reset synchronizer's bypass is caught.

What is open, in order of size:

- The SRAM gaps are short of room. The read data of two SRAMs, 64 gap
  wires of the westbound selects and the SRAM pins all leave a 59.6 um gap
  westward, and whichever set goes straight, a few nets of another go
  round the die. Three trials at the gaps missed (`runs/top_route.rst`,
  "Read data and gap wires at the SRAM gaps"). These nets give the top's
  worst path in user and config (-2.17 ns, a gap wire from RAM tile 2 to
  the north-west partition that goes round the die; -2.79 ns in flat
  timing), its 2,757 slew pins at ss (worst 10.24 ns at an SRAM input) and
  18 capacitance pins. Two of the slew pins are the north-east
  partition's clock pins (1.01 ns on `cfg_clk`, 0.80 ns on `clk`), which
  hang on 1.2 mm wires from their buffers at the nearest trunk node. Which nets go round changes from build to build:
  the build before, of the flow of commit 108059c, missed by 1.43 ns on
  SRAM read data.
- The top's clocks: slew of 302 ps at tt against 150 ps on 17 flops (an
  AXI slave register on an upper net of leaf buffers 750 um wide, and a
  RAM tile 3 leaf of 16 flops), and port skew of 0.602 ns against 0.5 among three registers that reach
  ports, two of which end top scan chains in RAM tiles 1 and 3 and drive
  `scan_out`. Both pass in the trial build of the flow after release 1.0. In `make measure` the `clk` port
  registers are 3.17 ns off their mean, because the I/O registers are
  clocked at about 3.1 ns and the RAM tiles' at 6.2 ns, and flat, the
  `cfg_clk` port registers are 0.781 ns off against 0.769. The same split
  makes the user outputs miss by 1.44 ns from the `clk` pin in flat
  timing: the flow's hold repair puts delay cells after the I/O registers
  against a budget counted from the mean arrival. Flat timing also finds
  the edge-tile flops to the output registers 0.99 ns short at ss, and a
  config-mode readback from a partition's pointer into the AXI read data
  register 0.51 ns short.
- The config mode's cut of the partitions' latch arcs through the track
  outputs removes 320 misses of -1.67 ns (measured on the build before),
  but `signoff`'s exception audit reports that it matches no path, which
  is listed as a fault of the tool (below).
- Hops across the RAM column (2.06 ns east, 2.20 ns west), into RAM tiles
  (2.84 ns) and at the edge and I/O (1.92 ns): 355 hops over 1.5 ns; the
  one-cycle path across the RAM column misses by 0.141 ns.
- 12 antenna nets at the top (among them a ratio of 12,331 against 6,451
  at a partition input).
- Partition track outputs up to 0.21 ns after their 2.9 ns budget at ss
  (21 of 291); 10 antenna nets; 4 slew and 3 capacitance pins at ss around
  one gate of tile (0,0); 9 `clk` pins at 222 ps of clock slew at tt,
  where the second ECO round routed a leaf net again longer.
- The die-area goals: partition 763,732 um2 against 412,000, top
  6,922,900 um2 against 5,330,000.
- The top's gate-level runs from random starts (below).
- Two faults of the tools, each a pending row that starts with "tool:":
  `signoff`'s `constrained` item on loops at the partition (OpenSTA
  3.1.0, tried again in this round with signoff 1.6d and still
  reproduced), and its exception audit at the top (above).

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition: register paths pass in every mode, track outputs -0.21 ns against 2.9 ns (21 of 291); top: -2.17 ns in user and config (a gap wire round the die), recovery passes | recorded sign-off runs, partition flow 908b4ee, top flow 8490cfe |
| hold | 50 ps at ff | partition +0.042 ns; top +0.006 ns | same |
| hop, switch-box output to next switch box | 1.5 ns | extracted, final top: inside a partition 1.37 ns, channel 1.26 ns, RAM column 2.06 ns east and 2.20 ns west, into RAM tiles 2.84 ns, edge and I/O 1.92 ns; 355 over; one-cycle path across the column -0.141 ns | `make hop-table` on the final databases, `runs/top_signoff.rst` |
| flat timing, both levels, extracted | every mode, ss and ff | user -2.79 ns, config -0.51 ns, user outputs from the clk pin -1.44 ns at ss; ff and shift pass | `make flat-timing` on the final databases, `runs/top_signoff.rst` |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O registers at about 3.0 to 3.1 ns; user outputs -1.44 ns behind hold delay cells | `make measure`, `make flat-timing` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition and top pass `signoff`'s ir group (7.23 mW and 78.1 mW) | recorded sign-off runs |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys, first synthesis); the flow's netlists 4 x 30,321 (partition) and 11,485 (top) | `runs/first_synthesis.rst`, `runs/signoff.csv` |
| partition utilization | 50% at the start | 29% of sites at placement (1,700-site core), 37.3% with the routed database's cells; 50, 42, 39, 36 and 31% overflow at global route | `runs/partition_route.rst`, `make measure` |
| partition die area (goal) | 412,000 um2 | 763,732 um2; first layout 610,023 um2 | `runs/signoff.csv` |
| top die area (goal) | 5,330,000 um2 | 6,922,900 um2; first routed top 6,223,700 um2 | `runs/signoff.csv`, `runs/top_signoff.rst` |
| channel between partitions | at most 30 um | 29.92 um | `flow/top/floorplan.tcl` |
| global route | no overflow | partition 235 edges, top 17 edges | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route, antennas | no violations | partition 0 violations, 10 antenna nets; top 0 violations, 12 antenna nets | recorded sign-off runs |
| scan shift | every chain | pass on the final netlists | `make -f flow/scan.mk scan-sim` |
| reset, four-state | no unknown control output | pass on the synthesized netlists in CI | `make fourstate` |
| sign-off | SIGNOFF PASS at both levels | recorded: partition SIGNOFF FAIL, 22 groups pass (clocks failed before its pending row was written), top SIGNOFF OPEN, 22 groups pass; clean `make signoff` of release 1.0: partition OPEN (22), top FAIL (21, record) | `runs/signoff.csv`, `runs/top_signoff.rst`, `runs/release.rst` |
| scan chains | at most 400 flops | 225 a partition, 341 the longest top chain | `make -f flow/scan.mk scan-sim` |
| RTL coverage | 90% lines and branches | pass in both levels' runs | recorded sign-off runs |
| mutants | 26 of 30, 14 of 20 | pass in both levels' runs | recorded sign-off runs |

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

## Open items

Each sign-off miss stands in `signoff/pending` with its figure.

- `signoff`'s `constrained` item fails on loops at the partition because
  OpenSTA 3.1.0 levelizes without regard to `set_disable_timing`: it cuts
  the fabric's loops at 666 arcs of its own choosing (682 on the tiled
  placement, 731 on the routed partition of this round), none on the two
  cut classes. This is a fault of the tool, listed as such. `make sta-loop`
  reproduces it on a three-cell ring. `make partition-loops` stands in: it
  proves that removing exactly the two classes leaves no loop in the
  netlists, and it fails on a netlist with a cut cell renamed.
- `signoff`'s exception audit at the top reports that the config mode's
  false path from `cfg_clk` through the partitions' track outputs matches
  no path, although with it the config mode's setup misses fall from 329
  endpoints at -1.67 ns to 9 at -0.54 ns. The paths it removes start and
  end in partition views (the view's arc from `cfg_clk` through a latch to
  a track output, into the next partition's track input), which the audit
  appears not to count. This is listed as a fault of the tool; the two
  `signoff run --only timing` runs on the same top, with and without the
  line, stand in (`runs/top_signoff.rst`, "Sign-off of the top with the
  reset tree and the I/O leaf tree").
- The tiled partition routes only at 29% utilization, in a 1,700-site
  core; less wire in each tile is the way to a smaller die. The widths
  tried and the wire by kind are in `runs/partition_route.rst`, fifth
  round. Its ECO runs twice, the second round on the first round's own
  extraction, and each round puts diodes on what the route before it left
  over the antenna rule; separate antenna rounds took 35 to 45 minutes
  each, and the third stopped without a message in the router's pin access
  (sixth round). The second round leaves one clock leaf net routed longer
  (clock slew, above).
- The top's gate-level runs from random starts stop before time 0, where
  random configuration latches close inverting loops: the delay that the
  partition's own netlist runs give the two loop-cut cells does not reach
  the partitions, which the top simulates as RTL.
- The top's crossing wires get their route guides by script, one met5 row
  each (256 of 256 straight at global route); the repair of their hops
  across the RAM column (2.2 ns against 1.5 ns) is open.
- The top's ECO stage (`flow/top/eco.tcl`, on with `TOP_ECO=yes`)
  repairs the routed top on its extraction and takes the repaired
  placement through the top's own global, antenna and detailed route
  stages again. An incremental route of the changed nets did not converge
  (`DRT-1231` at a partition pin, then 2,080 and 2,515 violations after
  12 and 11 passes). In its present form the detailed route reached 48
  violations in four passes but then stayed between 9 and 33 up to the
  25th pass, where it was stopped, so the stage is off by default and
  the top's figures are without it (`runs/top_route.rst`, "Top ECO").
- The SRAM gaps are short of room for the read data, the gap wires and
  the SRAM pins together (`runs/top_route.rst`, "Read data and gap wires
  at the SRAM gaps"); taller gaps or fewer nets through them are the way
  on.
- One top mutant survives the bench: `run` stuck at 1 in one bit of the
  release-delay term of the run control (`rtl/efpga_run_control.sv`), which
  no sequence of CONTROL writes at the interface's spacing can show
  (`runs/bench.rst`).
