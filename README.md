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

![Top level floorplan at global route](runs/top_global_route.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`), the run records in `runs/`.

## Status

The design is **not signed off**. The figures below come from the runs
named in each row: the partition's on the scripts of commit be61075, the
top's global route on those of commit 8f5c491 (its gap rows were cut
afterwards, in bb4a3ba, and that floorplan is not yet routed), and the
bench, coverage and mutants on the RTL and testbench of commit da356be. `signoff/pending` lists every
open item with its figure.

The partition is routed and streamed to GDS with its hand-off views
(`make partition-handoff`). Its sign-off run passes size, structure,
placement, grid, equivalence with the synthesized netlist and the RTL,
parasitics, corners, routing, DRC, LVS, power and IR drop, and it fails on
the items listed below. An ECO round on the routed partition stopped in the
router and was taken out of the flow (`runs/partition_route.rst`). The top is
placed, clocked and globally routed with 2,556 edges over capacity, down
from 84,117 after the RAM column was reworked (`runs/top_route.rst`), but
it has no detailed route, GDS or sign-off run yet.

The RTL was frozen at commit 290ad7c. One change followed, with its reason
from the routing report: each RAM input select now takes four neighbouring
crossing tracks from each side (commit a90f9a7, which also changes the
bitstream's RAM input codes). Coverage (90% of lines and branches) runs in
CI.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, one-cycle tile path | 12.82 ns at ss, 5% OCV, 0.385 ns uncertainty | partition met inside, `cfg_rdata_out` 0.36 ns late at its port budget; top -0.64 ns at global route | `runs/partition_route.rst`, `runs/top_route.rst` |
| hold | 50 ps at ff | partition met in `user`, misses of up to 0.42 ns in `config`; top -0.05 ns at global route | same |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.007%, fed at its own pins; top not run | `runs/partition_route.rst` |
| flat timing, both levels, extracted | every mode, ss and ff | not run: the top has no extracted parasitics | |
| hop, switch-box output to next switch box | 1.5 ns | channel 1.12 ns, RAM column 1.9 to 3.6 ns at placement estimates of an earlier top (2,730 hops over) | `runs/top_route.rst` |
| user outputs from the clk pin | clock latency at most 3.4 ns at ss | I/O tap 3.46 ns in a clock-tree run of the last top placement | `runs/top_route.rst` |
| configuration throughput | at most 2.05 cycles a word | 1,183 cycles for 592 words, 2.00 | bench `workload` run |
| block-RAM read | at most 4 cycles | 3 cycles | bench, ram case |
| cells | about 76,000 | 77,145 at N = 8 (Yosys) | `runs/first_synthesis.rst` |
| partition utilization | 50% at the start | 33% floorplan, 43% routed, set by the wiring | `runs/partition_route.rst` |
| top utilization | 45% at the start | below 45%, set by the wiring under the notch and up the RAM column | `runs/top_place.rst`, `runs/top_route.rst` |
| channel between partitions | at most 30 um | 28.4 um | `runs/top_place.rst` |
| global route | no overflow | partition 67, top 2,556 | `runs/partition_route.rst`, `runs/top_route.rst` |
| detailed route | no violations | partition 0; top 21,855 after its first pass (stopped) | same |
| antennas | no violation | partition 69 nets after one repair round | `runs/partition_route.rst` |
| scan shift | every chain | all seven chains shift a pattern with no wrong or unknown bit, on the netlists after the clock trees of the previous round | `make scan-sim` |
| reset, four-state | no unknown control output | pass on the synthesized and the post-tree netlists of the previous round | `make fourstate` |
| sign-off | SIGNOFF PASS at both levels | partition FAIL: 22 items pass, antenna, slack, clocks and electrical fail (each now in `signoff/pending`), loops open as a tool fault; top: function items pass, layout items not run | `runs/signoff.csv`, `runs/partition_route.rst` |
| scan chains | at most 400 flops | 4 x 192 in the partitions, 341, 341 and 339 at the top | `make check` |
| RTL coverage | 90% lines and branches | 100% and 100% | `make function` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors are now caught by hand-applied runs) | `make function`, `runs/bench.rst` |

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

- The top has no detailed route. Its global route leaves 2,556 edges over
  capacity at the SRAMs' west edges, where the RAM tiles in the west strip
  reach the SRAM pins, and the first detailed-route pass of that route left
  21,855 violations. The rows of the gaps between SRAMs are now cut instead
  of blocked, for the tap rule, and that floorplan has not been globally
  routed yet. The top's timing rests on partition views from the
  partition's clock-tree database, not the routed one.
- Partition sign-off items: the 69 nets that break the antenna rule after
  one repair round, slew up to 6.1 ns on the write strobe's decode (held
  constant in the flow constraints, so left alone by repair), the readback
  output budget and the configuration reset's recovery at ss, hold in the
  `config` mode, and the port skew of the configuration latches, which in
  `config` count as port registers but are clocked through the word-row
  gates 2.4 ns after the pointer flops. An ECO round that repaired most of
  them on the extraction stopped in the detailed router (`DRT-1010`).
- Hops across the RAM column took 1.9 to 3.6 ns at placement estimates of
  the previous top floorplan against 1.5 ns, about 0.9 ns of it in the
  partitions' port buffers. The hop table on extracted parasitics needs the
  routed top.
- The I/O registers' clock tap is 3.46 ns at ss in a clock-tree run on the
  last top placement, against 3.4 ns (design review R16). The clock pin now
  sits at the leg's end nearest the upright.
- The partition routes at 33% utilization, not at the planned 50%, because
  its tall tiles fill met2 and met4 first (`runs/partition_route.rst`).
- `signoff`'s `constrained` item fails on loops at the partition because
  OpenSTA 3.1.0 levelizes without regard to `set_disable_timing`: it cuts
  the fabric's loops at arcs of its own choosing (684 of them), none on the
  two cut classes. This is a fault of the tool, listed as such.
  `make partition-loops` stands in: it proves that removing exactly the two
  classes leaves no loop in the netlists, and it fails on a netlist with a
  cut cell renamed. The flow itself times with run-time Liberty copies that
  lack the four cut arcs.
- Two mutants of the partition's own draw survive, though its mutant bar
  is met: a crossbar candidate stuck at 1 in tile (1,0) and an inverted
  word-row clock gate clock. Each needs a better test.
- The bench takes about 50 s under `signoff` on a loaded machine, because
  its model of the configuration latch cell is about eight times slower to
  simulate than a behavioural latch (`runs/bench.rst`).
