Run r12: release 1.0, make signoff from a clean checkout
========================================================

``make signoff`` was run once, without a restart, in a fresh clone of
30fe54c with an empty build folder (a new link to an empty folder), on the
flow's own pinning: back-end stages on cores 8 to 11, detailed route, ECO
and second ECO round with eight threads on cores 0 to 7. It built
synthesis, floorplan, grid, placement, scan, the clock trees, global route,
detailed route, the ECO, the second ECO round, the final stage and the GDS,
then ran the project's own checks and the whole sign-off run. Nothing else
large ran beside detailed route and the ECO; the CI run of 30fe54c (three
cores) ran beside the first stages.

============ ============ ==================================================
stage        time         note
============ ============ ==================================================
1_synth      about 1.5 min
5_place      1,066 s
7_cts        978 s
8_grt        830 s
9_route      4,767 s      0 markers, about 33 GB
9_eco        7,180 s      0 markers, about 39 GB
9_eco2       269 s        the same four flavour swaps as r11
10_final     195 s        with the DEF; the GDS took 21 s more
own checks   about 20 min scan flush on both netlists, four-state reset,
                          final targets, clock report at SS and FF
sign-off     1,887 s      routing is its last group
whole run    5 h 10 min   from 12:28 to 17:38 (UTC)
============ ============ ==================================================

The project's own checks::

    Check scan_flush: PASS
    Check scan_flush_final: PASS
    Check xcheck: PASS
    Check final_targets: PASS
    Check clock_report: PASS

The sign-off run of ``make signoff``, with ``signoff/pending`` empty and
``runs/signoff.csv`` compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars, run on the same files with an output folder of their
own (``signoff run signoff/bevp.toml --release -D
database=build/flow/10_final.odb -D stream=build/flow/10_final.gds -D
netlist=build/flow/1_synth.v --out build/signoff-release``, 2,174 s); its
``report.json`` has ``"verdict": "PASS"`` and ``"release": true``::

    PASS  slack        42 of 42 items passed, 1017 s
    PASS  routing      6 of 6 items passed, 2174 s
    SIGNOFF PASS bevp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against r11
-----------

r12 repeats r11 exactly. Of the 100 figures in the release run's report,
99 equal those of the r11 sign-off run (457417e files); the one that
differs is the RTL simulation's run time (2.706 s in r11, 3.114 s in r12).
The logs of global route, detailed route, the ECO and the second ECO round
equal those of r10 and r11 line for line, run times aside, and the clock
reports at SS and FF equal r11's byte for byte. The synthesized netlist is
the same file (equal SHA-256); the database and the GDS differ in their
bytes, as each write stamps them. The placement logs differ from r10's in
one mirrored cell (39,608 against 39,609 in 5_place, 42,815 against
42,816 in 7_cts) and in HPWL by 0.2 um in 467,148; every figure after that
is the same.

So the figures that the README gives for r11 are r12's as well:

======================================== ==================================
figure                                   r12 (30fe54c, release 1.0)
======================================== ==================================
setup slack, SS / TT / FF                +1.6 / +160.1 / +234.2 ps
hold slack, SS / TT / FF, both modes     +15.8 / +8.1 / +1.6 ps
timed endpoints                          42,348
cfg_clk less clk at the crossings        -22.3 ps at SS, -16.1 ps at FF
clk mean insertion, skew (SS)            404.0 ps, 89.4 ps (aims missed)
power, workload at TT                    102.4 mW (estimate)
die                                      260.064 x 174.42 um, 45,360 um2
cells, placed                            122,146; 15,331 um2
wire length                              612,765 um
warm throughput, RTL                     1.0 sample per cycle
======================================== ==================================

Views and the final netlist
---------------------------

The final folder was copied, with its stamps, into a second clone of
30fe54c, where ``make views``, ``make netlist-throughput`` and ``make
views-check VIEWS_SIGNOFF_REPORT=`` (the release run's report) ran on
cores 12 to 14, beside the sign-off runs. The abstract, both Liberty
models, the netlists and the SDC files equal r11's byte for byte; the SPEF
differs in two lines, its header's date. The netlist's throughput::

    workload: tile 1 took 3072 cycles
    workload: warm window 15360 cycles from cycle 7468, 12 bursts in the job
    FIGURE warm_samples_per_cycle 1.0000
    THROUGHPUT PASS

and the read-back, all twelve figures equal to sign-off's::

    views: setup func SS 1.6 ps, sign-off 1.6 ps, +0.0 ps, agrees
    views: hold func FF 1.6 ps, sign-off 1.6 ps, +0.0 ps, agrees
    gds: bevp from (0.000, 0.000) to (260.064, 174.420), 260.064 x 174.420 um, die 260.064 x 174.420 um
    VIEWS READ

Not run here: the router's own DRC check of the routed database (it ran out
of memory at 46 GB in r11 and was not tried again), and the mutant and
bench targets outside sign-off (CI runs them).
