Run r21: the whole run of release 1.1's flow, second time
=========================================================

Run r21 is ``make signoff`` in a clean clone with an empty ``build/``
folder, started at 19:41 UTC on 9dcc3d9, under ``/usr/bin/time -v`` with
the committed thread counts (eight for placement, four for the tree stage
and global route on cores 8 to 11, twelve for detailed route and the ECO
on cores 0 to 11). It answers the two items that run r20 left in
``signoff/pending``:

- **Port buffer** (ab60275). Placement puts a BUFx4 of its own between
  each ready input (``s_axil_bready``, ``s_axil_rready``,
  ``m_axi_arready``, ``m_axis_tready``) and its logic, beside the pin and
  ahead of the first gates. Setup repair at placement, at the tree stage
  and at global route runs with the first buffer of every input held
  do-not-touch (``keeping_input_buffers``), since the resizer may remove a
  buffer between an input and its loads; the mark comes off at once,
  because ``global_connect`` skips a do-not-touch cell and hold repair
  cannot connect a buffer to its input. The ECO then gives a port buffer to
  any input that still meets a cell other than a buffer, as it did for the
  two reset inputs alone before.
- **Port skew** (ab60275, af50972, d54edc6). The project's list of port
  registers read each output's worst path from its first pin, which is the
  clock port once clocks are propagated, so it held no output register:
  275 clk registers on r20's final database where sign-off counts 560. It
  now traces structurally, forward from the inputs and back from the
  outputs along enabled arcs, with the scan enable left out (every
  sign-off mode holds it by case analysis, while the ECO's session leaves
  it free, and there it reached all 9,213 flops). On r20's final database
  it counts 562 clk and 93 cfg_clk registers (sign-off: 560 and 91), and the
  late ones were the 96 ``u_outbuf.m_axis_tdata[96]`` to ``[191]``
  registers under three output gate copies, 47 to 50 ps after the clk mean
  at SS in the project's view. The ECO's port register moves and the clock
  report use the same list; a clock buffer that a move leaves without loads
  goes.

The two later commits (af50972, d54edc6) were pulled into the run's clone
at the start of placement, before the scan and tree stages took their
input stamps. They change only ``flow/clock_sinks.tcl``, ``flow/cts.tcl``
and ``flow/eco.tcl``, none of which is an input of the stages before, so
every stage up to the first try of the second ECO round ran the files of
d54edc6.

A trial of the ECO's first steps on r20's routed database with the new
list moved the three ``u_outbuf.u_output_gate`` copies off the trim
buffers that the tree stage had given them, and left every clk port
register within 36.4 ps of the mean (cfg_clk 3.7 ps) in the ECO's view.

The second ECO round missed hold, and the run was stopped during the own
checks and started again in the same folder at 23:22 UTC on c577937, with
the round's threshold voltage order corrected (below); the content stamps
kept every stage before the round.

Stage times
-----------

============== ========= ==============================================
stage          time      note
============== ========= ==============================================
1_synth        131 s     99,039 cells
2_floorplan    16 s
3_pdn          111 s
4_scan_replace 4 s
5_place        1,413 s   326 port buffers (four on the ready inputs);
                         setup +11.8 ps after repair (r20: +23.0)
6_scan         8 s
7_cts          1,847 s   984 hold cells; setup +19.0, hold -3.6 ps
8_grt          776 s     overflow 0; setup -6.8 ps after repair, hold
                         +0.8 ps
9_route        3,513 s   twelve threads, 0 markers, peak 35.2 GB
9_eco          3,416 s   the block routed again in full, 0 markers,
                         peak 40.0 GB
9_eco2, try 1  315 s     hold at FF -4.95 ps left (d54edc6)
9_eco2, try 2  230 s     three flavour swaps (c577937)
9_eco2, try 3  234 s     four flavour swaps (e62049f)
10_final       252 s
============== ========= ==============================================

The stages that ran to the end add up to 11,721 s (3 h 15 min) from
synthesis to the final database, before the GDS, the own checks and
sign-off.

Placement and the tree
----------------------

