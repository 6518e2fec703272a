Run r16: the back end of 4190c9d, through the ECO
==================================================

Run r16 is ``make signoff`` of commit 4190c9d in a clean clone with its own
``build/`` folder, started at 08:33 UTC. The stamps of synthesis, floorplan,
power grid and scan replacement equalled those of an earlier build of the
same files (``build/n1`` of r13), so those four stages were copied from it
and not run again; placement ran again because its script differs from the
one that ``build/n1`` ran. Every later stage ran under ``make`` with the
committed thread counts: four threads for the tree stage and global route
(``taskset -c 8-11``), twelve for detailed route and the ECO
(``taskset -c 0-11``).

The run was not taken to sign-off. The routed wires put 80 port registers
of ``u_fill`` 61 to 66 ps after the clk mean, where sign-off allows 47 ps,
and the second round (``9_eco2``) had 151 setup endpoints under its margin
and still 115 after 2 h 18 min and 30 flavour swaps, when it was stopped. The figures below come from the stage logs,
the project's scripts on the stage databases, and one ``signoff run --only
placement,power,goals`` on ``9_eco.odb`` with its own ``--out``.

Stage times
-----------

============ ========= =================================================
stage        time      note
============ ========= =================================================
5_place      1,100 s   log equal to r13's line for line, times aside
6_scan       9 s
7_cts        1,885 s   four threads, beside a tree stage trial on three
                       other cores
8_grt        670 s     (r12: 830 s)
9_route      2,834 s   twelve threads, 0 markers, peak 34.2 GB
                       (r12: 4,767 s with eight threads)
9_eco        1,260 s   twelve threads, 202 nets routed again, 0 markers,
                       peak 39.3 GB (r12: 7,180 s, whole block)
9_eco2       stopped   151 endpoints under 1 ps at SS; 30 swaps and 115
                       endpoints left after 2 h 18 min
============ ========= =================================================

Tree stage
----------

The tree stage hung eight late leaf buffers from earlier tree nets; two
stayed, among them the leaf of the ``u_fill`` gate copies::

    Clock tree: registers 221.9 to 356.3 ps at SS, median 284.0, groups 222.1 to 356.3 ps
    Clock tree: clkbuf_leaf_19_clk_port22709 stays, 47.1 ps late, no earlier net found
    Clock tree: 8 late buffers hung from earlier nets
    Clock tree: registers 273.8 to 333.6 ps at SS, median 288.2, groups 274.5 to 333.6 ps
    Clock tree: late group u_fill.u_beat_gate.u_icg_part2 at 333.6 ps

No net lay in the leaf's window with the assumed tap delay, and the stage
then kept the old net. b2396c5 tries the early nets in that case; run r17
below measures it on this placement.

``scripts/clock_report.tcl`` on ``7_cts.odb`` at SS (estimates): clk mean
289.1 ps, skew 60.1 ps, worst clock pin slew 33.3 ps, clk port registers
43.9 ps off the mean, one cfg_clk port register 65.2 ps off, cfg_clk less
clk at the crossings -0.3 ps.

Timing by stage
---------------

=============================== ========== ========== ===================
view                            setup SS   hold       source
=============================== ========== ========== ===================
7_cts, estimates                +5.75 ps   -1.37 ps   stage log
8_grt, estimates                +21.18 ps  +9.99 ps   stage log
9_route, extracted              -25.66 ps  -8.22 ps   the ECO's first view
9_eco, its own view             +8.85 ps   +4.01 ps   new nets estimated
9_eco, extracted                -41.38 ps  +1.70 ps   the second round's
                                                      first view (FF)
=============================== ========== ========== ===================

The second round's first view of ``9_eco.odb`` (routed, extracted, three
corners)::

    ECO2: SS setup -41.38 ps, hold 14.48 ps
    ECO2: TT setup 181.89 ps, hold 11.34 ps
    ECO2: FF setup 285.81 ps, hold 1.70 ps

Why setup got worse in the ECO
------------------------------

