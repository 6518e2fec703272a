Run r5: timing ECO on the routed database
=========================================

The new stage ``9_eco`` (``flow/eco.tcl`` at 0e59d41) was run on the
detailed route of r3 (``9_route.odb``, the same database that make writes at
c765763), then the final stage, the GDS and the whole sign-off run
(``signoff run signoff/bevp.toml -D database=... -D stream=...``). The stages
were started by hand into a build folder of their own, because make treated
the r3 back end as stale after the reporting change of the last pass. The
commands are those of the make rules.

What the ECO does
-----------------

The stage reads the routed wires through one SPEF file, read for SS, TT and
FF each (a single read without a corner had left hold at FF 7 ps worse than
sign-off), and then::

    ECO: timing before
    worst slack max -393.13
    tns max -2656.56
    worst slack min -18.17

- Both reset ports get a buffer at their pins.
- 32 clock pins on five leaf nets were over 55 ps of slew at the worst
  corner. Their far sinks were grouped and given 10 tree buffers, among them
  the leaf net of ``g_lane[12].u_interp`` that spread nine flops over 76 um.
- ``u_fill.m_axi_arvalid_reg``, 66 ps after the ``clk`` mean, moved to the
  input net of its leaf buffer. A first try with a 36 ps bound moved 57 read
  data registers onto one net and was stopped; the bound is now 44 ps, and at
  most two registers join any net.
- ``repair_design`` inserted 7 buffers on 11 nets. Setup repair resized 658
  cells (546 of them to a faster flavour), cloned 16 and swapped pins on 91,
  to +10.0 ps in its own view. Hold repair inserted 547 buffers to +8.0 ps.
- Only new and resized cells were legalized (1,146 cells, at most 37.8 um).
  The wires of all 120,370 signal and clock nets were then taken off, and the
  router worked from the global routes: 22,564 violations after the first
  pass, none after the seventh, in 67 min at eight threads and 39.3 GB.

The stage took 79 min. The final stage placed 588,811 fillers and found 1,025
M7 shapes on signal wires, none near a reserved track.

Sign-off
--------

::

    FAIL  slack        setup/func/SS: -0.11016 ns, band_odd[2]_reg/QN to g_lane[5].u_interp.cross_step[9]_reg/D; 201 of 20575 endpoints miss
                       hold/func/FF: -0.007872 ns, g_lane[12].u_interp.edge_fy[2]_reg/QN to u_banks.bank_data[451]_reg/SI; 2 endpoints
    FAIL  clocks       only the pending rows of port skew and clock slew, which no longer fail
    FAIL  electrical   slew/func/FF: 39 pins over; worst clone36246/A 0.372 ns (at most 0.32)
    OPEN  ir           drop/VDD: 2.7083 %, drop/VSS: 2.8883 %
    FAIL  record       setup_slack_ns: -0.11016, recorded as -0.4169
    SIGNOFF FAIL bevp (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: ir

DRC, LVS, routing, equivalence, gate-level simulation and the other checks
of r3 still pass. The rows that no longer fail were taken out of
``signoff/pending``, and ``signoff run --only slack --record`` on this build
renewed the slack figures in ``runs/signoff.csv``.

============================== ============================ ============================
figure                         r3                           r5
============================== ============================ ============================
setup at SS                    -416.9 ps, 88 endpoints,     -110.2 ps, 201 endpoints,
                               TNS -3.19 ns                 TNS -4.70 ns
setup at TT                    -119 ps                      +114.8 ps
hold at FF                     -8.2 ps, 34 endpoints        -7.9 ps, 2 endpoints
hold at SS and TT              met                          -8.2 ps, 1 endpoint
port register from clk mean    66 ps at SS                  41.6 ps at SS, 38.5 at TT
clock pin slew at TT           103.8 ps, 15 pins over       52.9 ps
signal slew                    370 ps, 19 to 30 pins over   372 ps, 17 to 39 pins over
reset port buffers             missing                      in place
IR drop VDD, VSS               2.72%, 2.89%                 2.71%, 2.89%
power at TT                    100.3 mW                     100.5 mW
cells after routing            121,086                      121,668
SLVT share                     7.4%                         7.8%
============================== ============================ ============================

The clock report passes at SS and FF: ``clk`` mean 464.9 ps at SS with
163.9 ps of skew, ``cfg_clk`` 0.3 ps before it at the crossing registers
(0.5 ps after at FF). The final targets check passes. Power and IR drop rest
on the SRAMs' typical views and are estimates.

What is left
------------

- Setup at SS is the ECO's own doing. Setup repair cloned drivers and timed
  the clones' new input nets with no wires (EST-0027). Routed, the net of
  ``place23259`` carries 45.8 fF to its clones, and ``clone36250`` takes
  189 ps::

       12   45.8   31.2   24.3  632.0 v place23259/Y (BUFx6f_ASAP7_75t_SL)
        4    6.7   40.2  188.8  820.8 v clone36250/Y (BUFx4_ASAP7_75t_R)
                                     -110.2   slack (VIOLATED)

  The next ECO repairs setup by sizing, threshold voltage and pin swaps
  only (``-skip_gate_cloning -skip_buffering``), whose effect the extracted
  wires predict. That change has not been run yet.
- The worst signal slews are the inputs of those clones. ``_181686_/B``
  (366 ps) has been over since r3, and the ECO's ``repair_design`` saw 11 slew
  misses where sign-off sees 22 at SS. Why it left that net is not found.
- Hold misses by 8 ps at one or two scan-in pins at every corner, so the
  cause is skew rather than delay. The ECO timed its new clock nets without
  wires as well. Not traced further.
- IR drop is unchanged, because the ECO does not touch the grid. A study on
  copies of the r3 final database, judged by ``signoff run --only ir``, found
  two causes. The last VSS straps of M8 and M9 stand 18 to 19 um short of the
  north and east core edges, and the clock buffers at (170, 147) um sit
  beside the halo of bank2, where the core grid has no M5 strap. M8 and M9
  pitches of 20.64 and 20.88 um took the worst drop to 2.47% and 2.01%, and
  with M5 at a 2.7 um pitch as well to 1.53% and 1.55%. That change needs a
  run from the power grid stage on, and the finer M5 pitch takes about twice
  the M3 to M5 tracks under straps and vias. Neither has been run through
  placement or routing.
