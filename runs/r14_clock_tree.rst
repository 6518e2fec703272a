Run r14: a shorter clk tree, judged after the tree stage
=======================================================

Release 1.0's routed clk tree had a mean insertion of 404.0 ps at SS and a
skew of 89.4 ps over the registers, against the project's aims of under
350 ps and about 60 ps. Run r14 reads what makes that delay on the tree
stage's database of run r13 and tries the changes of d85ee3e on the r13
scan database, in the folders ``build/n2`` and ``build/n3``, each with four
threads on three cores. Nothing of r14 was routed, so every figure below
rests on placement estimates, which in r10 to r12 read the routed mean
about 33 ps early.

What sets the insertion
-----------------------

``scripts/clock_tree_levels.tcl`` splits each register's insertion at SS
by kind of cell and wire, and the parts add up to the mean. On r13's first
tree stage database:

=============================== ======= =======
part                            SS (ps) FF (ps)
=============================== ======= =======
tree buffers                    165.1   104.5
wire between cells              52.2    44.4
balancing buffers (CTS-0036)    44.6    27.7
wire repeaters                  42.9    21.8
port buffer                     21.5    13.6
clock gates                     17.9    9.8
trim buffers                    8.5     5.3
wire into the register          0.8     0.9
mean                            353.4   228.0
=============================== ======= =======

A register sits 11 to 15 cells from the pin. The clk pin stands above the
SRAM ``u_banks.u_bank1``, so the port buffer went below that SRAM, 88 um
from the pin, and the trunk from the pin to the tree's root took 80.9 ps.
The tree builder pads every branch to its latest one: the ungated register
tree carried four balancing buffers in series (80.5 ps), and every clock
gate copy had a tree two levels deep of its own, even for nine registers
within 5 um. Repair put small and LVT repeaters on the long clock wires,
and those wires led to the latest branches.

Changes
-------

=================================== =========================================
change                              where it acts
=================================== =========================================
balancing buffers taken out         the trim loop balances to the median
gate copies as ICGx4 in SLVT        each drives its leaf buffers, the
                                    builder's root buffer is bypassed
clock repeaters as BUFx16f SLVT     ``wire*`` and ``max_length*`` cells on
                                    clock nets
clk port buffer beside the SRAM     in the channel on the side nearer the pin
gate copies within 30 um            small groups no longer spread wider
SRAM taps with trim buffers         where no tree net brings the tap into its
                                    window
=================================== =========================================

The first try (``build/n2``) had the first four changes and also put the
cfg_clk port buffer beside its SRAM. The stage stopped on its own check::

    Error: cts.tcl, 610 cfg_clk stays 73.5 ps off clk at the crossing flops

The delay stages of cfg_clk are measured one at a time at the pin and then
spread along the trunk, and with the port buffer in the channel the first
stage measured 48 ps, so three were placed where seven were needed. The
cfg_clk port buffer goes back to its old place, since the spreading moves
it anyway. The second run of ``build/n2`` passed the stage at a mean of
290.5 ps but a skew of 118.0 ps: the latest registers hung behind three
repeaters on the leaf nets of gate copies whose few registers were spread
over 40 um or more, and the homography SRAM came 65 ps before its window.
The last two changes answer those, and ``build/n3`` has all six.

Figures
-------

From ``scripts/clock_report.tcl`` on each tree stage database, at SS:

================================ ============ ============ ============
figure                           r13          r14 (n2)     r14 (n3)
================================ ============ ============ ============
clk mean                         370.5 ps     290.5 ps     298.2 ps
clk min to max                   332.6-416.7  269.5-387.5  277.3-358.2
clk skew over registers          84.1 ps      118.0 ps     80.9 ps
clock pin slew, worst            52.4 ps      52.9 ps      38.1 ps
port registers off the clk mean  34.8 ps      97.0 ps      60.0 ps
cfg_clk less clk, crossings      3.1 ps       -5.1 ps      3.0 ps
setup WNS after the stage        -33.8 ps     +0.9 ps      -15.1 ps
setup TNS after the stage        -3,717 ps    0            -208 ps
hold WNS after the stage         -6.3 ps      -16.3 ps     -0.8 ps
hold cells (scan, ports, other)  238/532/231  141/768/447  113/787/199
================================ ============ ============ ============

At FF the n3 tree has a mean of 203.9 ps and a skew of 62.7 ps, and its
port registers sit 46.1 ps from the mean.

What is still open
------------------

The mean now lies 52 ps under the aim on estimates, which leaves room for
the 33 ps that routing added in r10 to r12. The skew is not yet near 60 ps,
and the port registers are worse than before: 64 port registers of
``u_fill`` (``m_axi_rdata``), on eight leaf buffers of the
``u_fill.beat_clock`` gate copies, arrive 46 to 60 ps after the mean at SS,
where the ECO moves at most two registers onto any earlier net and sign-off
allows 47 ps. The trim loop only delays early groups. These groups need an
earlier branch of the tree, or the rest of the tree must come later, before
the next full run.
