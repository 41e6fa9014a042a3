Release 1.0 runs
================

Release 1.0 is made from the final databases that closure leaves, with
its misses listed. This record gives the hand-off and the release runs as
they stand. The release itself, with a clean ``make signoff`` from a fresh
clone, has not been made yet.

Hand-off views
--------------

``make handoff`` (commit bfb202b, written to ``commit.txt``) gathered
both levels' views into ``build/handoff`` from
the partition of the flow of commit 908b4ee (two ECO rounds) and the top
of the flow of commit 8490cfe (``runs/top_signoff.rst``, last section):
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

Not made yet: ``make signoff`` from a clean clone with ``build/`` empty,
and the release commit.
