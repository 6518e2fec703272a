Run r13: scan order from the tree, hold repair with HB3xp67, ECO route
======================================================================

Run r13 takes release 1.0's flow with four changes through placement, the
tree stage, global route, detailed route and the timing ECO, in the folder
``build/n1``. It keeps release 1.0's clock tree; the new tree is run r14.

- Placement fixes the first gates of the four ready inputs beside their
  pins with the port registers (finding 19).
- The tree stage orders each scan chain by clock arrival once the tree is
  built (``flow/scan_order.tcl``, ``doc/scan.rst``) and writes
  ``7_cts.chains``.
- Hold repair at the tree stage and at global route may use the kit's
  delay cell HB3xp67 in RVT, for that repair alone.
- Detailed route and the ECO take twelve threads on cores 0 to 11, and the
  ECO routes only the nets that it changed, with margins of 8 ps (setup) and
  4 ps (hold) in place of 20.

The machine was shared with the other runs of this session, so the stage
times below are not the release flow's. The placement of ``build/n1`` was
written twice by the same script, once by a stray session of an earlier
folder; the tree stage ran on each, and the rows below say which.

Why the hold buffers
--------------------

Release 1.0 placed 12,621 hold buffers, all BUFx2, 8,692 of them on scan
links. The chains were stitched by location before the tree, so neighbours
sat on different leaf nets, and a link whose capturing flop was clocked
later than its launching flop needed delay. The ECO repaired hold to 20 ps
on the routed wires, because routing the whole block again moved slack by
up to 16 ps, and the tree stage and global route used BUFx2 alone, up to
nine in series, since the platform bars every xp cell.

The platform's bar on the xp cells goes back to a pin access concern in its
first ASAP7 port. HB3xp67 has the pin bars of BUFx2 and the same number of
access points (24 against 26 in a test of ``pin_access``), and gives 2.2
times the delay of BUFx2 at FF in 1.2 times its area. ``repair_timing``
takes one cell for the whole pass, the least leaky flavour with the best
delay per area, so HB3xp67_ASAP7_75t_R alone is freed for the pass.

Tree stage
----------

Release 1.0's tree stage and the new one ran on the same scan database,
four threads each:

==================================== ============== ==============
figure                               release 1.0    r13
==================================== ============== ==============
endpoints under 0 before hold repair 1,229          836
hold cells, scan links               808            215
hold cells, input ports              1,276          552
hold cells, other                    382            254
hold cells in all                    2,466 BUFx2    1,021 (1,020 HB3xp67)
setup WNS at SS after repair         -68.2 ps       -63.9 ps
hold WNS at FF after legalization    -1.0 ps        -1.7 ps
==================================== ============== ==============

The chain order lengthened the links from 19,868 to 24,438 um (8 chains),
and the latest capture of any link after its launch fell from up to 45.9
ps to 7.8 ps at FF::

    Scan order: chain6 of 1211 flops, links 3124 um (was 2264), 612 links capture late by up to 7.8 ps at FF (was 603, 37.8)
    Scan order: 24438 um of links in all, was 19868 um

The first link of each chain, from ``scan_in``, comes to the latest flop
and needs the most delay (-81.4 ps before repair, on chain 2).

Global route
------------

On the second placement the tree stage ended at setup -33.8 ps (TNS
-3,717 ps) and hold -6.3 ps, with 1,001 hold cells (scan 238, ports 532,
other 231). Global route then left no overflow (20.01% of the resource) and
repaired with its 22 ps setup and 10 ps hold margins::

    [INFO RSZ-0046] Found 1604 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 739 hold buffers.
    worst slack max 18.01
    worst slack min -5.87

======================== ============ ============
hold cells by class      r10 (= 1.0)  r13
======================== ============ ============
scan links               2,620        1,096
input ports              1,433        629
SRAM inputs              130          0
other                    1,567        828
in all                   5,750        2,553
======================== ============ ============

The database holds 2,553 cells named ``hold``, where the tool reported
1,740 inserted over both stages; release 1.0's ECO showed the same
mismatch.

Hold estimates against extracted wires
--------------------------------------

The hold slack at FF of every endpoint within 60 ps, read on the global
route database with placement estimates and on the routed database with
extracted wires (15,117 endpoints in both), gives the guard band of the
parasitics that hold repair uses:

