Release 1.0 runs
================

Release 1.0 is made from the final databases that closure leaves, with
its misses listed. This record gives the hand-off and the release runs as
they stand, and the clean ``make signoff`` from a fresh clone that makes
the release.

Hand-off views
--------------

``make handoff`` (commit bfb202b, written to ``commit.txt``) gathered
both levels' views into ``build/handoff`` from
the partition of the flow of commit 908b4ee (two ECO rounds) and the top
of the flow of commit 8490cfe (``runs/top_signoff.rst``, section "Sign-off of the top with the reset spine and the SRAM clock buffers"):
GDS (the top's with the partitions and SRAMs merged), LEF (the
partition's with its pin order file and abstract table), Liberty at ss,
tt and ff, netlists with and without supply pins, SPEF at ss, tt and ff,
the mode SDCs, ``SHA256SUMS`` over the 35 files and ``commit.txt``. The
target stops on a missing or empty view and on a top LEF that obstructs
the notch; it ended without error.

Release runs
------------

``signoff run --release`` holds every item to its bar, so a pending row
does not make an item open.

Partition (flow of commit 908b4ee, four jobs, about an
hour): SIGNOFF FAIL, 23 groups pass. It fails antenna (10 nets),
electrical (4 slew and 3 capacitance pins at ss), slack (track outputs
-0.207 ns on 21 of 291), clocks (9 pins at 222 ps at tt), constrained
(the loop cuts of OpenSTA 3.1.0) and goals (die area). The record group
passes: the run's figures lie within 2% of ``runs/signoff.csv``.

============ ======================================================
group        partition, ``--release``
============ ======================================================
pass (23)    lock, design, size, structure, equiv, placement,
             crossings, rtl, lvs, routing, drc, parasitics, corners,
             grid, bench, exceptions, sdc, coverage, power, ir,
             gatesim, mutants, record
fail (6)     antenna, electrical, slack, constrained, clocks, goals
n/a          rebuilt, frozen, macros, levels, faults
============ ======================================================

Top (flow of commit 8490cfe, six jobs, about 24 minutes): SIGNOFF FAIL,
23 groups pass. It fails the eight groups that the recorded run left
open, each on the figures of its pending row: antenna (12 nets),
electrical (2,757 slew pins at ss), slack (-2.17 ns in user and config on
a gap wire), clocks (302 ps at tt, port skew 0.602 ns), exceptions (the
audit of the config-mode cut, a fault of the tool), gatesim (random
starts), levels (the partition's verdict) and goals (die area). The
record group passes against the recorded run. The same run on the top of
the flow of commit 108059c (eight jobs, about 20 minutes) failed the same
eight groups.

============ ======================================================
group        top, ``--release``
============ ======================================================
pass (23)    lock, design, size, structure, equiv, placement,
             crossings, rtl, lvs, routing, drc, parasitics, corners,
             grid, bench, constrained, macros, sdc, coverage, power,
             ir, mutants, record
fail (8)     antenna, electrical, slack, clocks, exceptions, gatesim,
             levels, goals
n/a          rebuilt, frozen, faults
============ ======================================================

Clean ``make signoff``
----------------------

Release 1.0 is commit ed3a6e0. ``make signoff`` ran once in a fresh clone
of that commit, with ``build/`` absent and an empty ``HOME``, from 07:49
to 11:12 UTC (12,186 s, 3 h 23 min). It built both levels from the RTL
to GDS and the hand-off views, ran ``signoff`` at both levels and then
the project's own checks, and exited with status 2.

============ ============================================================
level        verdict of the clean run
============ ============================================================
partition    SIGNOFF OPEN, 22 groups pass; open: antenna, slack, clocks,
             electrical, constrained (the OpenSTA loop cuts, a fault of
             the tool), goals
top          SIGNOFF FAIL, 21 groups pass; failed: record; open: antenna,
             slack, clocks, electrical, exceptions (a fault of the tool),
             gatesim, levels, goals
============ ============================================================

The top's record group failed because that commit's ``runs/signoff.csv``
still held the top of the flow of commit 108059c (setup -1.43 ns), while
the clean build is the top of the flow of commit 8490cfe (setup
-2.172 ns). Every other figure of both levels equals the recorded runs:
partition setup -0.207 ns, hold +0.042 ns, 7.23 mW; top setup -2.172 ns,
hold +0.006 ns, 78.15 mW, cell area 209,182 um2. The partition's LEF,
Liberty and netlist are byte for byte those of ``build/partition``.
The lock group was not applicable in that clone.

The own checks gave the same figures as on the recorded databases
(``runs/checks.rst``): flat timing fails (user -2.79 ns, config
-0.51 ns, outputs from the ``clk`` pin -1.44 ns at ss), the hop table
fails (355 hops over 1.5 ns, the one-cycle path across the RAM column
-0.141 ns), ``make measure`` fails at the top (``clk`` port registers
3.17 ns off their mean at ss), scan shift and the floorplan check pass.
The four-state check on the final netlists did not run: it was the
recipe of ``own-checks``, which make skips once a prerequisite has
failed. It is now a prerequisite of its own (``fourstate-final``), and
run on the same final netlists it passes (FOURSTATE PASS).

The failures are the next work: the SRAM gaps (setup, electrical), the
top's clocks, antennas at both levels, the partition's track outputs and
clock leaf, the gate-level runs from random starts at the top and the
die-area goals (``signoff/pending``).
