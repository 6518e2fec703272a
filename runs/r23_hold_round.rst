Run r23: the hold round against sign-off's port budgets, and the flavour round after it
========================================================================================

Run r23 continues run r22 in r22's clone (``runs/r22_error_mend.rst``),
whose ``build/`` folder holds the databases of r22's ``make signoff`` from
an empty ``build/``. It ran ``make signoff`` there twice, with the
committed thread counts (twelve threads on cores 0 to 11 for the hold
round and the flavour rounds, four on cores 8 to 11 for the final stage).
The content stamps kept every stage up to ``9_eco2``: their inputs are the
same files as in r22, and the second start ran ``9_eco2`` again on its
changed script and wrote a database with the same SHA-256 as before
(``6795f612...``), so the hold round's input did not change.

A clean clone of 41b0c50 with an empty ``build/``, run to global route
(``make groute``, 1 h 23 min, pinned to three cores beside the first start),
gave ``1_synth.v`` and ``8_grt.odb`` byte for byte equal to r22's; its
``7_cts.odb`` differs from r22's in its bytes, which were not examined.
That clone was not taken further: its route, ECO and hold round need
about 3 h 20 min more, at up to 40 GB, and could not run beside r23's
sign-off runs.

The cause of r22's last hold misses
-----------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of sign-off's SDC helper), and that register is chosen
while the constraints are read. Every back-end session of the flow read
its constraints on the wire estimates and only then the extracted SPEF, so
it took another register than sign-off, which reads its SPEF first. Two
sessions on r22's final database after the hold round of e740ba4, FF
alone, with sign-off's own FF SPEF:

================== =========================================== ===================================
order              register the port budgets count from         ``u_fill.beat_data[133]_reg/D``
================== =========================================== ===================================
constraints first  ``g_lane[13].u_interp.row_step[4]_reg/CLK``  hold +9.41 ps
SPEF first         ``g_lane[2].u_interp.edge_fy[0]_reg/CLK``    hold -1.69 ps
sign-off                                                        hold -1.694 ps, with that register
================== =========================================== ===================================

On that database the choice alone moved the path by 11.1 ps. That is
close to the 10.7 ps by which sign-off read r22's worst port path tighter
than the hold round did on the first try's database, where the register
was not compared; the round's 15 ps margin for port paths was taken on
the other register.

First start: the hold round of 41b0c50
--------------------------------------

41b0c50 makes the hold round and its SS session (``flow/eco3_view.tcl``)
read the SPEF before the constraints, lists every endpoint under the
margin instead of the first 500 per group, and times the result in a
session of its own. The round read hold at FF -9.22 ps before it (r22's
round of e740ba4: -6.75 ps), with 1,908 endpoints under 15 ps, and gave
140 endpoints an HB3xp67: 10 scan inputs under 5 ps, 126
``u_fill.beat_data`` data inputs and four other input-port data inputs
(``u_cfg.write_data_valid_reg``, ``u_cfg.write_address_valid_reg``,
``u_fill.beat_valid_reg``, ``u_outbuf.port_taken_reg``) under 15 ps. None
was left for want of setup at SS. The route of the whole block took
2,893 s for the stage, 0 markers, peak 37.1 GB; the round's own view
afterwards read hold at FF +2.04 ps and setup at FF +279.7 ps.

Sign-off on that database ended ``SIGNOFF FAIL bevp (not signed off): 27
passed; failed: slack``: hold passed at every corner (+3.0 ps at FF,
+11.0 ps at TT, +20.8 ps at SS), but setup at SS in mode func read
-15.2 ps on 2 of 20,993 endpoints, from ``u_tags.out_camera[2]_reg`` to
``u_tags.hit_registered[1]_reg/D`` and ``u_tags.waiting_reg/D``. No cell
of the hold round is on that path: the launch register's clock comes
through ``clkbuf_leaf_16`` (68.5 ps at SS, one of the late leaves hung
from an earlier net), and its QN drives 11.8 fF at a 155 ps edge. The
route of the whole block moved those wires; r22's round of e740ba4, with
another route, read +7.4 ps there. The whole start took 1 h 31 min 32 s,
peak 37.9 GB.

Second start: the flavour round again (edf2166)
-----------------------------------------------

edf2166 runs the flavour round of ``flow/eco2.tcl`` a second time, as
stage ``9_eco4``, on the hold round's database, reading the SPEF before
the constraints. Its three-corner view read setup -17.10 ps at SS and hold
+2.04 ps at FF, +11.40 ps at TT and +19.85 ps at SS before it. One step,
``u_tags.out_camera[2]_reg`` from SDFHx1 in L to SL, took the worst
endpoint to +8.50 ps and the worst setup at SS to +6.41 ps; no hold or
slew step was needed. The stage took 206 s, the final stage 242 s. With
the SPEF read first, this view's hold at FF equals the FF-alone view of
the hold round (+2.04 ps); the 5.7 ps by which r22's three-corner view
read FF hold worse than an FF-alone view was read with the constraints
first.

The start took 57 min 6 s to the verdict (peak 13.1 GB). Every own check
passed: both scan flushes, the four-state reset check, the final target
check and the clock report at SS and FF. Sign-off ended ``SIGNOFF PASS
bevp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``; the clone lies outside the project's shared folder, so the lock
check found nothing to compare there, and ``signoff lock`` in the project
passes.

Sign-off's figures
------------------