``9_route.odb`` and ``9_eco.odb`` were each extracted in a session of
their own and timed at SS (``/var/cache`` scratch, not committed). The
worst path after the ECO runs from ``g_lane[7].u_pool.cell_done_reg``
across the die into the product registers of ``g_lane[0].u_pool``, and
passes a repeater that the ECO's slew step put in::

    place21370/Y (BUFx12f)             fanout 6    12.3 fF   483.2 ps
    eco_repeater_325856/Y (BUFx5)      fanout 36   52.9 fF   slew 87.6 ps, +40.7 ps
    clone22657/Y (BUFx12f)             +146.4 ps (the long wire and the cell)

The step gives every net with a far input pin above 280 ps of slew one
BUFx4f for all its loads beyond 15 um. In r16 it did so on 56 nets; five
had 8 to 36 far loads. On these high-fanout nets of the lanes' control the
weak buffer cost more delay than the slow edge it mended, and the ECO's own
view timed the new nets on estimates. The ECO now gives a net with more
than four far loads a BUFx12f (flow/eco.tcl). Run again on ``9_route.odb``
in ``build/n7`` with eight threads (1,711 s, 0 markers), setup at SS after
the ECO on extracted wires was -31.70 ps instead of -41.38 ps, still under
the -25.66 ps that the routed database had before the ECO. The repeater on
that path then drove its 36 loads with 15.3 ps of slew and 29.1 ps of
delay. This is part one of run r18 below.

Port registers
--------------

On the routed wires the ECO read::

    ECO: port register u_fill.beat_data[87]_reg/CLK 65.2 ps late, moved from clknet_2_3__leaf_u_fill.beat_clock_part2 to u_fill.beat_clock_part2
    ECO: port register u_fill.beat_data[79]_reg/CLK is 65.7 ps late, and u_fill.beat_clock_part2 has taken two already
    ECO: port register u_cfg.error_copy_reg/CLK 76.8 ps late, moved from net22740 to net22741

81 port registers were more than 44 ps late, 80 of them ``u_fill`` read
data registers under the gate copies ``u_icg_part2``, ``part3`` and
``part6`` (60.9 to 65.7 ps). The ECO moves two registers onto any net, so
it moved seven and left 74. The estimates had put the worst port register
43.9 ps off the mean after the tree stage, so routing added about 20 ps on
this branch. The ECO now moves the clock gate or leaf buffer of a late
register's group one stage up before it moves single registers
(flow/eco.tcl); run r18 below tries it on ``9_route.odb``.

Cells, area and power
---------------------

``scripts/hold_buffers.tcl`` on each database:

============ ======= ======= ====== ====== ========================
database     all     scan    ports  other  cells
============ ======= ======= ====== ====== ========================
7_cts        1,066   173     669    224    1,066 HB3xp67
8_grt        1,852   757     711    384    1,851 HB3xp67, 1 BUFx2
9_eco        1,884   759     728    397    1,851 HB3xp67, 33 BUFx2
r12 final    12,621  8,692   1,741  2,058  BUFx2 only
============ ======= ======= ====== ====== ========================

Standard cells as the final target check counts them (macros, taps and
fill left out): 110,650 after the tree stage, 111,654 after global route
and 111,749 after the ECO, 9.7% of them SLVT (r12: 122,146, 10.1%).

``signoff run signoff/bevp.toml --only placement,power,goals -D
database=build/flow/9_eco.odb`` (the database before the second round,
which changes flavours only)::

    PASS  placement    4 of 4 items passed, 16 s
          fail power_mw: 100.64 (at most 100)
    figures: die_area_um2=45360 core_area_um2=44427 cell_area_um2=14583 power_mw=100.64

Its power figures at TT on the workload, estimates since the SRAMs have
typical views only: SRAMs 48.64 mW, clock network 15.02 mW, sequential
14.14 mW, combinational 22.84 mW; internal 53.04, switching 19.38, leakage
1.21 mW. The goal ``cell_area_um2`` is met (14,583 against 14,800) and
``power_mw`` is missed by 0.64 mW (r12: 102.38 mW).

Sign-off's instance table (``power/instances.tsv``) split by
``scripts/hold_buffers.tcl`` (``POWER_TABLE``); the table gives each SRAM
only part of the macro power that the run's total counts:

=========================== ======= ========
group                       cells   mW
=========================== ======= ========
SRAMs (table's share)       7       21.64
clock network               2,318   15.02
registers                   9,697   14.14
other logic                 104,318 22.77
hold buffers, scan links    759     0.06
hold buffers, ports         728     0.00
hold buffers, other         397     0.01
=========================== ======= ========

Within the clock network, read from the same table by cell name:

=================================== ======= ======== ==========
cells                               count   mW       uW a cell
=================================== ======= ======== ==========
gate leaf buffers, BUFx12 SLVT      1,144   8.50     7.43
ungated leaf buffers, BUFx8 SLVT    223     2.23     9.98
clock gates, ICGx4 SLVT             500     1.55     3.09
trim buffers, BUFx4 SLVT            358     1.39     3.89
upper tree, BUFx12 and BUFx16f      62      0.91     14.7
clock wire repeaters, BUFx16f       124     0.45     3.59
tap buffers                         8       0.13     16.0
=================================== ======= ======== ==========

The hold buffers draw almost nothing, since their data rarely switches in
the workload. The clock network is where power can still go: every gate
copy drives two to four BUFx12 leaf buffers, even for a few registers
within 30 um. Smaller leaf buffers where the load allows, and fewer trim
buffers, were not tried.

Run r17: the tree stage's fallback on this placement
----------------------------------------------------

``flow/cts.tcl`` of b2396c5 on r16's ``6_scan.odb`` in ``build/n6``
(three threads on ``taskset -c 12-14``), through global route::

    Clock tree: clkbuf_leaf_19_clk_port22709 hung from clknet_2_3_0_clk_port22709 with 1 trim buffers, 107.9 um away, input 260.5 to 215.6 ps at SS for 213.4
    Clock tree: 10 late buffers hung from earlier nets
    Clock tree: registers 273.8 to 315.5 ps at SS, median 288.1, groups 274.9 to 312.8 ps
    Stage 7_cts: 2250 s
    Stage 8_grt: 880 s

================================ ============ ============
figure (estimates, 8_grt)        r16 (7_cts)  r17 (8_grt)
================================ ============ ============
clk mean at SS                   289.1 ps     289.8 ps
clk skew over registers at SS    60.1 ps      41.7 ps
clk port registers off, SS       43.9 ps      22.4 ps
clk port registers off, FF       not read     20.5 ps
setup WNS after global route     +21.18 ps    +19.98 ps
hold WNS after global route      +9.99 ps     +4.94 ps
================================ ============ ============

With the 20 ps that routing added on r16's late branch, the port registers
would sit near 42 ps; whether they do was not measured, since r17 was not
routed.

Run r18: the ECO of 4b57b49 on r16's routed database
----------------------------------------------------

Both ECO changes, run on r16's ``9_route.odb`` in scratch folders with
eight threads (``taskset -c 4-11``), the database then extracted in a
session of its own and timed at SS, and ``scripts/clock_report.tcl`` read
on the routed and extracted result. Part one (``build/n7``) has only the
strong repeaters, part two (``build/n8``) the group moves as well. The
single-register bound of 40 ps came after part two and was not run.

Part two moved three gate copies and one cfg_clk repeater::

    ECO: group of port register u_fill.beat_data[87]_reg/CLK (65.2 ps late) moved, u_fill.u_beat_gate.u_icg_part2/CLK from clknet_leaf_19_clk_port22709 to net22737
    ECO: group of port register u_cfg.error_copy_reg/CLK (76.8 ps late) moved, wire22740/A from net22741 to clknet_leaf_42_cfg_clk_port22710
    ECO: 0 DRC markers
    Stage 9_eco: 1772 s

and no port register was left over 44 ps in its own view. The second
round's first reading of part two's database (three threads)::

    ECO2: SS setup -24.10 ps, hold 15.46 ps
    ECO2: TT setup 199.34 ps, hold 11.35 ps
    ECO2: FF setup 278.89 ps, hold 2.04 ps
    ECO2: max round 1, 51 endpoints under 1.0 ps

against 151 endpoints on r16's own ECO database. The round then ran to
its end in 1,917 s, with nine flavour swaps::

    ECO2: max round 2, 11 endpoints under 1.0 ps
    ECO2: max round 2 made no step
    ECO2: timing after, routed wires
    ECO2: SS setup -19.15 ps, hold 13.67 ps
    ECO2: TT setup 200.66 ps, hold 8.50 ps
    ECO2: FF setup 278.89 ps, hold 2.04 ps
    ECO2: endpoints remain under the margins, see the rounds above
    Stage 9_eco2: 1917 s

Setup at SS stays 19.15 ps short on eleven endpoints, the product
registers of ``g_lane[0].u_pool``. Their paths start at
``g_lane[7].u_pool.cell_done_reg`` and cross the die: after the ECO the
repeater ``eco_repeater_325856`` (BUFx12f, 36 loads, 52.6 fF) feeds
``clone22661``, whose input wire and cell take 129.4 ps. The same paths
read at least +21 ps after global route on estimates (every path did) and
-25.7 ps on the routed wires before the ECO, so the estimates miss this
long broadcast by at least 46 ps, and neither the ECO's sizing on estimated new nets nor the second
round's swaps close it.

=================================== ========== ========== ==========
figure, routed and extracted        r16        r18 part 1 r18 part 2
=================================== ========== ========== ==========
setup WNS at SS after the ECO       -41.38 ps  -31.70 ps  -24.10 ps
ECO stage                           1,260 s    1,711 s    1,772 s
threads                             12         8          8
clk mean at SS                      not read   not read   278.2 ps
clk skew over registers at SS       not read   not read   65.5 ps
clk port registers off, SS / FF     61-66 ps   not read   41.0 / 27.2 ps
cfg_clk port registers off, SS / FF not read   not read   47.5 / 32.8 ps
clock pin slew at SS, worst         not read   not read   28.4 ps
cfg_clk less clk at the crossings   1.1 ps     not read   1.1 / -3.6 ps
=================================== ========== ========== ==========

The r16 column's port figure is the ECO's reading before its moves, and
its crossing figure the second round's. Setup after part two is better
than the routed database before the ECO (-25.66 ps). The routed clk mean
of 278.2 ps meets the aim (under 350 ps) and the skew of 65.5 ps lies
0.5 ps over the target of 65 ps. The cfg_clk port registers at 47.5 ps
exceed sign-off's 47.15 ps: the group move brought the latest one from
76.8 ps only to there, hence the single-register bound of 40 ps.

Hold without the buffers
------------------------

``scripts/hold_buffers.tcl`` with ``HOLD_CORNER=FF`` on r16's
``9_eco.odb``, with the routed wires extracted in its session: the count
of buffers by the worst hold slack that their chain's loads would have
without them, against sign-off's own uncertainty::

    hold buffers: scan_in         610       71       30       21       11        3 untimed 0
    hold buffers: port_input        7        0        0        8      298      415 untimed 0
    hold buffers: sram_input        0        0        0        0        0        0 untimed 0
    hold buffers: other           192       90       63       63        2        0 untimed 0
    hold buffers: columns at least 0, -5, -10, -20, -40 ps, then below -40 ps

The port inputs need their buffers (713 of 728 stand on chains that would
miss by more than 20 ps). 610 of the 746 buffers on scan links, and 192 of
410 others, stand on chains that would meet hold at FF without them: the
repair at global route added them on estimates with its 10 ps margin.
Whether they could go without a miss at TT or SS, where the slacks differ,
was not read. The table counts each chain under one class, so its sums
(746 on scan links, 728 on ports, 410 other) differ from the counts by
buffer above (759, 728, 397).

Layout
------

``runs/r16_layout.png`` is ``9_eco.odb`` drawn by
``scripts/layout_picture.tcl``: macros dark grey, registers by unit
(projection red, interpolation blue, pooling green, tags orange, fill
purple, banks brown, output buffer teal, configuration magenta, sequencer
yellow), other logic light grey.

Not run
-------

The second round to its end, the final stage, the GDS, the project's own
checks and the full sign-off run on r16's files.
