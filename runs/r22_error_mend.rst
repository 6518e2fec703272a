Run r22: the ERROR mend and the SRAM clock taps laid out
=======================================================

Run r22 is ``make signoff`` in a clean clone with an empty ``build/``
folder, started at 09:51 UTC on 770ff4b, under ``/usr/bin/time -v`` with
the committed thread counts (eight for placement, four for the tree stage
and global route on cores 8 to 11, twelve for detailed route and the ECO
on cores 0 to 11). It lays out two changes against release 1.1 (e62049f):

- **ERROR on every failed burst** (770ff4b). ``bevp_fill`` raised the
  error event for the first failed burst of a job only, so after a W1C of
  ERROR or a ``cfg_rst_n`` alone in mid-job no later failure of that job
  set ERROR or ``cfg_irq`` again. It now toggles the event on every burst
  that ends with an error response. A burst takes 32 beats, so the
  register file, which follows the toggle on every ``cfg_clk`` edge, sees
  each change. The done event fires once at each job's end and has no such
  gate. The bench runs ``misses`` and ``resets_alone`` check both cases
  (6761e24) and failed on the RTL before 770ff4b.
- **SRAM clock taps** (770ff4b). The tree stage builds each SRAM's
  candidate nets from the ungated nets with their arrivals at FF, nearest
  to that SRAM's clock pin first. It had searched the list that the
  late-leaf loop left behind, with SS arrivals and sorted from the last
  late leaf buffer, and stopped with a Tcl error when no leaf was late. The
  clock report now fails on an SRAM clock slew over 60 ps (the plan's
  Clock tree, step 5) and gives each SRAM's tap distance.

The later commits up to 4acd32d change only the testbench, its guide and
documents. They were pulled into the run's clone during the tree stage,
before the own checks and the sign-off run read them; no stage of the
layout has them among its inputs.

Stage times
-----------

============== ========= ==============================================
stage          time      note
============== ========= ==============================================
1_synth        90 s      99,583 cells
2_floorplan    13 s
3_pdn          75 s
4_scan_replace 3 s
5_place        978 s     326 port buffers; setup +23.1 ps after repair
                         (r21: +11.8)
6_scan         7 s
7_cts          2,898 s   17 late leaf buffers hung from earlier nets, 659
                         hold cells; setup +21.4, hold -3.2 ps
8_grt          608 s     overflow 0, 1,130 hold cells; setup +21.5 ps,
                         hold -3.4 ps (r21: -6.8 and +0.8)
9_route        2,888 s   twelve threads, 0 markers, peak 34.7 GB
9_eco          3,236 s   the block routed again in full, 0 markers,
                         peak 40.4 GB
9_eco2         131 s     eight flavour swaps; hold at FF left at
                         -12.40 ps in its three-corner view
10_final       167 s     first try
9_eco3         about     57 delay cells, 114 nets routed beside the kept
               2,050 s   wires; stopped with DRT-1231 (0809f5e)
9_eco3         2,502 s   the same 57 cells, the block routed again in
                         full, 0 markers (e740ba4)
============== ========= ==============================================

The whole first try, from an empty ``build/`` to the sign-off verdict,
took 3 h 46 min 47 s (``/usr/bin/time``), at a peak of 41.3 GB. The run
was started again in the same folder at 13:38 UTC on 0809f5e, and the
content stamps kept every stage before the new hold round. That round
stopped, and a third start at 14:14 UTC on e740ba4, whose hold round
routes the whole block again, finished that round in 2,502 s with 0
router markers (peak 37.5 GB). Its own view, FF alone on the extracted
wires, read hold at +1.46 ps (-6.75 ps before the round) and setup at FF
at +272.7 ps; SS was not read there. On its final database, ``signoff
run --only slack`` (its own ``--out``) read setup +7.4 ps at SS and hold
+21.0 ps at SS, +12.6 ps at TT and -1.7 ps at FF in both modes, on 3 of
20,993 endpoints, the worst from ``m_axi_rdata[133]`` to
``u_fill.beat_data[133]_reg/D``, which the round had not chosen. The own
checks and the whole sign-off run of that start had not ended when this
record was written.

The tree and the SRAM taps
--------------------------

The tree stage hung 17 late leaf buffers from earlier nets and then each
SRAM from the nearest ungated net whose arrival at FF falls in its window.
The clock report on ``7_cts.odb`` at SS (estimates) read a clk mean of
291.4 ps, a skew of 64.8 ps, 562 clk port registers 34.0 ps off the mean
and ``cfg_clk`` 6.4 ps after ``clk`` at the crossings. The SRAM rows of
the final database (first try, extracted wires):

=========================== ========= ========= ========= =========
SRAM                        tap (um)  slew SS   slew FF   arrival FF
=========================== ========= ========= ========= =========
``u_banks.u_bank0``         100.0     25.7 ps   16.1 ps   129.2 ps
``u_banks.u_bank1``         93.3      26.1 ps   16.3 ps   113.6 ps
``u_banks.u_bank2``         85.6      34.2 ps   25.4 ps   135.1 ps
``u_banks.u_bank3``         98.2      31.7 ps   22.6 ps   131.8 ps
``u_hom_table.u_hom``       130.9     27.7 ps   17.7 ps   94.4 ps
``u_outbuf.u_out0``         61.2      25.6 ps   15.9 ps   124.3 ps
``u_outbuf.u_out1``         77.7      25.2 ps   15.6 ps   127.3 ps
=========================== ========= ========= ========= =========

