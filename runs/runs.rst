Runs
====

Setup WNS and TNS are at the slow corner and hold at the fast corner, in
user mode. Runs up to placement use ideal clocks and placement parasitics,
runs after a clock tree use propagated clocks and the stage's parasitics,
and a final row gives the worst of sign-off's modes and corners on
extracted parasitics. TD marks timing-driven global placement. Each run's
record is in the last column.

=============================== ============= ================ ================ ======= ========= ======= ========== ===============
run                             stage         WNS (ns)         TNS (ns)         hold    overflow  DRC     area (um2) record
=============================== ============= ================ ================ ======= ========= ======= ========== ===============
partition first round           placement     clk -1.119       clk -148.104     0.190   not run   n/a     210,561    partition_place
                                              cfg_clk -2.345   cfg_clk -8.930
partition TD, stock views       global place  n/a              n/a              n/a     n/a       n/a     n/a        partition_place
                                (stopped)
partition stock ABC             global route  clk -0.760       clk -7.761       0.193   93,493    n/a     196,721    partition_place
                                              cfg_clk +1.508   cfg_clk 0
partition kept                  global route  clk +0.048       0                0.188   6,369     n/a     211,977    partition_place
                                              cfg_clk +0.251
partition routability-driven    global route  +0.033           0                n/a     7,540     n/a     n/a        partition_place
partition core for 45%          global route  +0.02            0                n/a     2,954     n/a     n/a        partition_place
top, stand-in abstract          placement     clk -0.678       clk -74.138      0.117   212,017   n/a     208,914    top_place
                                              cfg_clk +0.066   cfg_clk 0
top, placed views               power grid    n/a              n/a              n/a     n/a       n/a     n/a        top_place
                                (stopped)
top, met5 abstract copy         global route  -3.11            -462.17          not run 219,167   n/a     n/a        top_place
top, exceptions                 global route  clk +0.465       0                0.109   205,511   n/a     210,871    top_place
                                              cfg_clk +0.296
top, RAM tile anchors           global route  clk +0.753       0                -23.138 308,637   n/a     231,837    top_place
                                              cfg_clk +0.239
top kept                        global route  clk +0.465       0                0.109   205,511   n/a     210,871    top_place
                                              cfg_clk +0.296
partition 40%                   global route  n/a              n/a              n/a     not conv. n/a     n/a        partition_route
                                (stopped)
partition 40%, density 0.45     global route  n/a              n/a              n/a     not conv. n/a     n/a        partition_route
                                (stopped)
partition 33%, placement        global route  +0.03            0                n/a     82        n/a     n/a        partition_route
partition 33%, tree, repair     global route  -0.18            -0.41            0.20    38        n/a     n/a        partition_route
partition 33%, stock adjust.    detail route  n/a              n/a              n/a     38        40,430  n/a        partition_route
                                (stopped)
partition 33%, met1 at 0.6      global route  -0.08            -0.25            0.18    67        n/a     n/a        partition_route
top, RAM rows kept (scratch)    global route  clk +0.804       0                0.109   46,794    n/a     n/a        top_route
top, trunk tree                 clock tree    +0.528           0                0.057   n/a       n/a     n/a        top_route
top, trunk tree                 global route  -0.44            -0.44            0.01    84,117    n/a     n/a        top_route
top, selects regrouped          global route  -0.09            -0.10            -0.04   89,298    n/a     n/a        top_route
top, 40 congestion iterations   global route  -4.28            -84.01           -0.72   105,935   n/a     n/a        top_route
top, rows one strip a tile      global route  -0.28            -0.66            -0.17   86,661    n/a     n/a        top_route
top, rows by select side        global route  -0.01            -0.01            0.00    111,349   n/a     n/a        top_route
top, 120 um strips              global route  -0.38            -1.95            -0.04   89,216    n/a     n/a        top_route
top, gaps free of cells         global route  -0.12            -0.12            -0.14   78,993    n/a     n/a        top_route
top, one strip a tile           global route  -0.25            -0.54            -0.07   27,279    n/a     n/a        top_route
top, all tiles west             global route  +0.06            0                -0.20   21,351    n/a     n/a        top_route
top, west strip 200 um          global route  -0.64            -0.64            -0.05   2,556     n/a     n/a        top_route
top, west strip 200 um          detail route  n/a              n/a              n/a     2,556     21,855  n/a        top_route
                                (stopped)
partition 33%, route and ant.   final         -0.65 (signoff)  n/a              -0.42   67        0       239,300    partition_route
partition, rank and reset stage global route  -0.37            -5.32            +0.05   31        n/a     n/a        partition_route
partition, rank and reset stage detail route  n/a              n/a              n/a     31        0       n/a        partition_route
partition ECO                   final         -1.03 (signoff)  n/a              -0.12   31        0       246,461    partition_route
partition second ECO            detail route  n/a              n/a              n/a     n/a       n/a     n/a        partition_route
                                (DRT-1231)
