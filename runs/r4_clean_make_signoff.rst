Run r4: make signoff from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of c765763 with an empty build
folder and an empty HOME, pinned to CPUs 0 to 13 (``BACK_CPUS=0-3
ROUTE_CPUS=0-7``, so every stage kept the thread count of r3). That commit
has no ECO stage, so r4 repeats the flow of r3 as one command.

The first invocation built synthesis, floorplan, grid, placement, scan, the
clock trees and global routing. The kernel then ended its detailed route
(out of memory, exit 137), because the sign-off run of r5 shared the
machine with it. A second ``make signoff`` in the same checkout went on
from the kept global route, since every earlier stamp matched::

    make: *** [flow/back.mk:51: build/flow/9_route.odb] Error 137
    Flow: running 9_route, log in build/flow/logs/9_route.log

The chain is deterministic at fixed thread counts. The scan and global
route databases of r4 are byte for byte those of r3 (``6_scan.odb`` and
``8_grt.odb`` have equal MD5 sums), and the first pass of detailed routing
ended on the same 22,809 violations.

The run wrote the final database, the DEF and the GDS, then the project's
own checks (scan flush, four-state reset, final targets, clock report at SS
and FF), which all pass, and the whole sign-off run in both modes at SS, TT
and FF::

    SIGNOFF OPEN bevp (not signed off): 24 passed; open: ir, slack, clocks, electrical

Every miss is one that ``signoff/pending`` of c765763 lists, with the figures
of r3 to the picosecond: setup at SS -416.9 ps on 88 endpoints, hold at FF
-8.2 ps on 34 scan-in pins, port skew 66 ps at ``u_fill.m_axi_arvalid_reg``,
clock pin slew 103.8 ps at TT, signal slew up to 370 ps, no reset port
buffers, and IR drop 2.72% and 2.89%. The record check passes against
``runs/signoff.csv`` of that commit. The 9_route database is byte for byte
that of r3, so the ECO of r5, which started from r3's route, is what
``make`` at 0e59d41 runs on it.

============ ============ ==================================================
stage        time         note
============ ============ ==================================================
5_place      954 s
7_cts        4,513 s      about 42 min of it held, while the ECO of r5 routed
8_grt        2,851 s
9_route      4,114 s      second invocation, 34.3 GB peak, 0 markers
10_final     175 s
sign-off     25 min
============ ============ ==================================================

Not run here: the hand-off views, and the ECO stage, which c765763 does not
have. The lock check reads N/A in a clone outside the project's own folder.
