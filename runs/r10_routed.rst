Run r10: the new clock tree routed and signed off
=================================================

Run r10 takes the r9 placement and scan database through the tree stage with
its own hold repair (0c3b72e), global route, detailed route, the timing ECO,
the final stage and the whole sign-off run. The tree stage ran once at
0c3b72e into a scratch folder and its database was taken over, since the
stage script has not changed since. Global route and the later stages ran
from a checkout of the commits named below, with ``make FLOW_DIR=build/r10
droute`` and then ``make FLOW_DIR=build/r10 signoff``, four threads for the
tree stage and global route and eight for detailed route and the ECO.

Global route
------------

Global route ran three times before it finished.

- At 66ca62b, hold repair with global routes as the parasitics source met
  2,600 endpoints at -41.9 ps and printed no pass in 13 minutes on one core.
  The run was stopped. With the tree stage's own repair, hold before global
  route was -1.5 ps on the estimates, and global routes read it at -41.9 ps.
- At 61dbdba, the hold buffers were timed on placement estimates of their
  own nets, with every other net on its global route. Repair then took about
  two minutes, 3,218 buffers to +10.0 ps, but legalization stopped the
  session with signal 11 in the router's callback
  (``grt::GlobalRouter::addDirtyNet``), since incremental routing was
  started after the buffers existed.
- At af6540c incremental routing starts before hold repair, and the stage
  finished in 924 s.

The stage's lines::

    worst slack max -197.48
    worst slack min -41.94
    [INFO RSZ-0051] Resized 3471 instances: 161 up, 0 up match, 0 down, 3310 VT
    [INFO RSZ-0046] Found 2600 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3218 hold buffers.
    worst slack max 1.57
    worst slack min 2.81
    Total          5229169       1060039           20.27%             0 /  0 /  0

The hold buffers by class (``scripts/hold_buffers.tcl``):

=========== ============ ============
class       tree stage   global route
=========== ============ ============
scan input  966          2,620
port input  1,196        1,433
SRAM input  0            130
other       370          1,567
total       2,532        5,750
=========== ============ ============

Detailed route
--------------

Detailed route took 5,268 s with eight threads and ended with no violation
(22,895 after the first pass, 3,254 after the second).

ECO
---

The ECO now times every net that repair touches on the calibrated placement
estimate and keeps the extracted wires of every other net (2aaa936). On the
routed wires it read, before any change::

    ECO: timing before
    worst slack max -39.95
    tns max -593.93
    worst slack min -8.59

r6 read -393 ps there. Its clock pin scan found 17 slow pins on four nets,
the worst 121.5 ps, and added six clock buffers. It moved the port register
``u_fill.m_axi_arvalid_reg`` from its leaf net, where it came 78.8 ps late,
to an earlier net, and added 67 buffers on nets with slow signal pins.
Repair then read::

    [INFO RSZ-0051] Resized 1599 instances: 77 up, 0 up match, 0 down, 1522 VT
    [INFO RSZ-0046] Found 7405 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1459 hold buffers.
    ECO: timing before routing, new nets on estimated wires
    worst slack max 6.66
    worst slack min 20.00

No repair printed EST-0027, which in r6 marked every new net timed without
wires. The tool's count of 1,459 hold buffers does not match the database:
``9_eco.odb`` holds 12,621 cells named ``hold``, 6,871 more than
``9_route.odb``, all BUFx2. At the tree stage and global route the tool's
counts and the databases agree.

=========== ============ ============ ============
class       tree stage   global route ECO
=========== ============ ============ ============
scan input  966          2,620        8,692
port input  1,196        1,433        1,741
SRAM input  0            130          130
other       370          1,567        2,058
total       2,532        5,750        12,621
=========== ============ ============ ============

Most of the ECO's buffers stand on scan links, held to its 20 ps margin.

The ECO's route took the wires off 105,519 nets, the clock nets among
them, and routed the block again from its global routes in seven passes to
no violation. The stage took 6,642 s.

Sign-off
--------

