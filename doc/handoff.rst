Bainbridge-BEVP hand-off views
==============================

``bevp`` goes to chip integration as a hard macro. You build its views with
``make views``, which reads the final database ``10_final.odb`` and writes
every view into ``build/flow/views/``. The file ``views.txt`` there lists
each view with its SHA-256 sum, the GDS included, so that you can check
which build a chip was assembled from.

Views
-----

===================== ============================== ===========================================
file                  view                           use
===================== ============================== ===========================================
``10_final.gds``      layout, in ``build/flow/``     tape-out merge
``bevp.lef``          abstract                       chip floorplan and routing
``bevp_SS.lib``       timing model, slow corner      chip setup analysis
``bevp_FF.lib``       timing model, fast corner      chip hold analysis
``bevp.v``            logical netlist                simulation, equivalence, flat timing
``bevp.phys.v``       netlist with every cell and    LVS and power-aware checks
                      its supply connections
``bevp.spef``         parasitics of the routed block flat timing with ``bevp.v``
``bevp_func_SS.sdc``  functional constraints, one    timing the block alone, flat
                      file for each of SS, TT and FF
``bevp_shift_SS.sdc`` scan shift constraints, one     timing the block alone, flat
                      file for each of SS, TT and FF
===================== ============================== ===========================================

Each view is written by ``flow/views.tcl`` in an OpenROAD session of its own,
and make runs a view again only when the content of one of its inputs
changes. The GDS is the one that ``make gds`` streams, and ``make views``
depends on it without building it a second time. The logs are in
``build/flow/logs/views_*.log``.

To try the views on another database, set ``VIEWS_INPUT``, give the run a
folder of its own and name the view files as targets, for example::

    make FLOW_DIR=build/views-try VIEWS_INPUT=build/flow/7_cts.odb \
        build/views-try/views/bevp.lef build/views-try/views/bevp_SS.lib

The target ``views`` would also ask for ``10_final.gds`` in that folder and
so run the whole flow there. The sessions are pinned to the cores in
``VIEWS_CPUS`` (12-14 unless you set it) and run three threads.

Abstract
--------

The abstract is OpenROAD's blocked abstract: the signal pins on M5 and M6,
the supply pins on M9, and each layer that the block uses obstructed over
the extent of the block's shapes, with the exception of M7. The clock pins ``clk`` and
``cfg_clk`` are marked ``USE CLOCK``.

Every third M7 track, at x = 0.016 + 0.192 k um from the die origin, is
reserved for the chip's buses. The blocked abstract covers all of M7 with
one rectangle and so hides these tracks. The step replaces that rectangle
with strips between the reserved tracks, each 0.096 um wide, which cover the
block's own two tracks of every three and keep 0.048 um of M7 clear on
either side of each reserved track (half a wire plus the spacing). It then
reads the written abstract back and stops if any M7 rectangle comes within
0.048 um of a reserved track.

The strips are true only if the block itself keeps off the reserved tracks.
Detailed routing checks the signal wires, and the abstract step checks every
supply shape on M7, vias by their M7 enclosure, before it writes anything.

Timing models
-------------

The two models are written by ``write_timing_model``, one session for each
corner. With both corners loaded in one session, the fast model would take
the slow corner's clock to output and hide hold misses at the chip level.

Each model is made from the functional constraints and the same parasitics
as the block's reports (extracted from the routed wires). The clock ports
are read without the constraints' driving cell, because the model counts
that cell's delay (25 ps at SS) into every arc and the chip's own clock tree
adds its delay again. The data inputs keep their driving cell, whose delay
into about 1 fF is near 1 ps. You should note the following when you use
the models:

- Every arc counts from the block's clock pin, so it contains the block's
  own insertion delay. The chip's clock tree must allow for the latency that
  the models give.
- The models carry no on-chip variation derate and no clock uncertainty.
  The chip's analysis applies its own.
- ``scan_en`` is held low in functional mode, so it and the scan ports have
  no arcs. Scan shift is timed on the flat block with ``bevp_shift.sdc``.
- The supply pins are taken out of the Liberty, since the abstract has them
  as power and ground pins.

Netlists
--------

