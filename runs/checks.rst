Project checks on the final databases
=====================================

These are excerpts of the summaries that ``make flat-timing``, ``make
hop-table`` and ``make measure`` write (``build/checks``), run on the
recorded partition (flow of commit 908b4ee) and the recorded top (flow of
commit 8490cfe) at commit 8475337. ``make`` rebuilds the full reports.
Every figure is in ns unless marked.

Flat timing
-----------

Both netlists flat, extracted parasitics, propagated clocks. ``flat``
covers register paths, ``flat_pin`` the user outputs from the ``clk``
pin; setup and hold give the worst slack and the total.

::

  user   ss flat      setup   -2.793   -68.446  hold    0.324     0.000  internal setup 1.373 (alone 1.373)  hold 0.826 (alone 0.750)  boundary setup -0.989 hold 0.477  FAIL (setup slack -2.793 ns)
  user   ss flat_pin  setup   -1.436   -84.187  hold    6.344     0.000  outputs from the clk pin  FAIL (setup slack -1.436 ns)
  user   ff flat      setup    3.127     0.000  hold    0.025     0.000  internal setup 8.976 (alone 8.976)  hold 0.206 (alone 0.206)  boundary setup 3.824 hold 0.025  PASS
  user   ff flat_pin  setup    3.819     0.000  hold    2.233     0.000  outputs from the clk pin  PASS
  config ss flat      setup   -0.509    -0.641  hold    0.324     0.000  internal setup 0.000 (alone 0.000)  hold 0.826 (alone 0.750)  FAIL (setup slack -0.509 ns)
  config ss flat_pin  setup   -1.436   -84.187  hold    6.344     0.000  outputs from the clk pin  FAIL (setup slack -1.436 ns)
  config ff flat      setup    0.000     0.000  hold    0.109     0.000  internal setup 0.000 (alone 0.000)  hold 0.206 (alone 0.206)  PASS
  config ff flat_pin  setup    3.819     0.000  hold    2.233     0.000  outputs from the clk pin  PASS
  shift  ss flat      setup    6.137     0.000  hold    0.348     0.000  internal setup 15.949 (alone 16.861)  hold 0.826 (alone 0.826)  PASS
  shift  ss flat_pin  setup   12.162     0.000  hold    6.700     0.000  outputs from the clk pin  PASS
  shift  ff flat      setup    6.023     0.000  hold    0.025     0.000  internal setup 17.817 (alone 18.135)  hold 0.206 (alone 0.206)  PASS
  shift  ff flat_pin  setup   18.890     0.000  hold    2.325     0.000  outputs from the clk pin  PASS

Hop table
---------

Limit 1.5 ns at ss, 5% OCV, user mode. Worst hop of each class and its
parts:

::

  class                   hops  over  hop ns   driver     wire   select crossing receiver
  inside partition        1024     0   1.371    0.373    0.043        -        -    0.955
  channel                  256     0   1.260    0.331    0.044        -        -    0.885
  RAM column eastbound     128   128   2.055    0.273    0.000    0.844    0.103    0.834
  RAM column westbound     128   127   2.199    0.202    0.000    0.959    0.055    0.983
  into RAM tiles           256    85   2.837    0.202    0.000        -        -    2.635
  edge and I/O             128    15   1.924    0.431    1.492        -        -        -

The one-cycle path across the RAM column has -0.141 ns of slack, and 355
hops lie over 1.5 ns.

Clock arrival and utilization
-----------------------------

Port registers at the top, ss, user mode (``make measure``):

::

  top, ss corner, user mode, propagated clocks
  utilization 15.6% (cells 233949 um2, core 6868277 um2, blocked 1171464 um2, macros 4193084 um2)
  clock    group      sinks  minimum     mean  maximum     skew
  clk      flops        749    0.111    5.627    6.361    6.251
  cfg_clk  flops        272    6.477    7.039    7.323    0.846
  cfg_clk  latches        1    6.974    6.974    6.974    0.000
  registers whose clock is stopped by case analysis: 1744
  port registers, limit the larger of 3% of the period and 500 ps from the mean
  clock      sinks  minimum     mean  maximum off mean    limit
  cfg_clk      214    6.477    7.019    7.323    0.542    0.769
  clk          136    2.956    3.057    6.229    3.171    0.500
  FAIL (port registers of clk 3.171 ns off their mean, limit 0.500)

Checks on the split-tile top before its antenna rounds
------------------------------------------------------