============================== ======================== ========================
figure                         r22, first try           r23
============================== ======================== ========================
setup at SS, func              +5.5 ps                  +8.5 ps
setup at TT                    +203.8 ps                +201.9 ps
hold at FF, both modes         -8.4 ps, 43 endpoints    +3.0 ps
hold at TT and SS              +3.5 and +14.8 ps        +11.0 and +20.8 ps
port skew, clk, SS / TT / FF   42.0 / 39.1 / 38.0 ps    41.3 / 38.5 / 37.5 ps
clock pin slew at TT           40.8 ps                  40.3 ps
signal slew at SS              279 ps                   278 ps
power at TT (estimate)         95.94 mW                 95.95 mW
standard-cell area             14,391.7 um2             14,403.9 um2
placed cells                   111,068                  111,208
hold cells (scan links)        2,210 (937)              2,350 (947)
wire length                    598,863 um               599,481 um
IR drop, VDD and VSS           1.60% and 1.57%          1.60% and 1.57%
clk mean and skew, routed, SS  277.3 and 90.2 ps        277.2 and 90.3 ps
============================== ======================== ========================

The worst setup endpoint at SS is ``u_proj.x_product[27]_reg/D``
(+8.5 ps), and the worst hold endpoint at FF ``u_proj.side_pipe[81]_reg/D``
(+3.0 ps), the register-to-register data input that the hold round leaves
to the repairs (+1.67 ps in its view).

The hold cells are counted by ``scripts/hold_buffers.tcl``, which counted
only cells named ``hold<N>`` until this run; it now counts the hold
round's ``eco3_hold_<N>`` too (2,210 without them). Of the 2,350, 947 are
on scan links, 819 on input ports and 584 other; 2,317 are HB3xp67 in R.
Gate-level simulation passed 22 of 22 runs, the equivalence check proved
9,725 registers, 348 outputs and 1,099 macro inputs, the DRC and LVS
checks passed, and the record check passed against ``runs/signoff.csv``
(r20's figures), every figure within 2%. 7,611 of 111,208 cells are in
SLVT (6.8%); the farthest port cell is 34.6 um from its pin; 4,923 M7
shapes, none on a reserved track.

The SRAM rows of the clock report on the final database (extracted
wires; the SRAMs have typical views only, so these are estimates):

=========================== ========= ========= =========
SRAM                        tap (um)  slew SS   slew FF
=========================== ========= ========= =========
``u_banks.u_bank0``         100.0     25.7 ps   16.1 ps
``u_banks.u_bank1``         93.3      26.1 ps   16.3 ps
``u_banks.u_bank2``         85.6      32.3 ps   23.4 ps
``u_banks.u_bank3``         98.2      31.8 ps   22.6 ps
``u_hom_table.u_hom``       130.9     27.7 ps   17.8 ps
``u_outbuf.u_out0``         61.2      25.6 ps   15.9 ps
``u_outbuf.u_out1``         77.7      25.2 ps   15.6 ps
=========================== ========= ========= =========

``cfg_clk`` reaches the crossing registers 8.3 ps after ``clk`` at SS and
0.8 ps after it at FF.

Release bars, views and throughput
----------------------------------

On the same files and database, in the same clone:

- ``signoff run --release`` (its own ``--out``, eight cores beside the
  other two runs) ended ``SIGNOFF PASS bevp: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults``.
- ``make views-check`` first failed on edf2166, ``VIEWS FAIL``: 9 of 12
  slack figures of the views differed from sign-off's by more than
  0.1 ps, the most setup at SS (+6.4 against +8.5 ps) and hold at FF
  (+2.0 against +3.0 ps). The views' SPEF was extracted with the
  technology LEF's cut resistances (17.6 ohm for every cut from V1 to
  V7), sign-off's with the platform's RC settings (17.2 ohm for V1 to V3
  down to 6.3 ohm for V8). With those set before the views' extractions
  (2696eda), all twelve figures agree with sign-off's to 0.1 ps and the
  check reads ``VIEWS READ`` (the views took 22 min 38 s with the
  throughput run below).
- ``signoff run --record`` (its own ``--out``) on the same files wrote
  r23's 17 main figures to ``runs/signoff.csv`` in place of r20's; its
  other checks passed.
- ``make netlist-throughput`` ran the workload on the final netlist of the
  views: 1.0000 samples per cycle over a warm window of 15,360 cycles,
  ``THROUGHPUT PASS``.

Not run or still open
---------------------

- r23 is not one ``make signoff`` from an empty ``build/``: it is r22's
  clean run restarted twice, with the content stamps keeping the stages
  whose inputs did not change. A whole run from a clean clone of the final
  files was not made.
- Skew over the clk registers is 90.3 ps at SS against the project's aim
  of 65 ps; the late leaves ``clkbuf_leaf_16`` and ``clkbuf_leaf_17``,
  hung from nets about 110 um away, carry the setup and hold paths named
  above.
- The stages before the hold round still read their constraints before
  their parasitics: the tree stage, global route and the first ECO on
  estimates, and the first run of the flavour round on the SPEF. Their
  port paths are read against another register than sign-off's. Only the
  hold round, the second flavour round and the stage reports read the
  SPEF first.
- The flow's own extractions (``flow/extract_spef.tcl`` and the stage
  sessions) still use the technology LEF's cut resistances, so the
  flow's routed timing reads up to 2.1 ps below sign-off's (setup at SS
  +6.4 against +8.5 ps, hold at FF +2.0 against +3.0 ps on this
  database). The error lies on the safe side, and changing it changes
  every back-end stage's inputs; only the views were changed.