``bevp.v`` contains the logic alone, without taps, fill, decap and supply
connections. ``bevp.phys.v`` contains every instance of the layout and
connects the supply pins, for LVS and for checks that need the supply.
``make netlist-throughput`` runs the bench's workload on ``bevp.v`` (see
*Testbench*, Warm throughput of the final netlist).

Parasitics
----------

The kit's extraction rules hold one corner, so there is one SPEF, which
serves both the SS and the FF timing. The step stops with an error on a
database without routed wires, such as ``7_cts.odb``, instead of writing a
file without parasitics. Extraction drops the router's patches from the
wires, so the finish stage writes the final database and DEF before any
extraction, and the SPEF session writes neither.

Constraints
-----------

The six SDC files are written by OpenSTA from the sign-off constraints, one
for each mode and corner, each read on the final layout with ``bevp.spef``
and that corner's libraries alone. They need nothing else to be read. Port
delays count from the clock pin of one register inside the block, the one
nearest the mean clock arrival at that corner, which the file names as the
reference pin. The register differs from corner to corner, so use the file
of the corner that you time. The files apply to the block timed flat, with
``bevp.v`` and ``bevp.spef``, and not to the Liberty models, whose ports the
chip's own constraints time. Times are in ps and capacitances in fF, as in
the ASAP7 Liberty.

Every file holds the ``SE`` pin of each clock gate at 0. In shift,
``scan_en`` at 1 makes the ICG's conditional ``CLK`` to ``GCLK`` arc true,
and that arc has a falling edge only, so OpenSTA drops the unconditional arc
and leaves every register behind a gate unclocked. With ``SE`` at 0 and
``ENA`` free the gate passes the clock as it does in shift. A timer that
reads a shift file warns at each gate (STA-1521) that the 1 of ``scan_en``
clashes with the 0, and keeps the 0. The SDC session stops on any other
warning, on a gate that still drops its clock, and on a clock whose port
delays count from more than one pin.

Reading the views back
----------------------

``make views-check`` reads each view once with the tool that uses it and
prints what it found. It needs the views, the final database, DEF and GDS of
``$(FLOW_DIR)``, and the ``report.json`` of the sign-off run on that same
database, named by ``VIEWS_SIGNOFF_REPORT``. Sign-off lists the hash of the
database that it judged, and a report of another database is refused. The
sessions of ``scripts/views_check.sh`` are:

- OpenROAD reads the abstract on the kit's technology LEF and both timing
  models. It checks the size against the die in the DEF, that ``VDD`` and
  ``VSS`` are on M9 alone, that no M7 obstruction comes within 0.048 um of a
  reserved track, and that each model has the abstract's signal pins and
  timing arcs.
- OpenSTA (``sta``) reads ``bevp.v``, ``bevp.spef`` and the SDC of one mode
  and corner, one session for each, and prints the worst setup and hold
  slack beside sign-off's figure for that mode and corner. A difference of
  more than 0.1 ps fails the check.
- KLayout (``$PYTHON_EXE`` with the ``klayout`` module) reads the GDS, lists
  its layers with their extents, names the cells without shapes and
  compares the extent of ``bevp`` with the die.

The script fails on a missing view, tool or report, on a session that ends
with an error, and on any line it cannot parse. It ends with ``VIEWS READ``.
``bevp.phys.v`` is only checked to exist. The whole check takes about
5 minutes.

On the views of the r11 database (b60e35c), read against the r11 sign-off
run (``make views-check``), every view read back and all twelve worst setup
and hold figures equal sign-off's (+0.0 ps)::

   abstract: bevp 260.064 x 174.420 um, die 260.064 x 174.420 um
   abstract: 688 signal pins, on M5 428, M6 260
   abstract: 1353 M7 obstructions, 0 of 1355 reserved M7 tracks blocked
   abstract: bevp_SS.lib, 688 pins, 1960 timing arcs
   abstract: bevp_FF.lib, 688 pins, 1960 timing arcs
   views: setup func SS 1.6 ps, sign-off 1.6 ps, +0.0 ps, agrees
   views: hold func FF 1.6 ps, sign-off 1.6 ps, +0.0 ps, agrees
   gds: bevp from (0.000, 0.000) to (260.064, 174.420), 260.064 x 174.420 um, die 260.064 x 174.420 um
   VIEWS READ