The own checks ran on the partition's final database (flow of commit
cd3e17b) and on the top's database of ``runs/top_signoff.rst``, "Sign-off
of the split-tile top before its antenna rounds" (the top of commit
130e968 after its detailed route, with fill and the final stage, before
the antenna rounds), each target given that build folder's netlist,
parasitics and database (``CHECKS_TOP_FINAL``, ``CHECKS_TOP_ODB``,
``SCAN_TOP_NETLIST``, ``FOURSTATE_TOP``).

================================ ===================================== =====================================
check                            release 1.0 (RTL before the reset     this top
                                 change)
================================ ===================================== =====================================
flat timing, user at ss          -2.79 ns (gap wire)                   -1.139 ns (partition boundary path,
                                                                       35.8 ns in all)
flat timing, config at ss        -0.51 ns (readback)                   -0.651 ns (configuration reset flop
                                                                       to a latch of RAM tile 3's west
                                                                       half)
user outputs from the clk pin    -1.44 ns at ss                        -2.887 ns at ss (user_out[9] at
                                                                       9.52 ns against 6.64)
flat timing, ff and shift        pass                                  pass (hold at ff +0.004 ns)
hops over 1.5 ns                 355                                   252
RAM column, east / westbound     2.06 / 2.20 ns                        1.807 / 1.911 ns
into RAM tiles                   2.84 ns                               1.429 ns (passes)
edge and I/O                     1.92 ns                               2.149 ns (wire 1.66 ns)
inside a partition / channel     1.37 / 1.26 ns                        1.143 / 0.883 ns
one-cycle path across the column -0.141 ns                             -0.196 ns
make measure, top                fails (clk port registers 3.17 ns     passes (clk port registers within
                                 off their mean)                       0.040 ns of 3.040 ns at ss)
make measure, flat               fails                                 fails: four partition output flops
                                                                       at 6.8 to 7.1 ns against the I/O
                                                                       registers at about 3.0 ns
scan shift                       passes                                passes, 8 chains, 0 bits wrong
four-state, final netlists       passes                                passes
================================ ===================================== =====================================

The clk port registers of the top itself now stand within 40 ps of their
mean, so the I/O registers' early tap holds. The outputs from the clk pin
still miss, in the path after the register. The worst path, read cell by
cell: the register ``u_io_tile_0.user_out[9]`` is clocked at 3.19 ns and
its Q at 3.88 ns, then three ``dlygate4sd3_1`` cells (1.22, 1.36 and 1.39
ns), the port buffer and a fourth ``dlygate4sd3_1`` (1.33 ns) bring the
data to the pin at 9.52 ns against 6.64 ns. The delay cells are the
flow's hold repair: the flow constraints take the outputs' 0.0 ns hold
budget at the fabric's mean clock arrival (``at_mean_arrival clk`` in
``constraints/efpga_top/ports.sdc``), which at ff lies 1.2 ns after the I/O
registers' early tap (2.33 ns against 1.13 ns, ``make measure``), so every
output missed hold by about that much before repair. The constraint of
the outputs' hold has to follow the I/O registers' tap before the next
layout; not changed yet.

Checks on the top with the AXI slave's own clear
------------------------------------------------

``make -k own-checks`` on the final databases of the partition (flow of
commit cd3e17b) and of the top built from the flow of commit a4ac95f on
the RTL of commit bee8520, three threads, 22 minutes:

=================== ========================================================
check               result
=================== ========================================================
flat timing         user at ss -1.308 ns (tile (0,0) of u_part_sw to I/O
                    tile 0's user_out[4] register); config at ss -0.269 ns
                    (scan_in[0] to u_part_sw's configuration reset stage,
                    the first flop of its chain; -0.651 ns before); ff and
                    shift pass, hold at ff +0.023 ns
outputs from clk    -2.787 ns at ss: user_out[31] at 9.42 ns against 6.64,
                    behind four dlygate4sd3_1 cells (5.3 ns) after the I/O
                    register, clocked at 3.07 ns
hop table           255 hops over 1.5 ns (252 before): RAM column 1.789 ns
                    eastbound and 1.919 ns westbound, edge and I/O 2.143
                    ns; inside a partition 1.143, channel 0.883 and into
                    RAM tiles 1.374 ns pass; the one-cycle path across the
                    RAM column misses by 0.211 ns
measure             partition and top pass (the top's clk port registers at
                    2.907 to 2.954 ns at ss); flat fails as before, four
                    partition output flops as clk port registers 3.929 ns
                    off their mean
scan shift          SCAN PASS through all eight chains
floorplan check     pass (utilization 14.4%, channels, orientations)
four-state          FOURSTATE PASS on both final netlists
=================== ========================================================

``make sta-loop`` still reproduces the OpenSTA loop fault with the tools of
this build.