=============== ====== ====== ====== ======
endpoints       median 90th   95th   99th
=============== ====== ====== ====== ======
all             0.1    2.6    6.3    12.9
scan inputs     0.1    1.1    2.3    7.0
data inputs     0.1    7.6    10.3   16.6
=============== ====== ====== ====== ======

Figures are the estimate less the extracted slack, in ps, so a positive
one means that the estimate was optimistic.

Detailed route
--------------

Twelve threads on cores 0 to 11 routed the block in 3,535 s (release 1.0:
4,767 s with eight), with a peak of 35.0 GB and no marker::

    [INFO DRT-0267] cpu time = 10:18:03, elapsed time = 00:56:09, memory = 31512.71 (MB), peak = 35018.00 (MB)
    Route: 0 DRC markers

ECO
---

On the routed and extracted wires the ECO read, before any change::

    worst slack max -28.82
    tns max -143.12
    worst slack min -0.41

(release 1.0: -39.95, -593.93 and -8.59). It added two clock buffers for
slow clock pins, moved one port register, added 66 repeaters for slow
signal pins, resized cells for setup and added 16 hold buffers for 15
endpoints under its 4 ps margin. 209 nets changed.

The first try routed those nets beside the kept wires as the route stage
had stored them. The router's first pass ended with 2,865 violations, and
the spacing markers on M1 and M2 were as many as in r11::

    Metal Spacing      709   1375      0     31      0      2      0      0      0     12      0
    Short                0     81      6     81      1     26      1     13     14    193      0

The run was stopped in the second pass.

The second try followed a note of the sign-off tool, whose routing check
rewrites every wire before it runs the router's checker, because that
checker "misreads a path that goes on through a via". The ECO wrote the
113,732 kept wires to a DEF file, split every path into one path for each
segment, via and patch, and read them back (all 113,732 came back). The
router's first pass then read the same count at the same point as in the
first try::

    Completing 30% with 1063 violations.

so the stored form of the kept wires is not the cause, and the step was
taken out again. The run was stopped in the first pass.

The third try took off, besides the changed nets, the wires of every net
whose route guide on M1 to M3 came within 1 um of a cell that the ECO had
added or moved (99 cells), so that the router could route those
neighbours again around the new pins::

    ECO: 99 cells added or moved, the wires of 2335 nets near them taken off
    ECO: 2544 nets changed, their wires taken off
    Completing 30% with 2058 violations.

The count rose with the number of nets routed beside kept wires, twice that
of the first try at the same point, and the run was stopped. A whole-block
route would need the ECO's 20 ps margins again, since that route moved hold
slack by up to 25.6 ps in r10: on the r13 routed database 6,187 hold
endpoints lie under 20 ps at FF (5,374 of them scan inputs), 240 under
10 ps and 28 under 4 ps.

Where the markers stand
-----------------------

A fourth run of the first try's setup stopped the router after two passes
and wrote its marker report (2,865 after the first pass, 2,139 after the
second). Sorted by whether a marker touches one of the 209 changed nets:

=================== ====== ============= ===========
rule                layer  changed nets  kept nets
=================== ====== ============= ===========
metal spacing       M2     0             1,363
metal spacing       M1     0             709
cut spacing         V5     44            0
short               M2, M3 9             0
other               M3     11            3
=================== ====== ============= ===========

Every lasting marker is on a kept clock net of a gate copy, against its
own gate's pin on M1 or a supply rail on M2, for example::

    Metal Spacing  srcs: inst:u_front_gate.u_icg_part2 net:front_clock_part2  on Layer M1
    Metal Spacing  srcs: net:front_clock_part2 net:VDD                        on Layer M2

The tree's nets carry the non-default rule of doubled spacing, and their
pin access was routed tapered to the default rule. Read back, the kept
wires are held to the doubled spacing, also where they were tapered, and
the router does not route a kept net again to clear it. The markers on
changed nets fell between the passes, as they should.

Fourth try: without the tree's rule
-----------------------------------

The ECO then took the non-default rule off every net before its route
(834 nets), so that the kept clock wires are held to the default
spacing, which they keep, and routed the 209 changed nets beside the kept
wires again, with margins of 8 ps (setup) and 4 ps (hold)::

    Completing 30% with 209 violations.
    [INFO DRT-0199]   Number of violations = 814.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:10:42, elapsed time = 00:19:47, memory = 37338.44 (MB), peak = 40511.06 (MB)
    ECO: 0 DRC markers
    Stage 9_eco: 1795 s

