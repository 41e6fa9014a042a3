Testbench, simulation speed and mutants
=======================================

The testbench first had eleven runs, one for each item of the test plan.
Under ``signoff run signoff/efpga_top.toml --only lock,design,bench`` they
passed but took 87 s in all (Verilator, about 8 us of simulated time per
second), over the 40 s that gate-level runs and mutants can afford.

A profile (``perf``) of one run put 84% of the time in the evaluation of
the active and NBA regions. The configuration store holds 17,700
``sky130_fd_sc_hd__dlrtp_1`` latches, and signoff models each as an
``always @(edge GATE or edge D or edge RESET_B)`` block with a nonblocking
assignment. The same bench built with an ``always_latch`` model of the cell
ran the carry_split run in 0.55 s instead of 4.3 s. We keep the kit cell in
the RTL, because Yosys reads an ``always_latch`` with an asynchronous clear
as a plain latch with an enable and data mux, three cells a bit instead of
one. A full 592-word load costs about 4 s of simulation, so the bench
merges the plan's items into four runs with one to three loads each.

============================== ========== =================== ==============
run                            loads      time under signoff  result
============================== ========== =================== ==============
eleven runs (commit db00279)   16         87 s                pass
four runs (commit 5efe632)     8          33 to 47 s          pass
============================== ========== =================== ==============

The mutant check (``signoff run signoff/efpga_top.toml --only
lock,design,bench,mutants -j 8``, 1,238 s) then caught 12 of 30 mutants
over all modules and 12 of 20 in control logic, against bars of 26 and 14.
Each mutant lives in one instance, so a mutant in a tile's carry chain, LUT
decode, crossbar or switch box survives unless that very tile uses that
resource with changing data, and a mutant in a word row survives unless the
row holds non-zero data that readback returns. The survivors were:

- tile logic of tiles that the hand-written cases leave idle (carry
  lookahead terms, LUT decode, crossbar group selects, switch-box turns),
- word rows, latch resets and readback merge bits of rows that hold zeros,
- RAM tiles 2 and 3 and most crossing-track slot selects,
- control: a reset synchronizer stage, the test clock mux select, two AXI
  slave corner cases and several controller terms.

Random configurations
---------------------

The answer was better tests, not design changes. ``tools/make_random_case.py``
writes valid pseudo-random full configurations: every field of every tile
and RAM tile set, no empty word row, no loop through bypassed LUTs or
tracks alone (confirmed again in the model), and RAM traffic in all four
RAM tiles from a hand-written base with writes ahead of reads. The bench
runs four of them for user logic and readback, adds an all-ones load read
back in full, a zero readback of every column after ``rst_n``, address-first
and data-first AXI writes and a test-mode stream, and checks the exact
reset exit timing, which the interface now states.

============================================ ======== ========= ==========
bench (mutant draw of commit c8f1adc on)     all      control   bench time
============================================ ======== ========= ==========
random fabric, RAM tiles idle                23       18        not kept
random fabric, RAM traffic in all tiles      24       18        35.5 s
same, exact reset exit timing (mutants3)     25       18        about 36 s
random_c with crossings on random selects    24       18        about 30 s
(mutants4, replaced by the next row)
random_c restored, random_d added            28       20        30 s
(mutants5, commit of this record)
============================================ ======== ========= ==========

The bars are 26 of 30 and 14 of 20. The draw of the last rows is the default one, and no seed was chosen to
suit it. In the mutants4 run the third configuration, regenerated with its
RAM crossings on random pass-through or read selects, caught some
survivors and lost others, so the earlier configuration was restored and
the new kind added as a fourth (random_d, seed 4). Two mutants survive: a
switch-box turn select on the west side of tile (3, 0), whose track a
configuration must both turn and observe beyond the RAM column, and one
RAM tile input decode whose code the configurations never draw.

Readback beside a write
-----------------------

The configuration-mode constraints of the partition cut the paths from the
configuration latches' data inputs through open latches to
``cfg_rdata_out``. The assertion ``readback_outside_write`` in the
configuration controller backs the cut: readback is never sampled in the
cycle of a write strobe or in the cycle after it. The bench passes with it
(``build/signoff/bench_s5``). On a copy of the controller whose strobe is
held during readback and whose reads no longer wait for the sequencer,
the assertion failed in the ``axi_rules`` and ``reload`` runs, and the
``readback`` run stopped first on ``no_write_while_running``
(``probe_bench5``, a scratch run outside the repository).

Track interface and the last survivors
--------------------------------------

