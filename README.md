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

![First routed top](runs/top_route.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the integration notes in `doc/integration.rst`, the
run records in `runs/`.

## Status

The design is **not signed off**, and release 1.0 has not been made.
`signoff/pending` lists every open item with its figure and cause.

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

- Partition: built from synthesis to GDS on a clean folder with the flow
  of commit 16b4e2d, and its sign-off run with `--record`
  (`runs/signoff.csv`, `runs/partition_route.rst`, eighth round).
  Commit 19a25a9 moved the edge buffers beside the output driver; that
  build signed off (without `--record`) at -1.09 ns on track outputs,
  since the output flop then stood away from its bypass mux
  (`runs/partition_route.rst`, ninth round). Moving the flop to the mux
  (commit 6562c98) read -1.83 ns at global route and was stopped. With
  the driver left where the placer put it (commit c112a31) the partition
  signed off (without `--record`) at -0.57 ns on outputs, the worst on the
  configuration read-data pass-through, with the worst track output at
  -0.17 ns, hold +0.041 ns, 43 antenna nets, 2 slew and 2 capacitance
  pins, and clock slew clean (`runs/partition_route.rst`, tenth round).
  Its views have not yet been taken to the top.
- Top: global route of commit 16b4e2d on the partition's views of the
  run above (`runs/top_route.rst`); its detailed route on those views had
  not converged at the time of this README (over 40 passes, 230 to 330
  violations).
- Hop table on placement parasitics (commit aaee8ef, estimate); the first
  layout's figures from its own runs (`runs/top_signoff.rst`).

What is closed:

- The track interface in the RTL, reviewed once more before it was built
  (`doc/design_review.rst`, F1 to F6), with the bench passing on it.
- Every tile in its own quarter of the partition.
- The partition's sign-off run of commit 16b4e2d passes 22 groups:
  equivalence with the RTL and the synthesized netlist, rtl, lvs, drc,
  routing, placement, grid, parasitics, corners, crossings, exceptions,
  sdc, power (7.30 mW), IR drop, the bench, the gate-level runs from random
  starts, mutants and coverage; register setup (+0.78 ns) and hold
  (+0.06 ns), readback, recovery and removal in every mode and corner.
- The `test_mode` mutant at the reset synchronizer's bypass is caught.

What is open, in order of size:

- The partition's die: the track interface routes only in a 1,700-site
  core (29%), a die of 763,732 um2 against the 412,000 um2 goal.
- Partition track outputs up to 0.59 ns after their 2.9 ns budget at ss
  (119 of 291), caused by the tile output's wire (above); 47 antenna nets
  (worst ratio 904 on met3); 36 slew pins and 5 capacitance pins at ss;
  12 `clk` pins at 245 ps of clock slew at tt against 150 ps.
- The top on the new partition: detailed route not converged, so no final
  database, no top sign-off run, no flat timing and no hop table on
  extracted parasitics. At global route (commit 16b4e2d) it read 22 edges
  over, setup -0.45 ns, hold +0.04 ns, 254 of 256 crossings straight on
  met5, worst crossing 0.879 ns pin to pin.
- The first sign-off run of the top (older layout) failed LVS, DRC at
  SRAM 3's pins, antennas, slew, recovery into RAM tile 3 and hold of the
  AXI inputs in shift (`runs/top_signoff.rst`); each has a flow change
  since that has not yet been through a routed top.
- The die-area goals of both levels.
- `signoff`'s `constrained` item on loops, a fault of OpenSTA 3.1.0
  (below), tried again in this round and still reproduced.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition: register paths +0.78 ns in every mode, track outputs -0.59 ns against 2.9 ns (119 of 291); top at global route -0.45 ns; first layout: -1.03 ns | partition sign-off run of commit 16b4e2d, `runs/partition_route.rst` eighth round, `runs/top_route.rst` |
| hold | 50 ps at ff | partition +0.060 ns in every mode; top at global route +0.04 ns; first layout: `scan_out` -0.12 ns in shift | same |
| hop, switch-box output to next switch box | 1.5 ns | estimate on placement parasitics: inside a partition 0.91 ns, channel 0.93 ns, RAM column 1.89 ns east and 1.75 ns west, 266 hops over; one-cycle path across the column -1.43 ns. First routed top: 4,161 over, worst 2.87 ns | `make hop-table` on placed `build/partition_u50` and `build/top_dev` (commit aaee8ef), `runs/top_route.rst` |
| flat timing, both levels, extracted | every mode, ss and ff | not run on the new design; first routed top: user -3.39 ns, outputs from the clk pin -2.73 ns at ss | `runs/top_route.rst` |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O register taps from 1.28 ns at ss with the registers on the leg (top clock tree on placed partition views) | top clock-tree report, commit 679a5ed |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.004% VDD, 0.006% VSS (7.30 mW); first top passed with ideal supplies on its met5 pins | partition sign-off run of commit 16b4e2d, `runs/top_signoff.rst` |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys, first synthesis); the flow's netlists 4 x 30,321 (partition) and 11,485 (top) | `runs/first_synthesis.rst`, flow synthesis of commit 606fc5c |
| partition utilization | 50% at the start | new partition 29% (1,700 sites, 61 edges over at global route); 50, 42, 39, 36 and 31% overflow; first layout 33% | `runs/partition_route.rst` |
| partition die area (goal) | 412,000 um2 | 763,732 um2 at 1,700 sites; first layout 610,023 um2 | same |
| top die area (goal) | 5,330,000 um2 | 5,548,000 um2 on placed views of the 1,010-site partition; first routed top 6,223,700 um2 | top floorplan log, `runs/top_signoff.rst` |
| channel between partitions | at most 30 um | 29.92 um | `flow/top/floorplan.tcl` |
| global route | no overflow | partition 473 edges (commit 16b4e2d; 535 with the edge buffers beside the driver, commit 19a25a9); top 22 edges | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route, antennas | no violations | partition 0 violations, 47 antenna nets after its ECO; top on that partition not converged (230 to 330 after 40 passes); first layout: top 6 and 72 | `runs/partition_route.rst`, `runs/top_route.rst` |
| scan shift | every chain | last passed on the netlists of an earlier round | `make scan-sim` |
| reset, four-state | no unknown control output | pass on the synthesized netlists in CI | `make fourstate` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL with 22 groups passing; failed clocks (245 ps at tt on 12 pins); slack, electrical, antenna, loops and goal open; top: first layout SIGNOFF FAIL (18 groups pass), the new top not routed | `runs/signoff.csv` (commit 16b4e2d), `runs/top_signoff.rst` |
| scan chains | at most 400 flops | 225 a partition | placement log |
| RTL coverage | 90% lines and branches | 100% and 100% at the top's first sign-off run | `runs/top_signoff.rst` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20 | `signoff run --only mutants` on commit 2c7ab15 |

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
| `make partition-gds`, `make top-gds` | each level through clock trees, routing, extraction, ECO (partition) and GDS |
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
  placement), none on the two cut
  classes. This is a fault of the tool, listed as such. `make sta-loop`
  reproduces it on a three-cell ring. `make partition-loops` stands in: it
  proves that removing exactly the two classes leaves no loop in the
  netlists, and it fails on a netlist with a cut cell renamed.
- The tiled partition routes only at 29% utilization, in a 1,700-site
  core; less wire in each tile is the way to a smaller die. The widths
  tried and the wire by kind are in `runs/partition_route.rst`, fifth
  round. Its ECO stage runs no antenna round: each took 35 to 45 minutes
  on the routed database, and the third stopped without a message in the
  router's pin access (sixth round).
- The top's gate-level runs from random starts stop before time 0, where
  random configuration latches close inverting loops: the delay that the
  partition's own netlist runs give the two loop-cut cells does not reach
  the partitions, which the top simulates as RTL.
- The top's crossing wires are not yet held to met5 rows by script: the
  global router put 154 of the 256 crossings into the gaps between SRAMs,
  and route guides set by script are the way left to try.
- One top mutant survives the bench: `run` stuck at 1 in one bit of the
  release-delay term of the run control (`rtl/efpga_run_control.sv`), which
  no sequence of CONTROL writes at the interface's spacing can show
  (`runs/bench.rst`).