The floorplan check on ``5_place.odb`` passed (port cells: the ready
inputs' first gates 1.5 to 19.1 um from their pins; 2.0% SLVT), and
``signoff run --early`` on it passed its four checks.

``scripts/clock_report.tcl`` on ``7_cts.odb`` at SS (estimates): clk mean
291.8 ps, skew 42.6 ps, worst clock pin slew 45.1 ps; 560 clk port
registers 20.4 ps off the mean, 93 cfg_clk port registers 2.6 ps off;
cfg_clk less clk at the crossings +4.7 ps.

At global route, setup repair stopped at -4.3 ps on
``g_lane[13].u_interp.low_partial[17]_reg`` and hold repair left -6.8 ps;
r20 had +3.1 ps there.

The routed wires and the ECO
----------------------------

The ECO read the routed wires at -87.6 ps setup (TNS -565.7 ps) and
-2.9 ps hold. It buffered the two reset inputs (the ready inputs kept
their placement buffers), gave the clock pin of
``g_lane[13].u_interp.high_partial[8]_reg`` (102.3 ps of slew) a buffer of
its own, moved two of the three ``u_outbuf`` output gate copies one stage
earlier (47.4 and 47.6 ps late; the third was within the bound), buffered
87 nets with far loads, and repaired in its own view to +9.10 ps setup
and +4.07 ps hold. 248 nets changed, and the block was routed again in
full. Two log lines of the group moves print the old net's name after the
net was removed, so they show stray bytes in place of the name; the
moves themselves are as logged. 2000014 prints the line before the
removal; it came after the run and has not been run.

The second ECO round
--------------------

The round read the routed result at -0.42 ps setup at SS and -8.16 ps
hold at FF. Its first try stepped two buffers for setup and then found no
step for the one hold endpoint left, the scan link from
``u_banks.bank_data[71]_reg`` through one HB3xp67 into
``g_lane[13].u_interp.high_partial[8]_reg/SI``, whose clock came 89 ps
after the launch register's on the ECO's new clock buffer. It ended at
+2.34 ps setup and -4.95 ps hold at FF.

A trace of the round's steps showed why: it took the flavours as L, R, SL
from slow to fast, where the kit's order is R, L, SL. Stepping the HB3xp67
"slower" from R to L took the endpoint from -4.95 to -12.93 ps, and the
launch register in L had no "slower" step. Each step is kept only where
its endpoint's slack rises and no corner's worst slack or total negative
slack falls, so no wrong step stood in r20 or before; but steps were
missed. c577937 puts the flavours in the kit's order, and the round then
reads::

    ECO2: u_banks.bank_data\[71\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, g_lane[13].u_interp.high_partial[8]_reg/SI min slack -8.16 to 3.06 ps
    ECO2: swap _093903_ INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
    ECO2: swap place21928 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
    ECO2: swap u_banks.bank_data\[71\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    ECO2: SS setup 3.83 ps, hold 13.17 ps
    ECO2: TT setup 204.36 ps, hold 12.17 ps
    ECO2: FF setup 281.63 ps, hold 1.38 ps

``scripts/hold_buffers.tcl`` on ``9_eco2.odb``: 2,129 hold cells (scan
links 1,027, ports 626, other 476; 2,124 HB3xp67 and 5 BUFx2). The scan
links miss the project's target of 1,000 by 27 (r20: 1,004).

The project's own checks
------------------------

On the databases of the second round's second and third tries every own
check passed, with the same figures:
the scan flush on the stitched and on the final netlist, the four-state
reset check, the final target check (111,285 standard cells, 6,611 or
5.9% of them SLVT, 5,039 M7 shapes off the reserved tracks, the ready
inputs' first gates 1.5 to 19.8 um from their pins) and the clock report.

Clock report of ``10_final`` on the extracted wires:

=================================== ========== ==========
figure                              SS         FF
=================================== ========== ==========
clk mean insertion                  290.7 ps   193.9 ps
clk skew over registers             110.2 ps   82.7 ps
worst clock pin slew                55.8 ps    32.3 ps
clk port registers (560)            31.4 ps    24.7 ps
off the mean
cfg_clk port registers (93)         2.8 ps     2.2 ps
off the mean
cfg_clk less clk at the crossings   +1.5 ps    -4.2 ps
=================================== ========== ==========

The report now counts sign-off's 560 clk port registers. The skew is
worse than r20's 74.9 ps: the latest register,
``g_lane[13].u_interp.high_partial[9]_reg`` at 376.3 ps, hangs from the
buffer that the ECO gave the slow clock pin beside it (above), 85 ps
after the mean. The ECO's clock slew repair gives a group of pins a new
buffer without regard to its arrival; that it should hang such a buffer
from an earlier net, as the tree stage does, is not yet written.

Sign-off, first try
-------------------

The sign-off run on that database (c577937) passed 23 checks in the
first 1,334 s, among them ``slack``, ``clocks`` (port skew at every
corner) and ``power``, and ``electrical`` failed on slew alone::

    FAIL  electrical   11 of 13 items passed, 797 s
            fail slew/func/SS: 2 pins over; worst eco_repeater_8525670/A 0.3403 ns (at most 0.32), hold25240/Y 0.3392 ns (at most 0.32)

``port_buffers`` passed. The two pins are both on ``net25240``: the ECO
put the net's one far load, 29 um from the hold cell ``hold25240``
(HB3xp67 in R), on a repeater at the load, which left the whole wire
before the repeater. The run was stopped before its routing and record
checks, at 00:18 UTC. e62049f lets the second round step a cell with an
edge over 300 ps to a faster flavour; on the ECO database it took
``hold25240`` to L, 340.5 to 276.6 ps, with setup and hold unchanged
(+3.83 ps at SS, +1.38 ps at FF). ``make signoff`` was started again in
the same folder on e62049f, and the content stamps kept every stage
before the second round.

Sign-off
--------

The sign-off run of ``make signoff`` on e62049f, started at 00:51 UTC
with ``signoff/pending`` empty and ``runs/signoff.csv`` holding r20's
figures, ended at 01:25 UTC::

    PASS  electrical   13 of 13 items passed, 860 s
    PASS  slack        42 of 42 items passed, 868 s
    PASS  clocks       16 of 16 items passed, 1394 s
    PASS  routing      6 of 6 items passed, 2122 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=99039 ... cell_area_um2=14408 wire_length_um=6.0061e+05 power_mw=96.483 period_ns=0.943 setup_slack_ns=0.005086 hold_slack_ns=0.00357 timed_endpoints=42670 ...
    SIGNOFF PASS bevp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the run's clone, which has no locked
copy beside it; ``signoff run --only lock,design`` in the project's own
checkout passes the lock. Sign-off's port skew read 30.9 ps at SS
(``u_proj.side_pipe[54]_reg``, 0 of 558 clk port registers over 47.15 ps;
cfg_clk 2.6 ps, 0 of 91), and ``port_buffers`` found no port meeting logic
without a buffer. Sign-off counts 558 clk port registers on this database
and the project's list 560. The record compared every figure with r20's
and found each within 2%; ``runs/signoff.csv`` still holds r20's figures.
The last restart took 1 h 07 min from the second ECO round to the verdict
(``/usr/bin/time``, 13.5 GB peak).

Not run for release 1.1: ``signoff run --release``, ``make views`` and
``make views-check``, ``make netlist-throughput``.