The track-interface RTL (commit 606fc5c) changes no function, and the
bench passed on it unchanged. Its first mutant draw at the top kept the
two old survivors and added two: a tile output's registered input of its
bypass mux stuck at 0 (tile (1, 1) of the south-west partition, output 5)
and a crossing select's pass enable stuck at 0 (RAM tile 3, track 20).

The bench now clears RUN and sets it again at full rate in both modes and
checks the exact release, pulses ``rst_n`` in test mode with user logic
running, and enters test mode only in a low ``clk`` phase with
``cfg_phase`` high. The track-path case gained a registered split-LUT
output of that tile routed to an interrupt, and a signal passing RAM tile 3
on crossing track 20 with nothing inserted. With these, on commit 2c7ab15:

============================= ========= =========
draw                          caught    bar
============================= ========= =========
all modules                   29 of 30  26 of 30
control logic                 20 of 20  14 of 20
============================= ========= =========

The one survivor is ``run`` stuck at 1 in one bit of the release-delay
term of the run control. It changes an output only if RUN falls and rises
again within one ``clk`` cycle, and CONTROL writes are accepted at least
four ``clk`` cycles apart in normal mode and two in test mode, so no
sequence at the ports shows it; the proof inside ``signoff`` cuts the
instances and leaves ``run`` free, so it stays undecided.

The four runs took 65 s in all with the machine's load average near 10,
against the 40 s that the sign-off help asks for; the simulated times did
not change. Holding ``rst_n`` low from time 0 was tried and taken out
again: it does not help the gate-level runs from random starts, which stop
in the first settle before time 0, and the runs from all ones, which start
the bench's own variables at 1 too, then left the design out of reset
(``bypass_rises_in_reset`` failed at 6 ns in the partition's sign-off run).
At the top, the runs from random starts stop there because random
configuration latches close inverting loops through bypassed LUTs: the
partitions are simulated as RTL, and the delay that the partition's own
netlist runs give the loop-cut cells does not reach them
(``signoff/pending``). Runs from all ones pass with the bench as it was.

RAM tile split
--------------

The RAM tile was split into a west and an east half, with a new input map
(inputs 0 to 31 on the eastbound tracks, 32 to 52 on the westbound tracks)
and the RAM frame laid out by halves. The model, the assembler, the random
case generator and every case that drives a RAM tile moved to the new map
with their traffic kept, and two cases were added: the collision case and
the crossing-pass case (specification, "Bench runs"). A copy of the
collision vectors with one forwarded bit wrong (bit 25) failed the bench
from cycle 5 on. The four runs pass on the split RTL, in 8.2, 10.8, 9.7
and 8.8 s (37.5 s against the 40 s allowed, so little room is left).

The first mutant draw on the split RTL caught 26 of 30 and 19 of 20; one
survivor was a crossing select's pass input stuck at 1 (RAM tile 2, track
18), which the crossing-pass case now catches:

============================= ========= =========
draw                          caught    bar
============================= ========= =========
all modules                   27 of 30  26 of 30
control logic                 19 of 20  14 of 20
============================= ========= =========

The survivors of the last draw (``signoff run --only mutants``, report
of this round) are:

- ``u_ram_tile_1.u_west.port0_read_pending`` without its user reset.
  User reset lasts at least about six ``clk`` edges, the flag reloads from
  the cleared input registers after one edge, and the read data registers
  stay clear throughout, so no sequence at the ports shows it, by that
  reading; no test was written for it.
- ``run`` stuck at 1 in the release-delay term of the run control, the
  survivor of the earlier rounds above.
- Bit 2 of ``select_high & group`` stuck at 0 in the crossbar of tile
  (0,0) of the south-east partition. The crossbar case exercises every
  crossbar candidate in the south-west partition only. This needs a
  better test, which is not yet written.
- In the control draw, ``group_generate[26]`` inverted in the carry
  lookahead of tile (1,1) of the south-west partition. This needs a better
  test, which is not yet written.

Not checked by the bench: that the
SRAM keeps its contents through user reset and that a write in the last
cycle before it is stored, since every case writes each word before it
reads it.

Reset edges
-----------

Before the mend, ``rst_n`` cleared the ``clk`` reset synchronizer at once,
so the user reset fell between two ``clk`` edges while the configuration
latches that select and drive a RAM tile's input registers were cleared at
the same moment. With wire delays the 53 input register bits could take a
mix of the old request, 0 and metastable values at the next edge, and the
SRAM would write a mixed word to a mixed address. The mended RTL takes
``rst_n`` into the first stage of a two-flop synchronizer alone, and every
reset follows on ``clk`` edges as the interface specification gives them in
section "Reset edges".