After the first pass no marker stood on M1 and 12 on M2, and the second
pass cleared the rest. The whole stage took 1,795 s and 40.5 GB at most,
against 7,180 s and about 39 GB in release 1.0. This is the ECO of
``flow/eco.tcl`` from the commit that records it.

The second round (``flow/eco2.tcl``, three threads) then read the routed
and extracted wires of that database::

    ECO2: SS setup -28.28 ps, hold 22.14 ps
    ECO2: TT setup 190.18 ps, hold 12.17 ps
    ECO2: FF setup 265.82 ps, hold 4.52 ps
    ECO2: max round 1, 16 endpoints under 1.0 ps
    ECO2: clkbuf_1_1__f_g_lane\[8\].u_interp.edge_clock_part2 BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_R, g_lane[8].u_interp.cross_step[8]_reg/D max slack -7.40 to 3.46 ps

Hold kept its margin at every corner, since no kept wire moved. Setup at
SS did not: the worst endpoints are those that the ECO read before its
repair (-28.8 ps), and its own view of +8.0 ps after repair, with the new
nets on estimates, did not hold on the routed wires.

The cause lies in the ECO's own view. The second round reads the same
database, ``9_eco.odb``, cell for cell, so the two views differ only in
the parasitics of the nets that the ECO touched: estimated from placement
in the ECO, extracted from the routed wires in the second round. The
resizer re-estimates every net of a cell that it resizes, and the setup
repair resized seven cells (read by comparing the masters of
``9_route.odb`` and ``9_eco.odb``)::

    _096082_   AO21x1_ASAP7_75t_SL -> AO21x2_ASAP7_75t_SL
    _100292_   AND2x2_ASAP7_75t_SL -> AND2x4_ASAP7_75t_SL
    _113533_   NOR2x1_ASAP7_75t_L  -> NOR2x1_ASAP7_75t_SL
    _113675_   AO21x1_ASAP7_75t_L  -> AO21x1_ASAP7_75t_SL
    place20325 BUFx3_ASAP7_75t_SL  -> BUFx4f_ASAP7_75t_SL
    place22204 BUFx6f_ASAP7_75t_L  -> BUFx6f_ASAP7_75t_SL
    place22582 BUFx5_ASAP7_75t_SL  -> BUFx6f_ASAP7_75t_L

On the same cells the routed wires give back -28.3 ps, so the 36.8 ps
that the repair reported came from estimated wires standing in for routed
ones on the nets that it touched, not from the cells. Which of the seven
cells lie on the cross_step paths was not read. The second round does not have
this error, since it changes flavours only and reads the extracted wires
again after each swap.

The second round ran to its end in 952 s. It slowed clock buffers of the
capture branches and changed 11 cells' flavour::

    ECO2: delaybuf_11_clk BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_R, g_lane[8].u_interp.cross_step[8]_reg/D max slack -28.28 to -16.41 ps
    ECO2: max round 2, 0 endpoints under 1.0 ps
    ECO2: 11 cells changed flavour
    ECO2: timing after, routed wires
    ECO2: SS setup 2.53 ps, hold 9.69 ps
    ECO2: TT setup 190.23 ps, hold 9.36 ps
    ECO2: FF setup 265.86 ps, hold 3.90 ps
    ECO2: SS cfg_clk mean less clk mean at the crossing flops -20.5 ps
    ECO2: FF cfg_clk mean less clk mean at the crossing flops -11.9 ps
    Stage 9_eco2: 952 s

An earlier note of this record said that the round was stopped
unfinished; its log shows that it finished at 06:59 UTC.

Not run
-------

The final stage, the project's own checks and sign-off were not run on
r13's files, so its placed cells, area, power and timing
after the ECO are not known.
The chain order and the new tree were not run together (r14 is the new
tree).

The flush of ``scripts/scan_flush.sh`` passed on the second tree stage
database with the chain description that the same stage wrote, with its
1,001 hold cells in the netlist::

    Scan flush: build/n1/7_cts.odb with build/n1/7_cts.chains in build/n1/scan_flush_tree
    Scan flush: PASS, 8 chains
