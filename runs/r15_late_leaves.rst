Run r15: late leaf buffers hung from earlier tree nets, judged after the tree stage
===================================================================================

Run r14's tree (``build/n3``) left 64 clk port registers of ``u_fill``
(``m_axi_rdata``) 46 to 60 ps after the clk mean at SS on estimates, where
sign-off holds registers on port paths within 5% of the period (47.15 ps)
of their clock's mean at every corner. Run r15 reads why and tries the
change of 4190c9d on the same scan database, in ``build/n4``, with four
threads on four cores (``taskset -c 8-11``) while a placement ran beside
it. Nothing of r15 was routed: every figure below rests on placement
estimates.

Why those registers came late
-----------------------------

The gate copies ``u_fill.u_beat_gate.u_icg*`` stand at about (145, 166) to
(178, 170) um, beside the clk pin. The path from the pin to them, read
cell by cell on r14's database:

==================================== =================== =============
cell                                 place (um)          role
==================================== =================== =============
``clk_port_buffer22764`` BUFx16f     (122.2, 172.5)      port buffer
``wire22767`` BUFx16f                (122.2, 134.7)      trunk repeater
``clkbuf_0_clk_port22764`` BUFx12    (133.5, 86.7)       root
``clkbuf_1_1_0`` BUFx12              (168.2, 86.4)       level 1
``clkbuf_2_3_0`` BUFx12              (200.8, 82.6)       level 2
``clkbuf_3_6_0`` BUFx12              (207.6, 89.1)       level 3
``wire22766`` BUFx16f                (172.3, 83.4)       repeater
``wire22793`` BUFx16f                (147.6, 96.4)       repeater
``wire22792`` BUFx16f                (146.9, 139.1)      repeater
``clkbuf_leaf_18`` BUFx8             (146.9, 158.2)      leaf
==================================== =================== =============

The tree's root stands at the centre of its sinks, 86 um below the pin.
The clock runs down the trunk, out east to the third level at x = 208 um,
and back west and up through three repeaters to a leaf beside the pin. The
leaf buffers ``clkbuf_leaf_18`` and ``clkbuf_leaf_19`` fed the seven
``u_fill`` gate copies (337.8 to 358.2 ps at SS) and the four
``u_front_gate`` copies beside them (about 337 ps). The trim loop only
delays early groups, so nothing brought these in.

Change
------

After the trim loop's first measurement, every buffer that drives only
register groups, and whose groups' mean lies more than 20 ps after the
median register, gets a tap buffer (BUFx12 SLVT) beside the driver of the
nearest ungated tree net that brings its input to the median within
10 ps. The search learns the tap's delay from each try, as the SRAM taps
do; where no net falls in the window, the nearest early net is taken and
trim buffers go at the tap's input. Buffers that are left without loads
are removed. The trim loop then delays the groups that the move made
early. The tap search and the trim stage are shared with the SRAM taps.

The stage's log::

    Clock tree: 633 register groups
    Clock tree: registers 215.6 to 356.1 ps at SS, median 287.9, groups 215.6 to 356.1 ps
    Clock tree: clkbuf_leaf_19_clk_port22764 hung from clknet_2_3_0_clk_port22764_regs with 0 trim buffers, 79.3 um away, input 263.7 to 206.2 ps at SS for 213.8
    Clock tree: clkbuf_leaf_18_clk_port22764 hung from clknet_2_1_0_clk_port22764_regs with 1 trim buffers, 53.2 um away, input 257.2 to 218.1 ps at SS for 212.1
    Clock tree: clkbuf_leaf_12_clk_port22764 stays, 30.8 ps late, no earlier net found
    Clock tree: clkbuf_leaf_53_clk_port22764 stays, 22.0 ps late, no earlier net found
    Clock tree: 14 late buffers hung from earlier nets
    Clock tree: registers 217.1 to 322.2 ps at SS, median 282.7, groups 217.1 to 321.6 ps
    Clock tree: round 5, 0 delay buffers added at register groups
    Clock tree: registers 270.8 to 322.2 ps at SS, median 287.6, groups 272.7 to 321.6 ps
    Clock tree: late group u_front_gate.u_icg_part17 at 321.6 ps
    Stage 7_cts: 3081 s

Sixteen buffers were late by more than 20 ps. Fourteen moved, with up to
one trim buffer each, over 21 to 140 um; two found no earlier net near
enough in arrival and stayed.

Figures
-------

From ``scripts/clock_report.tcl`` on each tree stage database, and the
stage's own closing lines:

================================ ============ ============
figure at SS                     r14 (n3)     r15 (n4)
================================ ============ ============
clk mean                         298.2 ps     289.5 ps
clk min to max                   277.3-358.2  271.5-318.8
clk skew over registers          80.9 ps      47.4 ps
clock pin slew, worst            38.1 ps      38.6 ps
clk port registers off the mean  60.0 ps      27.4 ps
cfg_clk port registers off mean  62.3 ps      62.3 ps
cfg_clk less clk, crossings      3.0 ps       7.9 ps
setup WNS after the stage        -15.1 ps     -13.8 ps
setup TNS after the stage        -208 ps      -132 ps
hold WNS after the stage         -0.8 ps      -2.6 ps
hold cells (scan, ports, other)  113/787/199  177/493/190
hold cells, all                  1,099        860
================================ ============ ============

At FF the r15 tree has a clk mean of 197.4 ps and a skew of 36.0 ps, its
clk port registers sit 23.4 ps from the mean, and cfg_clk less clk at the
crossings is -3.8 ps.

What is still open
------------------

- One cfg_clk port register, on the repeater ``wire22795``, stays 62.3 ps
  after the cfg_clk mean at SS and 46.0 ps at FF, as in r14. The change
  acts on the clk tree only. The ECO moves a port register that is more
  than 44 ps late one stage earlier (in r13 it moved
  ``u_cfg.error_copy_reg``, 93.1 ps late); whether it does so here is read
  in the routed run.
- The tap wires run up to 140 um. Their slew was not read apart from the
  clock pin slew above, which did not change.
- ``flow/cts.tcl`` was refactored after this run to share the tap search
  with the SRAM taps (same rule, the trim nets renamed); the routed run of
  4190c9d runs that text.