The bench's reset checks were written against the old edges, and on the
mended RTL the ``reload`` and ``readback`` runs failed:

.. code-block:: text

   ERROR at 103277.9 ns: BVALID or RVALID still high one cfg_clk cycle after rst_n fell
   ERROR at 42344.5 ns: cfg_phase first fell 5 clk cycles after rst_n rose, expected 3
   ERROR at 42472.7 ns: user outputs 22bc1269a92aa8f2 7 while user logic is held in reset (cycle 3281)

The bench now counts every reset check from F and R, as the section does.
These checks changed with the edges:

================================================ ================================================
before                                           now
================================================ ================================================
``BVALID`` and ``RVALID`` low at the second      AXI outputs unchanged at F, F+1 and F+2,
falling ``clk`` edge after ``rst_n`` falls       ``BVALID``, ``RVALID`` and the readys low after
                                                 F+3 and F+4
readys and valids low and ``cfg_phase`` 1 from   readys and valids low from F+3, ``cfg_phase`` 1
the third falling edge with ``rst_n`` low        from F+4
``cfg_phase`` first falls 3 edges after the edge ``cfg_phase`` first falls at R+4, and the
before the rise, first access 9 edges after it   first access is accepted at R+8
user outputs 0 after the first edge after the    outputs compared with the vectors up to F+2
fall                                             and 0 from F+3, for running user logic
outputs 0 from the first edge after power-up     outputs 0 from F+3 after power-up
================================================ ================================================

Two checks were added to every ``rst_n`` fall: no output port may change
between the fall and the next rising ``clk`` edge, and ``cfg_phase`` must
keep toggling up to F+2. The falls now come at three points in the cycle:
0.5 ns after a rising edge (``reload``), 1.0 ns before the next one
(``readback``) and 0.4 of the period after it (the new test).

The new test ends the ``axi_rules`` run. The case
``tests/cases/ram_reset.cfg`` routes every input of RAM tile 0 straight from
``user_in`` and its port 1 read data to ``user_out[63:32]``. Port 0 writes
addresses 0 to 31 with random data in every cycle, and a second pass starts
at cycle 32. ``rst_n`` falls in cycle 40 of that pass. After the reset the
bench loads the case again and has port 1 read the 32 addresses, and each
word must be the one that the input registers took last up to F+2 (cycles
0 to 42 of the case), so words 0 to 10 hold the second pass and words 11 to
31 the first.

On the RTL before the mend (commit 011725d, a copy of the tree with its three
files) the bench fails in three runs:

.. code-block:: text

   ERROR at 121865.6 ns: output ports changed 0.00 ns after rst_n fell, before the next rising clk edge: 00000000000550b828600000000080, were 18800000940550b828600000000000
   ERROR at 121879.7 ns: AXI outputs 00000000000 at F+0, were 18800000940 when rst_n fell
   ERROR at 122200.2 ns: cfg_phase first fell at R+2, expected R+4
   ERROR at 122290.0 ns: ram_reset cycle 42: user_out 0000000000000000 user_irq 0, expected 9ffb0ad800000000 0
   ERROR at 153827.2 ns: ram_reset after rst_n cycle 13: user_out 550b828600000000 user_irq 0, expected 54f2f0c200000000 0

The last line shows address 8 still holding its first-pass word. The old
RTL stored the writes of cycles 0 to 39, three fewer than the specification
asks for, and addresses 8, 9 and 10 read back wrong. Two scratch copies of
the mended RTL were also run: with the configuration reset one edge later,
``reload`` and ``axi_rules`` stopped on "AXI ready or valid high after
F+3", and with the user reset one edge later, ``axi_rules`` stopped on a
user output at F+3 and on address 11 holding its second-pass word.

========================= ================== ============================= ================ ============
bench                     RTL                result                        simulated        runs, wall
========================= ================== ============================= ================ ============
before this change        mended             FAIL (``reload``,             75, 91, 133,     61 s
                                             ``readback``)                 141 us
this change               011725d            FAIL (``axi_rules``,          75, 155, 134,    47 s
                                             ``reload``, ``readback``)     141 us
this change               mended             PASS                          75, 155, 134,    44 and 45 s
                                                                           141 us
``cfg_phase`` 1 in reset  ``cfg_phase`` 0    FAIL (all four runs)          75, 155, 134,    52 s
                                                                           141 us
``cfg_phase`` 0 in reset  87174f8            FAIL (all four runs)          75, 155, 134,    52 s
                                                                           141 us