The own checks of ``make FLOW_DIR=build/r10 signoff`` ran in order. The
flush of the eight chains passed on the stitched netlist and, for the first
time on a database with the tree stage's gate copies, on the final netlist
(finding 18). The four-state reset check and the floorplan and final target
check passed: 122,146 cells, 10.1% of them SLVT, every port cell within its
limit (the farthest ``s_axil_arvalid``'s register at 35.4 um), and the ready
inputs' first gates at most 22.9 um from their pins. The clock report then
failed at SS, as below, and make stopped before ``signoff run``.

The sign-off figures come from a whole ``signoff run --record`` on the same
files (``-D database=build/r10/10_final.odb`` with the GDS and synthesis
netlist of r10), which the checkout ran beside the own checks. It ran
outside the project's usual place, where the lock has nothing to compare,
so ``lock`` was N/A there; ``signoff run --only lock`` in the project passes.
Its verdict, with the pending rows of r6 still in place::

    SIGNOFF FAIL bevp (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``ir``, ``clocks`` and ``electrical`` failed only because nothing failed
under their r6 rows any more, and those rows are removed::

    ir drop/VDD pass 1.5939 % (at most 2), 11.2 mV at clkbuf_sram_tap_u_banks.u_bank2.u_macro (146.448, 96.39)
    ir drop/VSS pass 1.5037 % (at most 2), 10.5 mV at u_banks.bank_data[408]_reg (145.557, 96.12)
    clocks slew/func/TT pass 48.759 ps (at most 60), u_pool_ctrl.held_cell[3]_reg/CLK; 0 of 9697 pins over
    clocks port_skew/func/SS/clk pass 0.045156 ns (at most 0.04715), u_outbuf.m_axis_tdata[119]_reg/CLK at 0.4485, mean 0.4033
    electrical slew/func/SS pass 0 pins over; worst place19725/A 0.3053 ns (at most 0.32)
    slack setup/func/SS fail -0.004292 ns (at least 0), band_odd[3]_reg/QN to g_lane[0].u_interp.cross_step[7]_reg/D; 4 of 20839 endpoints miss, by 0.01298 ns in all
    slack hold/func/FF fail -0.00562 ns (at least 0), band_valid[0]_reg/QN to u_hom_table.read_valid_reg/SI; 2 of 20839 endpoints miss, by 0.007185 ns in all

The run wrote its figures to ``runs/signoff.csv``: 15,330.9 um2 of cells,
612,765 um of wire and 102.4 mW on the workload at TT (estimates, SRAM
typical views). The port skew of ``clk`` at SS, 45.2 ps against 47.15 ps,
has little room left.

With the new pending rows, ``signoff run`` from the project on the same
files (``--out build/signoff-r10``), where the lock is compared, gave::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  slack        37 of 42 items passed, 952 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN bevp (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ================ ==================== ==================
check                       limit            r6                   r10
=========================== ================ ==================== ==================
setup at SS                 WNS 0            -208.9 ps, 50        -4.3 ps, 4
                                             endpoints            endpoints, TNS -13.0
hold, both modes            WNS 0            +9.4 ps (FF)         -5.6 ps (FF), -3.2
                                                                  ps (TT), 2 endpoints
signal slew                 320 ps           326.7 ps, one pin    passes
IR drop, VDD / VSS          2%               2.73% / 2.93%        passes (estimate)
LVS, equivalence, gatesim   pass             pass                 pass
=========================== ================ ==================== ==================

The setup misses launch from ``band_odd[3]_reg`` and its neighbours,
whose group arrives at 417.7 ps at SS, and run through an 85-load buffer and
an adder chain into ``g_lane[0].u_interp.cross_step``. The hold misses are
one scan link, ``band_valid[0]_reg/QN`` to ``u_hom_table.read_valid_reg/SI``,
a wire with no cell between two groups that arrive 33.7 ps apart at FF.
The ECO had read both classes with margin before its route (setup +6.7 ps,
hold +20.0 ps). Its route takes off every wire, the clock nets' too, and no
round follows on the routed result, so the change of up to 25.6 ps from
rerouting is left unrepaired.

Clock tree, routed
------------------

From the clock report on the extracted final database:

=============================== ========== ================ ================
figure                          aim        tree stage, SS   routed, SS (FF)
=============================== ========== ================ ================
mean insertion                  < 350 ps   371.4 ps         403.3 ps (254.9)
skew over registers             about 60   74.8 ps          89.4 ps (60.8)
port registers off the mean     25 ps      21.0 ps          17.8 ps (17.4)
clock pin slew                  60 ps (TT) 58.2 ps          54.9 ps (47.9)
SRAM clock slew                 60 ps (TT) 25.6 to 36.4 ps  24.7 to 33.3 ps
cfg_clk less clk, crossings     30 ps      4.4 ps           -32.6 ps (-19.7)
=============================== ========== ================ ================

The routed tree is 32 ps later on average than the tree stage's estimate,
and ``cfg_clk``, whose tree is three buffers deep below its delay stages,
moved less, so the crossing registers part by 32.6 ps at SS and the clock
report fails against its bound of 30 ps. Sign-off's clocks check passes:
clock pin slew 48.8 ps at TT, port skew 45.2 ps at SS. The SRAMs' clock slews, 177 to 243 ps at TT in
r6, are now under 34 ps at SS.

Port registers clocked early (tried, not taken)
-----------------------------------------------

Of the tree stage's 2,532 hold buffers, 1,196 stand on input port paths. A
tree stage that clocks the 15 groups holding input port registers 10 to
30 ps before the ``clk`` mean ran on the r10 scan database, four times, and
once through global route. The inputs' minimum delay of 0 ps counts from
the early arrival of the reference register, and the hold check takes the
port register's late arrival with no common-path credit, so the derates
alone set the two 62 ps apart at SS and 42 ps at FF. A port register would
need about 58 ps of lead at SS to need no hold delay, more than the
47.15 ps that sign-off allows off the mean.

=============================== ================ ================
figure                          r10              port groups early
=============================== ================ ================
hold buffers, tree stage        2,532            2,254
of them on input ports          1,196            1,010
hold buffers, global route      5,750            4,979
clk skew at SS                  74.8 ps          87.1 ps
port registers off the mean     21.0 ps late     30.2 ps early
setup at global route           +1.57 ps         -10.38 ps
stage time                      1,106 s          1,519 s
=============================== ================ ================

The saving of 13% of the hold buffers costs 12 ps of skew and a setup miss
at global route, so the change was not taken. The measurements are on
estimated wires.

Open
----

- A second ECO round on the routed wires, or an ECO route that keeps the
  clock nets' wires, for the last 4 setup and 2 hold endpoints.
- ``cfg_clk`` against ``clk`` at SS once routed, and the clock mean and skew
  against their aims (403.3 ps and 89.4 ps).
- Placing the ready inputs' first gates beside their pins (finding 19)
  waits for a placement run.
- The hand-off views, the netlist throughput and the views check have not
  run on the r10 database.

Layout
------

``r10_layout.png`` shows the final database: macros dark grey, registers
by unit (projection red, interpolation blue, pooling green, pool control
dark green, tags orange, fill purple, banks brown, output buffer teal,
configuration magenta, sequencer yellow, homography table pink) and
unnamed logic light grey.