The tap distance is from the tap buffer to the SRAM's clock pin. The
nearest nets whose arrival falls in the window are upper levels of the
tree, 61 to 131 um away; the tap buffer drives that wire and a buffer
beside the pin drives the pin, so every slew stays under half the bound
of 60 ps. These figures rest on the SRAMs' typical views and are
estimates. To see the bound fail, ``tests/cases/sram_clock_slew.tcl`` made
the buffer at ``u_banks.u_bank0``'s pin a BUFx2 in R and moved it to the
far corner of a copy of ``7_cts.odb``; the report read 1,292.9 ps against
the bound and failed.

The routed wires and the ECOs
-----------------------------

The ECO read the routed wires at -26.6 ps setup (TNS -113.7 ps) and
-7.7 ps hold (r21: -87.6 and -2.9). It buffered the two reset inputs, gave
one slow clock pin a buffer, moved the clock gates of six late port
register groups one stage up, gave 52 ``u_fill.beat_data`` registers that
the moves left early a clock buffer each, buffered 64 nets with far loads,
and repaired to +8.0 ps setup and +4.2 ps hold in its own view. 264 nets
changed, and the block was routed again in full.

The second round read -13.59 ps setup at SS and -17.85 ps hold at FF, and
stepped eight flavours, after which setup read +3.74 ps and hold at FF
-12.40 ps, with no further step. A session with FF alone read hold at FF
at -6.75 ps on the same wires.

The first sign-off try ended ``SIGNOFF FAIL bevp: 27 passed; failed:
slack``: hold at FF in both modes was -8.4 ps, on 43 of 20,993 endpoints,
the worst from ``m_axi_rdata[163]`` to ``u_fill.beat_data[163]_reg/D``.
Those registers hang behind ``clkbuf_leaf_17``, a leaf that the tree stage
had hung from a net 110 um away, and sign-off's input budget counts from a
clock mean 10.7 ps below the flow's own view of that path (+2.3 ps). The
new hold round ``9_eco3`` (0809f5e) puts an HB3xp67 before each scan input
under 5 ps and each input-port data input under 15 ps whose setup slack
at SS is at least 100 ps (the ``u_fill.beat_data`` inputs had 248 ps and
more, and none was left for want of setup), and routed only the nets that
it changed. It gave 57 endpoints a delay cell: ten scan inputs, two
``u_cfg`` valid registers behind AXI4-Lite inputs and 45
``u_fill.beat_data`` data inputs, and 114 nets changed. Routed beside the
kept wires, those nets left 1,864 markers after the router's first pass
and 1,728 after its second, and its third stopped with DRT-1231 ("pin does
not have access point") on pins of kept flops (``band_side[2][0]_reg/D``,
``g_lane[5].u_interp.top_step[7]_reg/SI`` and the SE pins of two more),
as the first round's route did in r20. e740ba4 makes the round take the
wires off every net and route the block again, as the first round does.

Sign-off's figures
------------------

The first try's sign-off run, on the 10_final database without the hold
round:

============================== ==================== ====================
figure                         r21 (release 1.1)    r22, first try
============================== ==================== ====================
setup at SS                    +5.1 ps              +5.5 ps
hold at FF                     +3.6 ps              -8.4 ps, 43 endpoints
hold at TT and SS                                   +3.5 and +14.8 ps
port skew, clk, SS             30.9 ps              42.0 ps
clock pin slew at TT                                40.8 ps
power at TT (estimate)         96.48 mW             95.94 mW
standard-cell area             14,408 um2           14,391.7 um2
placed cells                   111,285              111,068
hold cells (scan links)        2,129 (1,027)        2,210 (937)
wire length                    600,610 um           598,863 um
IR drop, VDD and VSS                                1.60% and 1.57%
clk mean and skew, routed, SS  290.7 and 110.2 ps   277.3 and 90.2 ps
============================== ==================== ====================

Gate-level simulation passed 22 of 22 runs on the synthesized and the
final netlist, with the new ``misses`` and ``resets_alone`` checks, and
the equivalence check proved 9,725 registers, 348 outputs and 1,099 macro
inputs. The record check passed against ``runs/signoff.csv``, which still
holds r20's figures. Every own check passed: both scan flushes, the
four-state reset check, the final target check (6.9% SLVT, the farthest
port cell 34.6 um from its pin) and the clock report at SS and FF.

Not run or still open
---------------------

- After the hold round as of e740ba4, sign-off's slack check still
  reads hold at FF -1.7 ps on 3 endpoints (``u_fill.beat_data`` data
  inputs behind ``m_axi_rdata``), so no layout of the mended RTL has
  passed sign-off. The round's 15 ps margin for port paths left out
  ``u_fill.beat_data[133]_reg/D``, whose slack moved when the block was
  routed again.
- Skew over the clk registers is 90.2 ps at SS against the aim of 65 ps.
- The release bars, the hand-off views and the netlist throughput were
  not run on r22.
- The hold round's margin for input-port paths (15 ps) rests on one
  comparison with sign-off's port budgets, on one path of r22.
- Run r23 (``runs/r23_hold_round.rst``) continues this clone from the
  hold round.
