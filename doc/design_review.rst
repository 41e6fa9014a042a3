Design review
=============

Each row is a case that fails under the plan as it was first written,
worked through with numbers, with its fix and the test or run that covers
it. Rows R1 to R12 come from the review of the plan against the
requirements, and rows R13 to R17 were found afterwards by reading the
plan. Rows L1 to L12 come from the first layout pass, rows S1 to S4 from
the review of the revised plan, rows F1 to F6 from the review of the
track-interface change that built it, and rows T1 to T3 from the review of
the RAM column and receiver revision after release 1.0. The fixes are in the specification
and the interface specification. The status of each row gives its state
in the latest run that shows it, mostly the recorded partition sign-off
run of the flow of commit 908b4ee and the recorded top sign-off run of the
flow of commit 8490cfe, in which the bench runs named below pass on the
RTL with the track interface. That top run is the section of
``runs/top_signoff.rst``, "Sign-off of the top with the reset spine and
the SRAM clock buffers". A figure that only the top of the flow of commit
108059c measured is given with that commit. An open row names its item in
the sign-off pending list, and the README keeps the sign-off status.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With mux4 trees a 32:1 crossbar takes 3.0 ns and a LUT6 4.35 ns at
       the slow corner, so the tile path needs about 15.6 ns of the
       12.82 ns period. Decoded AND-OR trees at 32:1 and 8:1 meet it but
       double the tile to about 7,700 cells.
     - high
     - Multiplexer structure chosen first, with W = 32, a 4:1 switch box,
       a 16:1 crossbar and decoded AND-OR trees, about 4,600 cells a tile
       at N = 8. N is set at the first synthesis.
     - Cell count of each level at the first synthesis. Slow-corner timing
       of the placed tile path within 5% of the period.
     - fixed, with N = 8 from the first synthesis at 16,884 cells a
       partition and 77,145 in all (``runs/first_synthesis.rst``). Register
       paths pass at ss in every mode in the recorded partition sign-off
       run of the flow of commit 908b4ee (``runs/partition_route.rst``,
       eleventh round)
   * - R2
     - A hop from the left pair to the right pair through a RAM select
       takes about 1.7 ns (0.2 near side, 0.4 select, 1.1 across). The
       select's pass arc was in a cut class, so the crossing was never
       timed end to end.
     - high
     - The crossing is one hop with the select inside it, split 0.25, 1.0
       and 0.25 ns. RAM selects are not cut.
     - Flat timing of the path across the RAM column. Hop table for every
       crossing track, 1.5 ns at most.
     - open. ``make hop-table`` on the final databases of the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers") times each crossing with
       its select inside it. The RAM column takes up to 2.06 ns eastbound
       and 2.20 ns westbound, and the one-cycle path across it misses by
       0.141 ns (pending item ``hop_table``). The selects are not cut, and
       the split is replaced by S1
   * - R3
     - Port budgets of 3.3 ns out and 4.7 ns in left 8.12 ns for 8.15 ns
       of receiving logic, and let two partitions that each met them make
       a 2.65 ns hop.
     - high
     - Budgets derived from the hop. Outputs leave by 2.6 ns and inputs
       arrive by 3.6 ns, 1.0 ns pin to pin.
     - Partition runs with these budgets. Flat timing and hop check across
       both levels.
     - open, with the budgets replaced by S1 (2.9 and 3.7 ns). With them
       the recorded partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) misses the outputs by
       up to 0.21 ns (pending item ``efpga_partition:slack``), and ``make
       hop-table`` on the final databases of the recorded top sign-off run
       of the flow of commit 8490cfe (``runs/top_signoff.rst``, section
       "Sign-off of the top with the reset spine and the SRAM clock buffers")
       finds 355 hops over 1.5 ns (pending item ``hop_table``)
   * - R4
     - With the carry-out wired to the switch box, tile A's carry-out, a
       hop, tile B's carry chain and a hop back to A form a loop that
       neither cut breaks, so OpenSTA would cut an arc of the one-cycle
       path.
     - high
     - The carry-out leaves only through an output stage with a flop and a
       bypass, which the bypass cut covers.
     - No disabled arc outside the two classes (``report_disabled_edges``)
       in any mode.
     - fixed in the RTL, where the carry-out leaves through the output
       stage. ``report_disabled_edges`` cannot show it, because OpenSTA
       3.1.0 cuts loops at arcs of its own (731 on the routed partition of
       commit 8a517a7). That tool fault stays open as pending item
       ``efpga_partition:constrained:loops/*``. The loop check (``make
       partition-loops``) stands in and leaves no loop once exactly the two
       classes are removed (``runs/partition_place.rst``, "Loop check").
       The constrained group passes in the recorded top sign-off run of the
       flow of commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of
       the top with the reset spine and the SRAM clock buffers")
   * - R5
     - In the ``config`` mode a configuration latch launches through the
       fabric into a user flop held in asynchronous reset. The setup check
       stays, and the path needs about 13.2 ns of 12.82.
     - high
     - Synchronous user reset, held by case analysis in ``config``.
       Release no earlier than two ``cfg_clk`` cycles after the last write
       strobe.
     - Bench assertion on the release rule. ``config``-mode timing with no
       latch-to-flop path.
     - open. The bench with the release assertion passes in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"), and the partition's config
       mode passes register setup there. In the top's config mode the
       partitions' latch arcs reach the next partition through a crossing,
       and on the top of the flow of commit 108059c they missed setup by
       1.67 ns. The config-mode cut in the committed constraints removes
       them, because every flop that such a track reaches takes only 0
       while user reset is held. With the cut, the top of the flow of
       commit 8490cfe misses by 2.17 ns on 26 endpoints in config, from
       ``u_ram_tile_2.port1_data[27]`` through a gap wire that goes round
       the die to ``u_part_nw/track_east_in[11]``. That is not a
       latch-to-flop path (pending item ``efpga_top:slack``). Sign-off's
       exception audit reports that the cut matches no path, which is
       listed as a fault of the tool (pending item
       ``efpga_top:exceptions:paths``)
   * - R6
     - A leg and bottom strip 70 um high give about 112 horizontal tracks
       under the notch for 218 to 282 signals, and the notch is blocked on
       every layer.
     - high
     - Height set by the crossing signals, at least 150 um. The top's
       utilization falls below 45% and is reported.
     - Top floorplan and global route with no overflow under the notch.
       Floorplan check.
     - open. The leg and band are 201.28 um high (specification, section
       "Floorplan"). The top of the flow of commit 8490cfe leaves 17 edges
       over at global route (``runs/top_route.rst``, "Top with the reset
       spine and the SRAM clock buffers"). Its congestion report puts all
       16 spots within the RAM column's width, along the SRAMs' top and
       bottom edges and in the band below the column, none under the
       notch. No floorplan check of that top is recorded
   * - R7
     - The RAM tile's inputs as 64:1 selects need about 51,000 um2 against
       38,000 um2 of strips, and mirrored SRAMs put 136 pins against one
       60 um gap.
     - high
     - 8:1 input selects over fixed track groups, every SRAM in R0. The
       RAM tiles later moved from the gaps into a 200 um strip west of
       the SRAMs, and the gaps carry only the SRAM pins' wiring.
     - Top placement with legal RAM tiles and no overflow in the gaps.
     - open. The RAM tiles are placed in the west strip, and placement
       passes in the recorded top sign-off run of the flow of commit
       8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top with the
       reset spine and the SRAM clock buffers"). The gaps are short
       of room for the read data, the gap wires and the SRAM pins together,
       so some of these nets run round the die. The worst slew is 10.24 ns
       at SRAM 1's ``din0[26]``, and the worst loads are 923.5 fF and 914.5
       fF (pending item ``efpga_top:electrical``). The top's worst setup
       path, 2.17 ns short in user and config, is a gap wire that goes
       round the die (pending item ``efpga_top:slack``). None of three
       trials at the gaps was kept (``runs/top_route.rst``, "Read data and
       gap wires at the SRAM gaps")
   * - R8
     - The clock gate samples its enable while ``cfg_clk`` is low, so a
       strobe in the second cycle opens row k in the third, when word k+1
       is on the bus. Every row ends one word off, and only readback shows
       it.
     - medium
     - Strobe with the data in the first cycle. The row opens in the high
       phase of the second with the data held, and the pointer moves at
       its end.
     - Bench ``readback`` run of a full bitstream against the model.
     - fixed. The bench's ``readback`` run passes in the recorded partition
       sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers")
   * - R9
     - During a reload, new frames in column 0 and old ones in column 1
       make two bypassed LUTs an inverting ring that oscillates at about
       33 MHz, and Verilator stops without converging. A frame that fails
       its CRC is live in the same way.
     - medium
     - Bypass enabled only while user logic runs. Every routing stage is
       non-inverting.
     - Bench ``reload`` run, with loads that fail their CRC. Gate-level
       runs from random and all-ones starts.
     - open at the top. The bench's ``reload`` run passes in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"). The partition's gate-level
       runs from three random starts and from all ones pass in its run. At
       the top the runs from all ones pass and those from random starts
       stop at the first settle, because the partitions are simulated as
       RTL without the delay of the loop-cut cells (pending item
       ``efpga_top:gatesim``)
   * - R10
     - In ``shift`` the partition's ``cfg_clk`` port had no clock, so its
       pointer flops were unclocked, and a chain that changed clock tree
       had no lockup latch.
     - medium
     - Shift clock on both partition clock ports. A chain changes tree at
       most once, through a lockup latch.
     - ``shift``-mode timing at both levels. Scan shift simulation through
       every chain.
     - fixed. The scan shift simulation passes on every chain of the final
       netlists, and ``make flat-timing`` passes in shift, both on the
       final databases of the recorded top sign-off run of the flow of
       commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top
       with the reset spine and the SRAM clock buffers"). Register
       setup and hold pass in every mode, shift included, in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round). At the top, hold
       passes in every mode in the recorded run (+0.006 ns). The 0.015 ns
       hold miss that the top of the flow of commit 108059c had at ff in
       shift, on the AXI input ``s_axi_wdata[2]``, is gone
   * - R11
     - Port 0 writes and port 1 reads one SRAM address in one cycle. The
       macro's model returns simulator-dependent data, and the silicon
       gives no guarantee.
     - medium
     - The RAM tile leaves port 1 idle and forwards the write data, so the
       read returns the new word.
     - Bench ``readback`` run, with collisions in all four RAM tiles, against
       the model.
     - fixed. The bench's ``readback`` run, with collisions in all four RAM
       tiles, passes in the recorded partition sign-off run of the flow of
       commit 908b4ee (``runs/partition_route.rst``, eleventh round) and
       the recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers")
   * - R12
     - At the stock met5 strap pitch about 61 tracks are free over an SRAM
       for the 64 crossing wires of its tile row.
     - medium
     - met5 pitch of about 54 um over the RAM column, with the IR drop
       checked.
     - Top global route with no overflow over the RAM column. IR drop
       within 2% at the top.
     - open. The met5 straps are 54.4 um apart over the RAM column
       (specification, section "Floorplan"), and the ir group passes in the
       recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"), whose detailed route ends
       with no violation. That top left 17 edges over at global route with
       256 of 256 crossings straight on met5, and its congestion report
       puts all 16 spots within the RAM column's width, along the SRAMs'
       top and bottom edges and in the band below the column
       (``runs/top_route.rst``, "Top with the reset spine and the SRAM clock
       buffers")
   * - R13
     - Port 0 writes with byte mask 0001 while port 1 reads the same
       address. Forwarding the whole word returns three bytes that were
       never stored.
     - medium
     - No byte mask. Every write stores the whole word, and no requirement
       asks for byte writes.
     - Bench ``readback`` run, with collisions in all four RAM tiles, and the
       reference model.
     - fixed. The bench's ``readback`` run, with collisions in all four RAM
       tiles, passes in the recorded partition sign-off run of the flow of
       commit 908b4ee (``runs/partition_route.rst``, eleventh round) and
       the recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers")
   * - R14
     - Bypasses and flops leave user reset together. A constant-1
       bypassed LUT feeding an adder across the RAM column leaves about
       1.5 ns for the reset register and its distribution across the die,
       so the release cannot close in one cycle.
     - high
     - A separate bypass enable (``cfg_bypass_en``) rises four ``clk``
       cycles before the user reset is released. Paths from it are
       four-cycle multicycle paths, backed by assertions in the run
       control.
     - The assertions in every bench run. ``config``- and ``user``-mode
       timing.
     - open. The assertions pass in the bench of the recorded partition
       sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"). The partition's register
       paths pass in user and config there, and its exceptions group
       passes. The top misses setup by 2.17 ns in user and in config, with
       the partitions' latch arcs cut in config, on a gap wire that goes
       round the die from ``u_ram_tile_2.port1_data[27]`` to
       ``u_part_nw/track_east_in[11]`` (pending item ``efpga_top:slack``).
       Sign-off's exception audit reports that this cut matches no path,
       which is listed as a fault of the tool (pending item
       ``efpga_top:exceptions:paths``). The record does not separate the
       bypass-enable paths
   * - R15
     - A load that stops inside a frame could be released without its CRC
       being checked.
     - medium
     - ``COMMAND.LOAD`` clears ``CONFIG_VALID``, which is set only when a
       complete load ends with every CRC clean. ``RUN`` is refused
       otherwise.
     - Bench ``axi_rules`` run.
     - fixed. The bench's ``axi_rules`` run passes in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers")
   * - R16
     - The output budget leaves out the clock insertion delay. About 4 ns
       of trunk and partition tree, 0.65 ns clock to Q and a 2.2 ns run
       back to the pins need 6.85 ns of the 6.6 ns available.
     - high
     - Output registers clocked from an early tap of the trunk with their
       own latency target.
     - Flat timing after the clock tree.
     - open. The early taps are built, and ``make measure`` puts the I/O
       registers at about 3.1 ns at ss. ``make flat-timing`` misses the
       outputs timed from the ``clk`` pin by up to 1.44 ns at ss, behind
       the hold delay cells that the flow puts after the I/O registers
       (pending item ``flat_timing``). ``scan_out`` is judged from the
       ``clk`` pin in the shift mode alone, where it carries data. Both ran
       on the final databases of the recorded top sign-off run of the flow
       of commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the
       top with the reset spine and the SRAM clock buffers")
   * - R17
     - After an unfinished load or readback the word pointer cannot be
       restarted. A second token reads back the OR of two rows, or a load
       lands its rows too low.
     - medium
     - Synchronous pointer clear (``cfg_clear``) by every ``COMMAND``
       before the token is placed. ``COMMAND.READBACK`` is refused during
       a load.
     - Bench ``readback`` and ``axi_rules`` runs.
     - fixed. The bench's ``readback`` and ``axi_rules`` runs pass in the
       recorded partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) and the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers")

Findings on the first layout pass
---------------------------------

Rows L1 to L12 come from reading the first full pass through layout, in
which the partition was routed and failed sign-off and the top had no
detailed route. That pass is recorded in ``runs/partition_route.rst``
(third round) and ``runs/top_route.rst`` (fourth round). Each row names
the check that covers it, and its status gives the latest run of that
check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 20 12

   * - #
     - finding
     - fix
     - covered by
     - status
   * - L1
     - The flow constraints of both levels held the write strobe at 0, so
       no repair saw the ``config`` mode: 388 pins over the slew limit on
       the write decode, hold misses at the word-row clock gates and at
       ``cfg_token_out``, and the recovery miss of ``cfg_rst_n``.
     - The flow constraints hold only ``test_mode``, so every repair sees
       the ``user`` and ``config`` paths together. repair_design runs with
       ``test_mode`` released too. The two cuts that only the flow makes
       (latch outputs into flops, latch data inputs) have their reasons in
       the file.
     - Partition sign-off in all three modes on the routed database.
     - open. Recovery, removal and hold pass in every mode in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round). Four pins stay over
       the slew limit at ss (worst 2.84 ns) and three over capacitance,
       around one ``nor3b_4`` in tile (0,0) (pending item
       ``efpga_partition:electrical``)
   * - L2
     - In ``config`` the configuration latches were port registers of the
       write bus, clocked 2.4 ns after the pointer flops against 0.51 ns of
       port skew.
     - A rank of 32 flops on the write bus at the partition boundary,
       clocked with the pointer flops; a word still takes two cycles.
     - Bench (all runs, crossbar case included); partition sign-off
       ``clocks`` item.
     - fixed. The bench passes in the recorded partition sign-off run of
       the flow of commit 908b4ee (``runs/partition_route.rst``, eleventh
       round), and its clocks item fails only on clock slew at tt (L6).
       Port skew is no longer among its misses (pending item
       ``efpga_partition:clocks``)
   * - L3
     - ``cfg_rdata_out`` left 0.36 ns after its 13.87 ns budget.
     - The partition's readback budget moved to 12.0 ns; the top's column
       still closes (22.1 of 24.87 ns in the budget sum).
     - Partition sign-off ``slack`` items; flat timing across the column.
     - fixed at the partition and open across the column. ``cfg_rdata_out``
       and the read-data pass-through pass in every mode in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round). ``make flat-timing``
       on the final databases of the recorded top sign-off run of the flow
       of commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the
       top with the reset spine and the SRAM clock buffers") gives the
       partition's exception on readback beside a write to each instance,
       which removed the 4.11 ns readback miss of the top of the flow of
       commit 908b4ee. Its config mode misses by 0.51 ns at ss on two
       endpoints, both on the readback through a column, from a
       partition's configuration pointer into the AXI read data register
       (pending item ``flat_timing``)
   * - L4
     - The configuration reset cleared 4,116 latches through whatever
       buffer tree repair built.
     - A reset stage at the boundary (asserted at once, released on a
       ``cfg_clk`` edge, held released in test mode), one ``buf_8`` a tile
       and one ``buf_2`` a word row.
     - Partition sign-off recovery and removal in every mode; bench.
     - fixed. Recovery and removal pass in every mode in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round), and the bench passes
       there. The partition's reset stage does not cover the path from the
       top's own reset synchronizer into RAM tile 3's latches, which missed
       recovery by 0.64 ns in config on 325 endpoints on the top of the
       flow of commit 108059c. With the configuration reset spine of the
       flow of commit 8490cfe, recovery passes in every mode in the
       recorded top sign-off run (``runs/top_signoff.rst``, section "Sign-off
       of the top with the reset spine and the SRAM clock buffers"),
       and ``make flat-timing`` on its final databases gives +6.14 ns into
       RAM tile 3
   * - L5
     - 69 antenna nets after a round, each round rerouting the whole
       partition; the ECO stage stopped on ``DRT-1010``.
     - Diodes on the global routes ahead of the detailed route. The cause
       of ``DRT-1010`` was extraction in the router's session; extraction
       now has a session of its own and the ECO stage is back.
     - Partition route, ECO and sign-off ``antenna`` item.
     - open. The ECO stage runs in two rounds, each on its own extraction,
       and the recorded partition sign-off run of the flow of commit
       908b4ee (``runs/partition_route.rst``, eleventh round) leaves 10
       antenna nets, worst ratio 944 against 400 on met3 (pending item
       ``efpga_partition:antenna:nets``)
   * - L6
     - Ten pointer clock pins had 157 ps of slew at tt against 150 ps.
     - Clock-tree sink clusters of 12 instead of 20.
     - Partition sign-off ``clocks`` item.
     - open. The clusters are now 10 sinks. In the recorded partition
       sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round), 9 of 226 ``clk``
       pins reach up to 222 ps at tt, where the second ECO round routed a
       leaf net again with 183 fF of wire (pending item
       ``efpga_partition:clocks``)
   * - L7
     - The RAM-column hop measured 1.9 to 3.6 ns at placement estimates
       against 1.5 ns.
     - ``buf_12`` drivers at the partitions' track outputs and at the
       west strip's eastbound crossings. The crossings run on met5 over
       the SRAMs, which the global router first refused (met4 of the
       macros now as routing obstructions).
     - Hop table on extracted parasitics of the routed top.
     - open. The ``buf_12`` drivers are replaced by the track interface
       (S1, S2, F1 to F4). ``make hop-table`` on the final databases of the
       recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers") finds 355 hops over 1.5 ns.
       The RAM column takes up to 2.06 ns eastbound and 2.20 ns westbound,
       hops into RAM tiles up to 2.84 ns and at the edge and I/O up to 1.92
       ns. Hops inside a partition (1.37 ns) and across the channel (1.26
       ns) pass, and the one-cycle path across the column misses by 0.141
       ns (pending item ``hop_table``)
   * - L8
     - 2,556 edges over at the SRAMs' west edges and the bottom-edge
       corner, 21,855 violations after the first detailed pass.
     - Pin bands of cut rows at the SRAMs' port-0 edges, met5 over the
       macros, met1 and met3 adjustments of 0.5 and 0.1, 30 congestion
       iterations.
     - Top global route and detailed route.
     - fixed. The top of the flow of commit 8490cfe leaves 17 edges over at
       global route, and its detailed route ends with no violation
       (``runs/top_route.rst``, "Top with the reset spine and the SRAM clock
       buffers"). The routing, lvs and drc groups pass in the
       recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"), whose detailed route is
       also clean. The met5 short to VSS of the top of the flow of commit
       908b4ee has not come back
   * - L9
     - The I/O registers' clock tap was 3.46 ns against 3.4 ns (R16).
     - A ``clkbuf_16`` tap at the centroid of each group of I/O
       registers, one level less than a leaf tree.
     - Clock-tree report of the top; flat timing from the ``clk`` pin.
     - open. The registers sit on the leg beside their pins (S3), and the
       tap now drives a leaf tree. The top's clock slew misses at tt (302
       ps on 17 pins) lie at the AXI slave's registers on one leaf of the
       ``cfg_clk`` tap's register tree, not at the I/O registers (pending
       item ``efpga_top:clocks``). ``make measure`` puts the I/O registers'
       clock at about 3.1 ns at ss. ``make flat-timing`` misses the outputs
       timed from the ``clk`` pin by up to 1.44 ns at ss, behind the hold
       delay cells after the I/O registers (pending item ``flat_timing``).
       Both ran on the final databases of the recorded top sign-off run of
       the flow of commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off
       of the top with the reset spine and the SRAM clock buffers")
   * - L10
     - Constraints named synthesized instances, which a resynthesis
       renames.
     - Kit flops kept by name for the write strobe, user reset and bypass
       enable, and the constraints name them.
     - Sign-off ``sdc`` item (no name that matches nothing) at the top.
     - fixed. The sdc group passes in the recorded partition sign-off run
       of the flow of commit 908b4ee (``runs/partition_route.rst``,
       eleventh round) and the recorded top sign-off run of the flow of
       commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top
       with the reset spine and the SRAM clock buffers")
   * - L11
     - The top's utilization was published as "below 45%".
     - The figure from ``tools/measure.tcl`` with its definition, in the
       README.
     - ``make measure``.
     - open. ``make measure`` on the final databases of the recorded top
       sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers") gives the top's utilization
       as 15.6% of its core. It fails the top on its ``clk`` port
       registers, 3.17 ns off their mean at ss and 1.16 ns at ff, and in
       the flat netlist on its ``cfg_clk`` port registers, 0.781 ns off
       their mean at ss against 0.769 ns (pending item ``measure``). The
       README gives the partition's utilization from it but not the top's
   * - L12
     - The partition routes at 33% against the 50% start.
     - One more attempt at 50% with all vertical capacity given to the
       router and a target density of 0.55: 3,063 edges over at global
       route. 33% stands, and the die-area goal stays open.
     - ``runs/partition_route.rst``, third round.
     - open. The tiled partition routes at 29% in a 1,700-site core, and at
       50% global route left 68,883 edges over
       (``runs/partition_route.rst``, fifth round). Its die is 763,732 um2
       against 412,000 (pending item
       ``efpga_partition:goals:die_area_um2``) in the recorded partition
       sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round)

Second review: track interface, I/O registers and tiled partition
-----------------------------------------------------------------

The first routed top measured hops of 2.55 ns inside a partition and 2.87
ns across the RAM column, track outputs 1.03 ns after their budget, and
outputs 2.73 ns late from the ``clk`` pin (rows L7 and L9). The plan was
revised with the track interface, the I/O registers on the leg and each
tile in its own quarter of the partition, and the revision was reviewed
against the requirements and the whole plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - With the receiver's spread (about 0.45 ns, a kept ``buf_16`` into
       about 150 fF) inside the receiving partition, budgets of out by
       2.6 ns and in by 3.6 ns allow 1.0 ns between pins, so a crossing
       that meets both partition budgets takes 0.25 + 1.0 + 0.45 = 1.70
       ns. The specification still split the hop 0.25, 1.0 and 0.25 ns,
       called the RAM select inverting and put it beside the receiving
       partition.
     - high
     - 0.8 ns pin to pin, with outputs leaving by 2.9 ns and inputs
       arriving by 3.7 ns. The select is non-inverting and stands beside
       the partition that drives the crossing. The old split is removed.
     - Partition sign-off with the new budgets. Hop table on the extracted
       top, every crossing within 1.5 ns, each part reported.
     - open. The budgets are in the partition constraints and the sign-off
       configuration. The recorded partition sign-off run of the flow of
       commit 908b4ee (``runs/partition_route.rst``, eleventh round) meets
       the input budget and misses the outputs by up to 0.21 ns, 21 of 291
       (pending item ``efpga_partition:slack``). ``make hop-table`` on the
       final databases of the recorded top sign-off run of the flow of
       commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top
       with the reset spine and the SRAM clock buffers") reports each
       part and puts the RAM column at up to 2.06 ns eastbound and 2.20 ns
       westbound, with 355 hops over 1.5 ns (pending item ``hop_table``)
   * - S2
     - The output stage had no time in the one-cycle path. A small cut
       multiplexer into about 123 fF over the tile's half perimeter takes
       1.41 ns (1.51 ns with OCV) with 1.69 ns of slew, and the buffers
       after it 0.72 ns (0.87 ns), so the path is about 13.9 ns of 12.82
       and the track output leaves at 4.5 ns.
     - high
     - One sized stage drives the whole tile output net, with a line of
       its own in the path budget, and the port budgets are derived from
       it.
     - Placed and extracted timing of the one-cycle tile path. Track
       outputs against 2.9 ns.
     - open. ``u_bypass`` and ``u_output_drive`` are in the RTL with a line
       of about 0.95 ns (F6), and the edge buffers stand beside the driver,
       which stays where the placer put it. In the recorded partition
       sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) the register paths
       pass and the track outputs leave up to 0.21 ns late, the worst
       ``track_north_out[4]`` from tile (0,1)'s output flop (pending item
       ``efpga_partition:slack``)
   * - S3
     - All 132 user I/O runs lie side by side under the notch, which is
       blocked on every layer. On met5 (3.4 um pitch) they need about 450
       um of leg height against the 44 met5 tracks that 150 um gives.
     - medium
     - The horizontal part of each run is on met3, with a repeater about
       every 400 um (about 2.1 ns over 2.2 mm), and the leg's height is
       sized from the count of wires on met3.
     - Top global route with no overflow under the notch. Flat timing of
       the boundary register to every edge-tile flop.
     - open. The band is sized for met3 (specification, section
       "Floorplan"), and the top placement script places the runs and
       repeaters. In the recorded top sign-off run of the flow of commit
       8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top with the
       reset spine and the SRAM clock buffers") the user mode
       misses setup by 2.17 ns on a gap wire that goes round the die, not
       on an I/O run (pending item ``efpga_top:slack``). The worst path of
       the top of the flow of commit 908b4ee, from a partition's latch arc
       through a track output into an I/O register on the leg, is cut in
       the top's user constraints as in the partition's own. ``make
       flat-timing`` on the final databases of that run misses the paths
       from edge-tile flops to the output registers by 0.99 ns at ss
       (pending item ``flat_timing``). That top left 17 edges over at
       global route, all within the RAM column's width
       (``runs/top_route.rst``, "Top with the reset spine and the SRAM clock
       buffers")
   * - S4
     - Two tile rows at the 476 um SRAM pitch are about 952 um, not 910
       um, and at the first layout's 33% the partitions make the upright
       about 2,000 um wide, not 1,580 um, with a longer I/O run.
     - low
     - Partition height stated as 952 um (die). The width is taken from
       the global route of the tiled placement, and the upright, bottom
       strip and run length are derived from it before the top floorplan
       is fixed.
     - Top floorplan check. ``make measure``.
     - open. The height is fixed, and the width of 1,700 sites (802.24 um
       die) comes from the global route of the tiled placement, 61 edges
       over before repair (``runs/partition_route.rst``, fifth round). The
       upright, band and run length are derived from it (specification,
       section "Floorplan"). The top built on it is 6,922,900 um2 against
       the 5,330,000 goal (pending item ``efpga_top:goals:die_area_um2``)
       in the recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"), and ``make measure`` on
       its final databases fails the top on ``clk`` port registers 3.17 ns
       off their mean at ss. No floorplan check of that top is recorded

Review of the track-interface change
------------------------------------

The RTL and flow that built the track interface were reviewed before their
first layout, on small netlists with RC trees timed in OpenSTA at ss and
ff. The trees used met2 and met3 averages and the kit's met5 RC, a tile
output net of 381 fF, a received track of 189 fF over about 970 um (three
turns and five crossbar inputs) and 760 to 933 um of met5 over an SRAM.
Every figure in the failing cases and fixes below is such an estimate,
and the status column gives the runs made since. The review started from a
``nand2_4`` track driver, which has since become a ``nand2_1`` merge and a
kept ``buf_8``, so that a partition output pin meets a buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - Westbound RAM crossings as the top flow first placed them, with
       every select in the west strip. The east partition's ``nand2_4``
       drove 60 + 683 + 190 um of met5, the select and the RAM input
       selects, 199 fF, in 0.763 ns with 0.89 ns of slew, and the hop came
       to 1.76 ns (1.85 ns with OCV) against 1.5 ns.
     - high
     - Westbound selects stand in the east strip beside the east
       partitions, so that the select's ``nand2_8`` drives the crossing.
       Their insert bits, read data and taps then cross the column too, up
       to 96 wires a tile row against 27 to 43 spare met5 tracks over an
       SRAM, so most must take the gaps between SRAMs. If they do not fit,
       the selects stay in the west strip with a kept ``buf_16`` repeater
       at each westbound pin in the east strip (1.39 ns, 1.46 ns with OCV)
       or a ``nand2_8`` driver at the west edge (1.44 and 1.51 ns).
     - Hop table on the extracted top, every westbound crossing within
       1.5 ns. Top global route with no overflow over the RAM column and
       in the gaps.
     - open. The westbound selects stand beside the east partitions, with
       their insert bits and read values through the gaps. ``make
       hop-table`` on the final databases of the recorded top sign-off run
       of the flow of commit 8490cfe (``runs/top_signoff.rst``, section
       "Sign-off of the top with the reset spine and the SRAM clock buffers")
       puts the worst westbound crossing at 2.20 ns (pending item
       ``hop_table``). That top left 17 edges over at global
       route with 256 of 256 crossings straight on met5
       (``runs/top_route.rst``, "Top with the reset spine and the SRAM clock
       buffers"). The gaps lack room for the read data and gap
       wires (same record, "Read data and gap wires at the SRAM gaps"), and
       the recorded top's worst setup path is a gap wire that goes round
       the die (pending item ``efpga_top:slack``)
   * - F2
     - The RAM input selects also loaded the passing net, six or seven
       ``a22oi`` pins a track, so the select was not the only load of the
       partition's driver. Eastbound crossings came to 1.424 ns (1.495 ns
       with OCV).
     - medium
     - A kept ``buf_2`` (``u_tap``) beside each select feeds the input
       selects, 1.228 ns (1.29 ns with OCV) in the same estimate.
     - Hop table on the extracted top. Bench ``readback`` run, with RAM
       traffic in all four RAM tiles.
     - open. The tap is in the RTL (``efpga_crossing_select``), and the
       bench's ``readback`` run with RAM traffic in all four RAM tiles
       passes in the recorded partition sign-off run of the flow of commit
       908b4ee (``runs/partition_route.rst``, eleventh round) and the
       recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers"). ``make hop-table`` on the
       final databases of that top puts the worst eastbound crossing at
       2.06 ns, with the select at 0.84 to 0.96 ns across the column
       (pending item ``hop_table``)
   * - F3
     - The hop table found a RAM select by following buffers only. With
       the NAND-NAND select every RAM hop ended at ``u_pass/B`` and was
       flagged unsound, and the search for the one-cycle path got an empty
       ``-through``. Each hop also started at the driver's output and
       missed its load-dependent delay.
     - medium
     - The ``u_crossing_select`` group is taken as the select, each hop is
       timed from the driver's input and reported by its parts.
     - Hop table on the extracted top.
     - fixed (commit aaee8ef). ``make hop-table`` on the final databases of
       the recorded top sign-off run of the flow of commit 8490cfe
       (``runs/top_signoff.rst``, section "Sign-off of the top with the reset
       spine and the SRAM clock buffers") reports the RAM hops by
       their parts, with the select at 0.84 to 0.96 ns, and times the
       one-cycle path across the column (-0.141 ns). The hops themselves
       miss (L7)
   * - F4
     - The flow contradicted the plan. The partition's placement put port
       buffers on the track pins, the top's placement put a kept
       ``buf_12`` after every eastbound select (0.067 ns more, 1.566 ns
       with OCV), and nothing kept ``u_receive``, ``u_output_drive``,
       ``u_drive`` or the select cells. A kept load also stops
       repair_design with ``RSZ-3006``.
     - medium
     - Track pins get no port buffer, and placement stops if a track pin
       meets any cell but its driver, receiver or diode. The ``buf_12``
       after the eastbound selects is gone. The track wires are kept from
       the start of placement and the 1,088 track cells after global
       placement. At the top every select cell is kept after the supplies
       are connected.
     - Partition placement, which stops on a track pin that meets any
       other cell. Partition sign-off ``electrical`` item (a buffer at
       every port).
     - fixed. The rules are in the flow scripts, and the partition with two
       ECO rounds was placed with its track-pin check. In the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round) the electrical group
       misses only slew and capacitance pins (pending item
       ``efpga_partition:electrical``), and none of them is a port without
       its buffer
   * - F5
     - The budget models were out of date. The partition's constraints
       loaded track outputs with 10 fF, where the driver takes 0.18 ns
       against 0.32 to 0.36 ns at the real 55 to 67 fF, so the 2.9 ns
       check was 0.14 to 0.18 ns optimistic. The sign-off configuration
       still held 3.6 and 9.835 ns.
     - medium
     - 65 fF on the track outputs in the budget constraints and the
       sign-off configuration, with 3.7 ns in and an output delay of
       9.535 ns.
     - Partition sign-off ``sdc`` and ``slack`` items.
     - fixed. The budget constraints and the sign-off configuration hold 65
       fF, 3.7 ns and 9.535 ns. The sdc group passes in the recorded
       partition sign-off run of the flow of commit 908b4ee
       (``runs/partition_route.rst``, eleventh round), whose slack item
       misses only the track outputs (S1)
   * - F6
     - The output stage takes 0.93 ns (0.98 ns with OCV) against its
       0.8 ns line. A ``buf_12``, a ``clkbuf_16`` or two ``buf_16`` in
       place of the ``buf_16`` are no faster.
     - low
     - None to the cells. The path budget gives the stage about 0.95 ns
       and still sums to 12.46 of 12.82 ns. The switch-box line has room
       for it (0.72 of its 1.2 ns with the earlier ``nand2_4`` driver).
     - Placed and extracted timing of the one-cycle tile path. Track
       outputs against 2.9 ns in partition sign-off.
     - open. The budget table in the specification gives the stage about
       0.95 ns. Track outputs leave up to 0.21 ns after 2.9 ns (pending
       item ``efpga_partition:slack``) in the recorded partition sign-off
       run of the flow of commit 908b4ee (``runs/partition_route.rst``,
       eleventh round)

Checked and found sound in this review:

- The crossing select's truth table equals insert ? read data : passing,
  checked exhaustively on the kit models.
- The receivers map each incoming track alike for the crossbar and the
  switch box.
- With the 512 ``a222oi_1`` and 64 ``mux2_4`` cells of a partition all
  turns or bypasses, cutting the two classes leaves no loop in the
  partition or at the top.
- A hop inside a partition takes 0.82 ns (0.86 ns with OCV), and 0.90 ns
  with 400 um of wire. The receiver takes 0.46 to 0.475 ns against its
  0.45 ns part.
- A track output reaches its driver's output at 2.25 to 2.28 ns (2.40 ns
  with OCV) against 2.9 ns, and a RAM crossing takes 0.63 ns (0.66 ns) pin
  to pin against 0.8 ns.
- Hold at ff, since the new cells only lengthen paths. Slew and
  capacitance at ss are within limits, with the worst slew at 0.89 ns
  against 1.5 ns.
- The 576 ``buf_16`` cells add 15,855 um2 to a partition (about 8%), which
  comes to about 29,900 cells against the sign-off ceiling of 32,000.

Third review: RAM column and receiver
-------------------------------------

The routed tops of release 1.0 sent SRAM read data, the westbound selects'
insert bits and read values, and the SRAM pins through gaps of 59.6 um
between the SRAMs, about 200 nets against about 87 met3 tracks, so some of
them went round the die. On the same tops the receiver part of every hop
measured 0.83 to 0.98 ns against 0.45 ns, and the crossing select 0.84 to
0.96 ns. The plan was revised: the RAM tile is split into a west and an
east half along the data flow, every net that crosses the column is
counted and the gaps are sized from that count, the receiver's spread is
cured inside the partition with a compact switch box, and every partition
input gets an antenna diode. The revision was reviewed against the
requirements and the whole plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - A port 0 write and a port 1 read of one address in one cycle, with
       the port 0 logic in the west strip and the port 1 address in the
       east strip. No strip holds both registered addresses, so port 1
       cannot be held idle and the macro returns an undefined word, and
       the east read data register lacks the write word. There is no byte
       mask, so no masked-write case arises.
     - high
     - The compare and the forwarded word are counted as crossing nets
       (about 42 a tile row) and placed where both addresses and the
       write word reach every read data register that forwarding feeds.
       The outcome stays the written word.
     - Bench collision run on the RTL and both netlists. The top's net
       list per tile row against the met5 and gap capacities.
     - open
   * - T2
     - The gap count left out the nets that the split adds (forwarding,
       the 2:1 selects, clock and pointer) and counted met1 that the
       routed tops did not find usable: 127 to 174 nets at a gap's west
       end against 61 (70% of 87 met3 tracks). One SRAM's ``dout1`` with
       the next SRAM's port 0 bottom pins alone is about 70.
     - high
     - Every crossing net is listed per tile row. Strip-to-strip wires go
       on the free met5 tracks over the SRAM, and the gaps are sized on
       met3 alone until met1 is shown usable. They grow by a taller
       partition (about 84 um gaps at a 500 um pitch, a partition about
       1,000 um tall for 86 nets).
     - Top global route with no overflow in the gaps and no net of the
       RAM column over 1.5 times its Manhattan length.
     - open
   * - T3
     - With the select on its 0.45 ns budget, the RAM column hop is still
       0.27 + 0.45 + 0.10 + 0.83 = 1.65 ns eastbound and 1.69 ns westbound,
       because the receiver's spread of 0.955 ns, seen inside the
       partition too, lies outside the split. At today's parts the
       one-cycle path across the column is about 13.0 of 12.82 ns.
     - high
     - The receiver keeps its 0.45 ns budget and must reach 0.68 ns at
       most for the column hop to close. Its cure is a compact switch box
       that keeps the receiver's loads within about a quarter tile, proven
       first on the hop inside the partition.
     - Hop table by part on the extracted top, every class within 1.5 ns.
       Flat timing of the one-cycle path across the RAM column.
     - open

Checked and found sound in this review: the area of the two strips, scan,
and configuration loading with a copy of the write bus up each strip.

The RTL of the split RAM tile was read once in full against the interface
specification before it was built, by someone who had not written it,
with a tile simulation against a reference written from the interface
text (40 configurations of 400 cycles, 321 collisions, and three
deliberately broken tiles, all caught). It found the faults below. The
tile's behaviour at its ports and registers was found correct in every
case simulated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - #
     - failing case
     - severity
     - fix
     - status
   * - T4
     - With inputs 0 to 42 in the west strip on the 32 eastbound tracks,
       in groups of 8 tracks serving 11 inputs each, at most 32 of the 43
       port 0 inputs are independent, so no configuration can write an
       arbitrary word at an arbitrary address in one cycle.
     - high
     - The split is rebalanced: inputs 0 to 31 (enable, write, address,
       write data bits 0 to 20) in the west, 32 to 52 (write data bits 21
       to 31, port 1) in the east, at most 8 inputs to a group of 8
       tracks. The RAM frame is 11 rows again.
     - fixed in the RTL and the interface specification
   * - T5
     - The top is synthesized flat, and synthesis merges each half's copy
       of the read data registers with the other's (same D, clock, reset
       and enable): 1,025 flops at the top instead of 1,285. The
       surviving copy sits in one strip, and the other strip's crossing
       selects then read 64 bits across the column.
     - high
     - Both halves are kept modules in the top's synthesis, as the tiles
       are in the partition's.
     - open
   * - T6
     - With both copies kept, the top has about 1,285 flops, 429 on each
       of its three scan chains against the limit of 400.
     - high
     - A fourth scan chain at the top, with its own port pair.
     - open
   * - T7
     - The bench's readback mask assumed the RAM frame's stored bits to be
       contiguous.
     - medium
     - The bench takes the frame's stored bits from the interface
       specification's layout.
     - open
   * - T8
     - The interface did not say what user reset does to the SRAM.
     - low
     - A write registered before user reset still reaches the SRAM, and
       the SRAM keeps its contents through user reset (interface, "Read
       pipeline").
     - fixed

Reset ordering
--------------

A read of the reset paths after the third review found that ``rst_n``
reached the D inputs of the RAM tiles' input registers between ``clk``
edges, by two routes. The change that mends it moves every reset onto
``clk`` edges (specification, "Configuration reset"). That change was read
by an engineer who did not write it, before the top was laid out, and
rows X2 to X4 are its findings. Row X5 was found later by working a short
low of ``rst_n`` through the AXI slave.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - X1
     - ``rst_n`` falls 0.1 ns before a rising ``clk`` edge while user
       logic writes a RAM tile every cycle. It cleared the run control's
       user reset flop at once, and that flop is the synchronous clear of
       the tile's input registers. The configuration latches that select
       and drive those registers' inputs cleared at the same moment. With
       wire delays the 53 register bits could take a mix of the old
       request, 0 and metastable values, and the SRAM then wrote a mixed
       word to a mixed address.
     - high
     - ``rst_n`` reaches only the first stage of a two-flop synchronizer
       on ``clk``. User reset is asserted on a ``clk`` edge (held at F+3)
       and the configuration reset a full cycle later, after F+3
       (interface, "Reset edges").
     - Bench runs ``reload`` and ``readback`` (reset edges and the SRAM
       contents after a reset during writes). The top's crossings check
       on ``rst_n``.
     - fixed; the crossings group passes on ``rst_n`` in the recorded
       sign-off run of the top built from the flow of commit a4ac95f
       (``runs/top_signoff.rst``, "Sign-off of the top with the AXI
       slave's own clear"), which ends OPEN on other groups
   * - X2
     - In scan shift the configuration reset flop's clear came from a hold
       flop that carries shift data, so the top chain through it lost bits
       (68 of 197 in a cell-level run).
     - high
     - The clear passes an ``or2`` with ``test_mode``.
     - Scan shift simulation on the final netlist.
     - fixed; scan shift passes on the top's global-route netlist
   * - X3
     - ``cfg_phase`` was 1 in the cycle before F+4 although the divider
       stops there, so a master on ``clk`` would sample at an edge that the
       slave never clocks while the AXI outputs clear (18 ns through hold
       cells at ss, a path the timer does not trace).
     - medium
     - ``cfg_phase`` looks ahead through the hold and is 0 from F+3 until
       it rises after R+3.
     - Bench runs ``workload`` to ``readback`` (``cfg_phase`` at every reset
       edge).
     - fixed
   * - X4
     - A one-edge low of ``rst_n`` with ``CONTROL.RUN`` at 1 raised the
       bypass enable again at F+3, before ``RUN`` cleared.
     - low
     - The run control stays in reset until the hold is released.
     - The reset logic's mutants in ``make function``; no bench run makes
       a one-edge low.
     - fixed in the RTL, not tested
   * - X5
     - After a low of ``rst_n`` of two or three ``clk`` cycles, a read or
       write response held back when ``rst_n`` fell was still valid at R,
       or at the first ``cfg_clk`` edge after it, so a master reset with
       ``rst_n`` took a response to a request that it had not made. The
       configuration reset, which alone cleared the AXI slave, is
       asserted only after F+3.
     - high
     - The AXI slave has a clear of its own, asserted after F+1 and
       released with the configuration reset at R+4.
     - Bench run ``reload`` (responses held back across lows of two and
       three cycles, F on and between ``cfg_clk`` edges).
     - fixed; the bench passes in the recorded sign-off run of the top
       built from the flow of commit a4ac95f
