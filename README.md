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

![Top level after the clock tree](runs/top_cts.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the run records in `runs/`.

## Status

The design is **not signed off**, and `signoff` has not yet run on a routed
database of either level. The partition routes: its detailed route reached
no violations, but the antenna repair that followed started the router
again, and that run was not finished in this round, so no final partition
database, GDS or extracted timing exists yet. The top does not route (see
the open items). The figures below come from the runs named in each row,
on the scripts of commit 746aec9 (the bench and mutants on the RTL of
290ad7c). `runs/signoff.csv` holds the items of the last early and
functional sign-off runs, and `signoff/pending` lists every open item.

The RTL is frozen at commit 290ad7c: every later commit has the same `rtl/`
and `tb/`. A later RTL change needs a reason from a report, a review or a
failing test, and coverage (90% of lines and branches) runs in CI.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition -0.08 ns at global route, top -0.44 ns at global route | `runs/partition_route.rst`, `runs/top_route.rst` |
| configuration clock | 25.64 ns | met after the tree at both levels | same |
| hold | 50 ps at ff | partition +0.18 ns, top +0.01 ns at global route | same |
| static IR drop | 3% per rail (1% partition, 2% top) | not run: needs the routed levels | |
| flat timing, both levels, extracted | every mode, ss and ff | not run: needs the routed levels | |
| hop, switch-box output to next switch box | 1.5 ns | channel 1.12 ns, RAM column 1.9 to 3.6 ns at placement estimates (2,730 hops over) | `runs/top_route.rst` |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O tap 4.2 ns at placement parasitics | `runs/top_route.rst` |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys) | `runs/first_synthesis.rst` |
| partition utilization | 50% at the start | 33% floorplan, 38% placed, set by the wiring | `runs/partition_route.rst` |
| top utilization | 45% at the start | below 45%, set by the wiring under the notch | `runs/top_place.rst` |
| channel between partitions | at most 30 um | 28.4 um | `runs/top_place.rst` |
| global route | no overflow | partition 67, top 84,117 | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route | no violations | partition 0 after 24 passes (before antenna repair); top 824,592 after its first pass | same |
| scan shift | every chain | all seven chains shift a pattern with no wrong or unknown bit, on the netlists after the clock trees | `make scan-sim` |
| reset, four-state | no unknown control output | pass on the synthesized and the post-tree netlists | `make fourstate` |
| sign-off | SIGNOFF PASS at both levels | early runs: partition open on loops (tool fault), top passes; function passes | `runs/signoff.csv` |
| scan chains | at most 400 flops | 4 x 192 in the partitions, 341, 341 and 339 at the top | `make check` |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `runs/bench.rst` (run mutants5) |

## Building

The tools are those of the machine: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3,
the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and the sky130 SRAM macros),
and the `signoff` command, which is the project's sign-off. Make `build/` a
link to a scratch folder if the checkout should stay small.

| command | what it does |
|---|---|
| `make model-check` | model self-test and a check that the committed vectors are current |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make function` | the same with mutants and coverage |
| `make partition-place`, `make top-place` | each level through placement with scan stitched |
| `make partition-gds`, `make top-gds` | each level through clock trees, routing, extraction and GDS |
| `make partition-handoff`, `make top-handoff` | the hand-off views (GDS, LEF with pin order, Liberty at ss, tt and ff, netlist, SPEF, SDC) |
| `make early` | `signoff run --early` on both placed levels |
| `make check` | the project's floorplan and scan check of both levels |
| `make partition-loops` | the loop check that stands in for signoff's `constrained` item on loops |
| `make flat-timing`, `make hop-table`, `make measure` | flat timing of both levels, the hop-delay table and the clock and utilization figures |
| `make scan-sim`, `make fourstate` | scan shift through every chain and the four-state reset check (Icarus) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the checks above |
| `make ci` | what CI runs (`bash .ci/run` calls it) |

The test command is `make ci`.

## Open items

Each sign-off miss stands in `signoff/pending` with its figure.

- The top does not route. Global routing leaves 84,117 edges over capacity,
  most of them over the SRAMs, where only met5 is free: the crossing tracks
  and the RAM input selects that tap them, the SRAM read data and the RAM
  tiles' latches. Each RAM input select takes its eight candidates from
  tracks spread over the whole tile row on both sides, so its wires run the
  length of the strips. Grouping each select's candidates by neighbouring
  tracks is the next change, and it changes the bitstream. The detailed
  router is held to three passes at the top, so its GDS has the violations
  that `signoff` reports.
- The partition routes at 33% utilization, not at the planned 50%, because
  its tall tiles fill met2 and met4 first (`runs/partition_route.rst`).
- Hops across the RAM column take 1.9 to 3.6 ns at placement estimates
  against 1.5 ns. About 0.9 ns of each hop is in the partitions' port
  buffers, and the crossing nets also feed the RAM input selects, which
  detours them. One buffer per track in front of the select taps is untried.
- The I/O registers' clock tap is at 4.2 ns at the slow corner against the
  3.4 ns that the output budget allows, because the `clk` pin is at the far
  end of the leg, about 2 mm of trunk from the registers under the
  bottom-left tile (design review R16).
- `signoff`'s `constrained` item fails on loops at the partition because
  OpenSTA 3.1.0 levelizes without regard to `set_disable_timing`: it cuts
  the fabric's loops at arcs of its own choosing (671 of them), none on the
  two cut classes. This is a fault of the tool, listed as such.
  `make partition-loops` stands in: it proves that removing exactly the two
  classes leaves no loop in the netlists, and it fails on a netlist with a
  cut cell renamed. The flow itself times with run-time Liberty copies that
  lack the four cut arcs.
- The bench takes about 46 s under `signoff` on a loaded machine, because
  its model of the configuration latch cell is about eight times slower to
  simulate than a behavioural latch (`runs/bench.rst`).
