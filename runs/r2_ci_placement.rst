Run r2: placement from a clean clone
====================================

The repository at commit dd89ede was cloned into an empty folder and run
with ``CI=true bash .ci/run`` and an empty HOME, then ``make report``. The
run took 24 min 18 s (synthesis about 2 min, power grid 94 s, placement
1,058 s), without the mutants check that CI gained afterwards, which adds
about 4 min.

Against r1 the RTL changed only in the projection (Booth recoding widened to
its top digit) and in the form of the constant tables, so the figures moved
little. Placed setup at SS met the period, and the worst paths are still the
pooling lanes' mean arrays::

    g_lane[1].u_pool.product_high[24]_reg/D  882.70  882.10   0.60 (MET)
    g_lane[15].u_pool.product_high[24]_reg/D 890.11  887.76   2.35 (MET)

Hold at FF was not repaired, because that belongs after the clock tree. Its
worst endpoints are the boundary registers of the AXI4 read data, whose
inputs have no wire ahead of them::

    u_fill.beat_data[122]_reg/D   8.47  2.17  -6.30 (VIOLATED)   func SS

================================= =============
figure                            r2
================================= =============
synthesized cells                 99,124
placed cells (no taps)            107,204
taps                              6,468
setup WNS / TNS at SS (func)      +0.6 ps / 0
hold WNS / TNS at FF (func)       -35.0 ps / -8,181 ps
hold WNS at SS (func)             -7.4 ps
shift setup at SS                 +912.6 ps
shift hold at FF                  -15.0 ps
starting utilization              51.85%
placed utilization                53.8%
SLVT share                        0.6% (590 cells)
floorplan and scan target check   all passed
signoff --early                   SIGNOFF PARTIAL, nothing failed
================================= =============

The picture shows the projection (red) in the west column, the interpolation
(blue) and pooling (green) lanes south of the banks, and the stream logic
(teal) beside the output buffers.

.. image:: r2_placement.png