top, pin bands, band adjust.    global route  n/a              n/a              n/a     10,593    n/a     n/a        top_route
top, pin bands                  global route  -0.39            -0.52            +0.05   1,405     n/a     n/a        top_route
top, met5 over macros           global route  -0.23            -0.30            +0.04   445       n/a     n/a        top_route
top, met1 0.5, met3 0.1, 30 it. global route  +0.10            0                +0.05   0         n/a     n/a        top_route
top, same (CTS views)           detail route  n/a              n/a              n/a     0         15      n/a        top_route
top, soft bands, ECO views      global route  -0.12            -0.12            -0.02   9         n/a     n/a        top_route
top, soft bands, ECO views      detail route  n/a              n/a              n/a     9         6       n/a        top_route
partition tiled 50%             global route  -0.12 (tree)     -0.24            +0.09   68,883    n/a     n/a        partition_route
partition tiled 42%             global route  +0.05 (tree)     0                +0.07   57,120    n/a     n/a        partition_route
partition tiled 39%             global route  +0.05 (tree)     0                +0.09   48,557    n/a     n/a        partition_route
partition tiled 36%             global route  -0.13 (tree)     -0.13            +0.07   42,677    n/a     n/a        partition_route
top, first sign-off run         final         -4.00 (signoff)  n/a              -1.04   n/a       2,315   n/a        top_signoff
partition, no regions, 36%      global route  +0.05 (tree)     0                +0.04   9,863     n/a     n/a        partition_route
partition, no regions, 31%      global route  +0.05 (tree)     0                +0.03   611       n/a     n/a        partition_route
partition, no regions, 29%      global route  0.00 (tree)      0                +0.07   61        n/a     n/a        partition_route
partition, no regions, 29%      global route  -0.21            -2.52            +0.10   0         n/a     n/a        partition_route
                                (repaired)
partition, no regions, 29%      detail route  n/a              n/a              n/a     0         0       n/a        partition_route
partition, output split         global route  -1.97            -28.20           +0.10   176       n/a     n/a        partition_route
                                (no repair)
partition, output split         detail route  n/a              n/a              n/a     176       0       n/a        partition_route
partition, output split, ECO    detail route  -0.59 (flow)     -2.1             n/a     n/a       0       n/a        partition_route
top, tiled, placed views        global route  -2.66            -32.94           -1.65   313       n/a     n/a        top_route
top, read buffers off the edge  global route  -2.54            n/a              -0.15   443       n/a     n/a        top_route
top, partition tree views       global route  -2.71            n/a              -0.09   286       n/a     n/a        top_route
top, partition tree views       detail route  n/a              n/a              n/a     286       1,332   n/a        top_route
                                (17 passes)
partition, split out, scan buf  global route  -0.58            -12.24           +0.08   113       n/a     n/a        partition_route
                                (no repair)
partition, split out, scan buf  detail route  n/a              n/a              n/a     113       0       n/a        partition_route
partition, clean, one ECO       final         -0.57 (signoff)  -1.69 (outputs)  +0.041  n/a       0       259,040    partition_route
partition, two ECO rounds       final         -0.21 (signoff)  -1.62 (outputs)  +0.042  n/a       0       259,511    partition_route
top, straps off track grid      detail route  n/a              n/a              n/a     34        196     n/a        top_route
                                (12 passes)
top, straps on track grid       detail route  n/a              n/a              n/a     26        7       n/a        top_route
                                (12 passes)
top, two-ECO partition          global route  -1.05            -2.83            +0.05   38        n/a     n/a        top_route
top, two-ECO partition          detail route  n/a              n/a              n/a     38        3       n/a        top_route
top, 40 um SRAM band            global route  -1.25            -5.85            +0.01   n/a       n/a     n/a        top_route
top, two-ECO partition          final         -3.09 (signoff)  -352.1           -0.036  38        1       208,215    top_signoff
top, gap read selects           global route  -2.72            -5.27            n/a     20        n/a     n/a        top_route
top, gap wires own routes       global route  -0.85            -2.74            +0.04   1,550     n/a     n/a        top_route
top, reset and I/O trees        global route  -0.66            -1.75            +0.06   39        n/a     n/a        top_route
top, reset and I/O trees        detail route  n/a              n/a              n/a     39        0       n/a        top_route
top, reset and I/O trees        final         -1.43 (signoff)  -20.57 (user)    -0.015  39        0       209,015    top_signoff
top, reset spine, SRAM clocks   global route  n/a              n/a              n/a     17        n/a     n/a        top_route
top, reset spine, SRAM clocks   detail route  n/a              n/a              n/a     17        0       n/a        top_route
top, reset spine, SRAM clocks   final         -2.17 (signoff)  -20.92 (user)    +0.006  17        0       209,182    top_signoff
top, leaf repair, chain ends    final         -3.73 (signoff)  -19.58 (user)    +0.078  29        0       208,947    top_signoff
=============================== ============= ================ ================ ======= ========= ======= ========== ===============
