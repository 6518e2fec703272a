Run r24: one ``make signoff`` of 22e4dc6 from a clean clone
===========================================================

Run r24 is ``make signoff`` from a clean clone of 22e4dc6 with an empty
``build/`` (a link to an empty cache folder), run once to the verdict with
the committed thread counts, on a machine with 15 cores and 47 GB. Nothing
else ran beside it until the final stage; the hand-off views and the
netlist throughput then ran beside its own checks and its sign-off run, on
cores 12 to 14 (``make views netlist-throughput``, see below), and
``scripts/hold_buffers.tcl`` and ``scripts/layout_picture.tcl`` on core 11.

Stages
------

Each stage's database was compared by SHA-256 with the one of run r23
(``runs/r23_hold_round.rst``), whose stages up to ``9_eco2`` came from
r22's clean run of 770ff4b, its hold round from 41b0c50 and its second
flavour round and final stage from edf2166.

=================== ============== ============================================
stage               time (end)     output against r23's
=================== ============== ============================================
synthesis           2 min (20:16)  ``1_synth.v`` equal
floorplan to scan   2 min (20:18)  ``2_floorplan``, ``3_pdn``,
replacement                        ``4_scan_replace`` equal
placement           20 min (20:38) ``5_place`` equal
scan stitching      14 s (20:39)   ``6_scan`` and ``6_scan.chains`` equal
clock trees         60 min (21:38) ``7_cts`` and ``7_cts.chains`` equal
global route        12 min (21:51) ``8_grt`` equal; overflow 0 on every layer
detailed route      57 min (22:48) ``9_route`` equal; 0 markers; peak 34.8 GB
                                   in the router
ECO                 61 min (23:49) ``9_eco`` equal; 0 markers; peak 39.8 GB
flavour round       4 min (23:53)  ``9_eco2`` equal
hold round          48 min (00:41) ``9_eco3`` equal; peak 37.2 GB
flavour round again 5 min (00:45)  ``9_eco4`` equal
final stage         3 min (00:49)  ``10_final.odb`` equal
GDS                 23 s (00:49)   ``10_final.gds`` equal in every record but
                                   the dates of its 150 library and structure
                                   headers
=================== ============== ============================================

Times are from the log files' dates (UTC, 27 to 28 December). The stages
took 4 h 35 min from the start to the GDS.

Since every database is equal to r23's, the layout is r23's:
``scripts/layout_picture.tcl`` on r24's ``10_final.odb`` wrote a picture
with the same SHA-256 as ``runs/r23_layout.png``. It has the hold round's
140 cells and the second flavour round's one step
(``u_tags.out_camera[2]_reg`` from L to SL). ``scripts/hold_buffers.tcl``
on the same database counts 2,350 hold cells, 947 of them on scan links,
819 on input ports and 584 other.

Own checks and sign-off
-----------------------

The own checks of ``make signoff`` all passed: the scan flush on the
stitched and on the final netlist, the four-state reset check, the final
target check and the clock report of 10_final at SS and FF. The sign-off
run ended ``SIGNOFF PASS bevp: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The clone has no locked copy beside
it, so the lock check had nothing to compare there; ``signoff lock`` in
the project passes. The whole ``make signoff`` took 5 h 16 min 33 s from
the start to the verdict (peak 40.7 GB, in the ECO's route).

Every figure of sign-off's ``report.json`` equals r23's but the bench's
simulation time, and the record check passed against r23's figures in
``runs/signoff.csv``: 16 of its 17 figures read as recorded, and the
core area as 44,427 against a recorded 44,426 um2, a difference of
rounding. The record was not renewed. The figures are therefore those of
``runs/r23_hold_round.rst`` (Sign-off's figures), among them:

============================== ========================================
figure                         r24
============================== ========================================
setup at SS / TT, func         +8.5 ps (``u_proj.x_product[27]_reg/D``)
                               / +201.9 ps
hold at SS / TT / FF           +20.8 / +11.0 / +3.0 ps
                               (``u_proj.side_pipe[81]_reg/D``)
timed endpoints                42,656
power at TT (estimate)         95.946 mW
standard-cell area             14,404 um2
wire length                    599,481 um
synthesized cells              99,583
============================== ========================================

Sign-off's ``rtl`` check, which compares the synthesized netlist with the
RTL, proved 348 of 348 outputs and 1,099 of 1,099 macro inputs, and 8,355
of 9,884 registers' next states; it rests 1,529 of its 30,975 compare
points on 20,000 random cycles and says that this is not a full proof
(the same in r23). Its ``equiv`` check proved the final netlist equal to
the synthesized one in full (9,725 registers, 348 outputs, 1,099 macro
inputs).

Views and throughput
--------------------

In the same clone, beside the sign-off run, ``make views
netlist-throughput`` built the hand-off views from r24's ``10_final.odb``
and ran the workload on their final netlist: 1.0000 samples per cycle
over a warm window of 15,360 cycles, ``THROUGHPUT PASS`` (17 min 52 s).
After the verdict, ``make views-check`` read every view back and compared
its timing with r24's sign-off report: all twelve slack figures (setup and
hold, both modes, SS, TT and FF) agree to 0.1 ps, ``VIEWS READ``
(4 min 40 s).

Not run or still open
---------------------

- ``signoff run --release`` was not run on r24. It passed on r23's
  database at edf2166 (``SIGNOFF PASS bevp: 28 passed``), which is byte
  for byte r24's ``10_final.odb``. Of the files that changed from
  edf2166 to 22e4dc6, all but ``flow/views.tcl`` and
  ``scripts/hold_buffers.tcl`` are documents, run records and
  ``runs/signoff.csv``, which sign-off's record check reads and which was
  renewed with r23's figures. The release bars were not applied to
  those files.
- Skew over the clk registers is 90.3 ps at SS against the project's aim
  of 65 ps (clock report of 10_final), as in r23, where the late leaves
  ``clkbuf_leaf_16`` and ``clkbuf_leaf_17`` were found hung from nets
  about 110 um away.
- The tree stage, global route, the first ECO and the first flavour round
  read their constraints before their parasitics, so their port paths
  count from another register than sign-off's; the flow's own extractions
  use the technology LEF's cut resistances. Both are unchanged in this run.
