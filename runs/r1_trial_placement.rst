Run r1: trial placement
=======================

The full RTL (commit 838c398) was taken through synthesis, floorplan, power
grid, scan flop replacement and placement with the flow at commit 20cf3c5, at
8 threads. This is the first run whose placed timing is within 5% of the
period.

Cause
-----

The earlier runs r0 and r0b placed at -169.5 ps and -140.5 ps at SS. Their
worst paths were the interpolation lane's vertical blend, the pooling lane's
mean product and the projection's coordinate product, and each showed the
same shape: adders that Yosys had built as Booth and Kogge-Stone trees came
out of ABC's default script as ripple chains. From r0b's report::

    g_lane[14].u_interp.out_value[11]_reg/D  883.81 1025.35 -141.54 (VIOLATED)
    g_lane[11].u_pool.product_low[24]_reg/D  876.29 1012.25 -135.96 (VIOLATED)
    u_proj.x_product[34]_reg/D               884.61 1015.09 -130.48 (VIOLATED)

Fix
---

Two changes went into r1. Synthesis maps with ABC's ``map`` followed by its
own buffering and sizing, which keeps the adder structure; before placement
this gave about 290 ps more slack for 20% more cells. The interpolation lane's
final add got a stage of its own (``INTERP_LATENCY`` 3 to 4).

================================= ============= ==============
figure                            r0b           r1
================================= ============= ==============
setup WNS at SS                   -140.5 ps     -4.5 ps
setup TNS at SS                   -51,960 ps    -48.2 ps
hold WNS at FF (ideal clocks)     not read      -31.2 ps
synthesized cells                 about 83,000  101,275
placed cells (no taps)            96,388        109,478
placed utilization                55.0%         53.8%
SLVT share                        3.2%          0.2%
pooling loop slack                not read      +240 ps
place stage                       863 s         839 s
================================= ============= ==============

The worst paths of r1 are the pooling lane's shared mean array, whose
``cell_done`` register synthesis merged across the 16 lanes, so that one flop
drives all 16 arrays::

    g_lane[9].u_pool.product_low[25]_reg/D   880.12  884.64   -4.52 (VIOLATED)
    g_lane[12].u_interp.cross_step[9]_reg/D  884.70  886.60   -1.90 (VIOLATED)

Not checked
-----------

Hold was not repaired, since that belongs after the clock tree. The shift
mode report shows gated registers as unclocked, because OpenSTA passes no
clock through an ICG whose test enable is held high. Nothing was routed.
The cell count is about twice the plan's budget, and ``doc/plan.rst`` (Size)
records the corrected figure.

.. image:: r1_trial_placement.png