``cfg_phase`` 0 in reset  ``cfg_phase`` 0    PASS                          75, 155, 134,    56 s
                                                                           141 us
========================= ================== ============================= ================ ============

The wall times are the sign-off report's sum over the runs
(``signoff run signoff/efpga_top.toml --only lock,design,bench -j 4``),
taken while layout builds held the machine's load average between 9 and
14, so they compare only roughly with the 37.5 s recorded above. The
simulated time grew from 440 to 505 us, and at the speed of that record
the four runs would take about 43 s, over the 40 s allowed. The new test
needs two full loads, one before ``rst_n`` and one after it to read the
SRAM, and no existing load could be shared or dropped without losing a
check, so the runs were not made cheaper.

The specification later changed ``cfg_phase`` in reset from 1 to 0, so
that it never announces a ``cfg_clk`` edge that the stop takes away. It is
now 0 after F+3 and rises after R+3, in the cycle before the first
``cfg_clk`` edge at R+4. On that RTL the old checks failed in all four
runs:

.. code-block:: text

   ERROR at 64.1 ns: cfg_phase not at its reset value 1 at F+4 with rst_n low
   ERROR at 42113.7 ns: cfg_phase 0 after F+4
   ERROR at 42382.9 ns: cfg_phase first fell at R+0, expected R+4

The toggle check up to F+2 and the first access at R+8 stay as they were.
The other ``cfg_phase`` checks now read as follows, and the release check
runs after every reset, the one at power-up included:

================================================ ================================================
before                                           now
================================================ ================================================
``cfg_phase`` 1 from F+4 with ``rst_n`` low,     ``cfg_phase`` 0 from F+3 with ``rst_n`` low
open at F+3
``cfg_phase`` first falls at R+4                 ``cfg_phase`` 0 after R to R+2, 1 after R+3,
                                                 R+5 and R+7, and 0 after R+4 and R+6, which
                                                 places the ``cfg_clk`` edges at R+4, R+6 and
                                                 R+8
================================================ ================================================

With the RTL of commit 87174f8 (``cfg_phase`` 1 in reset) in a copy of the
tree, the new checks fail in all four runs, first at power-up:

.. code-block:: text

   ERROR at 51.3 ns: cfg_phase 1 at F+3 with rst_n low, expected 0
   ERROR at 153.8 ns: cfg_phase 1 after R+0, expected 0
   ERROR at 121931.0 ns: cfg_phase 1 after F+4, expected 0
   ERROR at 122200.2 ns: cfg_phase first rose at R+0, expected R+3

On the current RTL every run passes and prints "write accepted at R+8 and
read at R+8, cfg_phase first rose at R+3". The last three rows of the
table above were taken at a load average of 7 to 9, and the runs still
take longer than the 40 s allowed.

Not checked: a mixed word itself, since the RTL has no wire delays and the
bench can only show which writes land; output ports when ``rst_n`` falls
in test mode; a low of ``rst_n`` that ends before F+4. In the three falls
in mid-traffic ``cfg_phase`` is high after F+2, so only the power-up reset
meets the case in which ``cfg_phase`` must stay 0 at F+3 instead of
toggling. The SRAM contents through a user reset from ``CONTROL.RUN``
remain unchecked, as noted above, and the gate-level runs of the top were
not run on this bench.

``make function`` on commit af23888 (three cores, beside the layout runs)
passed: mutants 28 of 30 and 19 of 20, coverage passes, and the four
mutants drawn in the reset synchronizer, the clocking and the run control
were caught. The three survivors are those listed under "RAM tile split"
(the crossbar's ``select_high`` bit in tile (0,0) of the south-east
partition, ``port0_read_pending``'s reset, and carry term
``group_generate[26]``), and they still need better tests.

Responses across a short reset
------------------------------

With every reset taken on ``clk`` edges, the configuration reset, which
alone cleared the AXI slave, was asserted only after F+3. The integration
notes allow ``rst_n`` to rise after two ``clk`` cycles, so R can be F+2. A
master that runs on ``clk`` with ``cfg_phase`` as its enable and is reset
with ``rst_n`` then found ``RVALID`` or ``BVALID`` still high at its first
``cfg_clk`` edge after R, with a response from before the reset. The
slave now has a clear of its own, the AND of the configuration reset and
the run control's reset, which is asserted just after F+1 and released
with the configuration reset at R+4. The other edges of the sequence are
unchanged.