The whole listing is in ``runs/r11_second_eco.rst``. The views of the r12
database (30fe54c, release 1.0), built from a clean checkout, equal r11's
byte for byte but for the SPEF header's date, and their read-back against
the r12 release run gave the same twelve figures and ``VIEWS READ``
(``runs/r12_release.rst``). On the views of the r6
database (fcf3629), read against the r6 sign-off run::

   abstract: bevp 260.064 x 174.420 um, die 260.064 x 174.420 um
   abstract: supply pin VSS (GROUND) on M9
   abstract: supply pin VDD (POWER) on M9
   abstract: 688 signal pins, on M5 428, M6 260
   abstract: 1350 M7 obstructions, 0 of 1355 reserved M7 tracks blocked
   abstract: bevp_SS.lib, 688 pins, 1960 timing arcs
   abstract: bevp_FF.lib, 688 pins, 1960 timing arcs
   gds: 2 cells without shapes: fakeram7_64x256, fakeram_256x128
   gds: bevp from (0.000, 0.000) to (260.064, 174.420), 260.064 x 174.420 um, die 260.064 x 174.420 um

The GDS holds 43 layer and datatype pairs. The timing sessions on the SDC
files of f9e0e0d gave the figures of sign-off in every mode and corner. The
files written before, with both corners loaded and no parasitics, differed
as the middle columns show (estimates, SRAM typical views):

===== ====== ========== ========== ========== ========== ========== ==========
mode  corner setup,     setup,     setup,     hold,      hold,      hold,
             sign-off   old files  new files  sign-off   old files  new files
===== ====== ========== ========== ========== ========== ========== ==========
func  SS     -208.9 ps  -184.6 ps  -208.9 ps  +22.4 ps   +22.4 ps   +22.4 ps
func  TT     +18.1 ps   +38.6 ps   +18.1 ps   +21.1 ps   +21.1 ps   +21.1 ps
func  FF     +123.5 ps  +141.9 ps  +123.5 ps  +9.4 ps    +9.4 ps    +9.4 ps
shift SS     +895.7 ps  +895.7 ps  +895.7 ps  +22.4 ps   +47.5 ps   +22.4 ps
shift TT     +908.4 ps  +908.4 ps  +908.4 ps  +21.1 ps   +28.8 ps   +21.1 ps
shift FF     +911.8 ps  +911.8 ps  +911.8 ps  +9.4 ps    +18.6 ps   +9.4 ps
===== ====== ========== ========== ========== ========== ========== ==========

The old ``func`` file counted the port delays of ``clk`` from
``g_lane[13].u_pool.running_max[10]_reg/CLK`` at every corner, whose clock
arrives 24.3 ps before that of sign-off's reference register at SS
(``g_lane[7].u_interp.high_partial[8]_reg/CLK``), so its input paths were
that much kinder. The old ``shift`` file left the gated registers unclocked,
as described under Constraints, and timed 3,058 of sign-off's 20,906 hold
endpoints. The timing sessions also report 45 drivers without parasitics,
which were not traced.

The check was seen to fail on the old SDC files, with six of the twelve
figures more than 0.1 ps from sign-off's, and three times before that. With ``bevp_FF.lib`` missing it
stopped before any session::

   views: missing build/.../views/bevp_FF.lib
   VIEWS FAIL

With the first M7 obstruction of the abstract widened to 0.064 to 0.5 um,
over the reserved track at 0.208 um, the OpenROAD session stopped::

   abstract: 1350 M7 obstructions, 2 of 1355 reserved M7 tracks blocked
   Error: views_check_abstract.tcl, 85 reserved M7 track at x 0.208 um is blocked
   VIEWS FAIL

With the report of the r5 sign-off run it refused the comparison::

   views: build/signoff-r5/report.json judged another database
   VIEWS FAIL

Caveats
-------

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have typical Liberty
views only, which are read at both corners with a wider derate. Every timing
figure of the block, and so every arc of the models, is an estimate until
the SRAMs have corner views.

The SRAMs have no GDS layout, only LEF abstracts. They stay empty cells in
``10_final.gds``, and the chip's GDS must take their layout from the SRAM
supplier.