The bench's reset checks now expect the readys and valids low after F+1.
The ``reload`` run ends with a new test: a read and a write response are
held back, ``rst_n`` is low for two and for three ``clk`` cycles with F
on and between ``cfg_clk`` edges, and the modelled master leaves reset with
``RREADY`` and ``BREADY`` high and presents a write and a read from the
first cycle after R. At every ``clk`` edge from R a valid response must
belong to a request accepted since R, and the requests must be accepted
at R+8. The release check of ``cfg_phase`` now starts after F+2, since
after a low of two cycles ``cfg_phase`` still toggles after R.

On the RTL of commit 2e7239e, in a copy of the tree, the new test fails in
all four cases, and the changed edge checks fail in ``axi_rules``,
``reload`` and ``readback``:

.. code-block:: text

   rst_n low 2 cycles, F between cfg_clk edges: response offered at R+0 with no request accepted since the reset (BVALID 1, RVALID 1)
   rst_n low 2 cycles, F between cfg_clk edges: master took a response at R+1 to a request made before the reset
   rst_n low 2 cycles, F on cfg_clk edges: master took a response at R+0 to a request made before the reset
   rst_n low 2 cycles, F on cfg_clk edges: AXI ready high at R+1, before the slave is released
   rst_n low 3 cycles, F between cfg_clk edges: AXI ready or valid high after F+1
   rst_n low 3 cycles, F on cfg_clk edges: response offered at R+0 with no request accepted since the reset (BVALID 1, RVALID 1)

On the RTL of commit bee8520 every run passes, and each case prints
"requests accepted at R+8, R+8 and R+8, responses taken at R+10 and
R+12". The ``reload`` run grew from 10,415 to 10,535 ``clk`` cycles.

``signoff run signoff/efpga_top.toml --only lock,design,bench,mutants,coverage
-j 6`` on commit bee8520, beside the top's layout: bench, coverage and
mutants pass, the four runs took 49 s against the 40 s guide, and the
mutants are caught 28 of 30 and 19 of 20, with the same three survivors
as under "RAM tile split".

Not checked: a master whose readys are high while it is in reset, which
could complete a handshake at F or F+1; the readys after R+4 other than
through the acceptance at R+8; a low of one ``clk`` cycle, which the
integration notes do not allow and after which the slave's clear can
glitch just after a ``clk`` edge while the slave is already cleared.

Crossbar group select and carry lookahead
-----------------------------------------

Two of the three survivors listed under "RAM tile split" were never driven
in a way that reaches the ports. The crossbar group select bit (survivor
3, output 29 of tile (3, 0)) matters only for codes 8 to 11, and no case
used those codes with a LUT that reads the pin. The carry term (survivor
108, ``group_generate`` in tile (1, 1) of the south-west partition) flips
that tile's carry-out and leaves every sum alone, and no case observed the
carry-out.

The crossbar case now also sets the four tiles of the south-east partition
to code 11, with XOR LUTs on all 49 outputs, and sends the upper tiles'
carry-outs to the interrupts. Its vectors were generated again with
``tools/make_vectors.py``, and its length (100 cycles) and the four runs'
simulated time are unchanged. On a copy of the tree with each mutant put
into the RTL, the ``readback`` run fails:

.. code-block:: text

   MUTANT 3: ERROR at 107213.7 ns: crossbar cycle 3: user_out 00b0009600600060 user_irq 0, expected 00b0008600600060 0
   MUTANT 108: ERROR at 107200.8 ns: crossbar cycle 2: user_out 0000000000000000 user_irq 2, expected 0000000000000000 0

The third survivor, the missing reset of ``port0_read_pending`` in RAM tile
1's west half (survivor 11), cannot be seen at the ports. The flag's only
reader is the load enable of ``port0_data``, whose own reset comes first,
and the flag reloads 0 from the cleared request registers one edge after a
user reset starts. A user reset lasts at least five edges, since
``user_rst_n`` falls only with ``run_allowed``, which also clears the
release delay. The two designs therefore differ only in the flag, for one
cycle in which its reader is held in reset. The mutant run cannot settle
this, because its proof leaves ``user_rst_n`` free to pulse for one cycle.
With the mutant in the RTL all four runs pass.

``signoff run signoff/efpga_top.toml --only lock,design,bench,mutants -j 4``
with the new case, on the RTL of commit bee8520: mutants 29 of 30 (bar 26)
and 20 of 20 in the control logic (bar 14), survivor 11 alone left; the
four runs took 45 s against the 40 s guide.

Not covered: LUT pins whose selected track is held at 0 in this case (the
upper tiles' north tracks and column 4's east tracks) for a stuck-at-0;
code groups 0 and 1 and the upper partitions' crossbars and carry chains,
which only the random cases reach; the carry-out of tile (0, 0).
