Bainbridge-BEVP integration notes
=================================

``bevp`` is placed in the chip as one hard macro of 260.064 x 174.42 um,
with its views as *Bainbridge-BEVP hand-off views* describes them. These
notes give what the chip must provide around it: the clocks and resets, the
port budgets, the routing over the block, the supply and the scan access.
Every measured figure is given once, in `Figures`_, with the run that made
it, and the text names the row. The figures are those of run r24, one
``make signoff`` of 22e4dc6 from a clean clone, which is signed off.
Releases 1.0 (run r12) and 1.1 (run r21) are signed off with the figures
of their own run records.

Clocks
------

=========== ========= =========================================================
port        period    source
=========== ========= =========================================================
``clk``     943 ps    core clock
``cfg_clk`` 1,886 ps  ``clk`` divided by two in the chip's clock controller
=========== ========= =========================================================

The rising edges of ``cfg_clk`` must coincide with every second rising edge
of ``clk``, so the two clocks are in phase. The skew between the two clock
pins must stay within 20 ps at every corner. The block times every path
between the two clocks as a synchronous path with this skew added to the
uncertainty, and it has no synchronizer between them, so a larger skew or a
phase offset breaks paths that the block's analysis took as met.

Each timing model counts from the block's clock pins and so contains the
block's own insertion delay (row *clock insertion delay*). The chip's clock
tree must balance its other sinks against that latency. Inside the block the
``cfg_clk`` tree is balanced to the ``clk`` tree at the registers that cross
between the domains, within 30 ps: in r24 ``cfg_clk`` reaches them 8.3 ps
after ``clk`` at SS and 0.8 ps after it at FF, on the block's own trees
from its two pins.

Resets
------

Both resets are active low and asserted asynchronously. Each enters its
domain through a synchronizer, so the domain's reset is asserted two clock
edges after the input falls and released four edges after it rises.

============= ============ ========================= ==========================
port          domain       minimum low time          also the ARESETn of
============= ============ ========================= ==========================
``rst_n``     ``clk``      8 ``clk`` cycles          AXI4 read, AXI4-Stream
``cfg_rst_n`` ``cfg_clk``  4 ``cfg_clk`` cycles      AXI4-Lite
============= ============ ========================= ==========================

A reset of one domain alone is allowed:

- ``rst_n`` alone ends the running job. The stream and read ports drop their
  valid signals, the descriptor FIFO is emptied and the tags are cleared.
  The registers other than TILES_DONE and FILLS_DONE, which it clears, the
  status and the homography table are kept. Start,
  commit and descriptor writes get SLVERR while it lasts, and a command that
  was pending when it started is cancelled.
- ``cfg_rst_n`` alone clears the register file, DONE, ERROR and the
  interrupt, and cancels a pending command. A running job goes on to its
  end, BUSY still shows it, and TILES_DONE and FILLS_DONE go on counting.
  The AXI4-Lite port accepts nothing while it lasts.

Neither creates a command or an event in the other domain. The full rules
are in *Bainbridge-BEVP block plan*, Resets.

Ports
-----

Budgets
~~~~~~~

Every data port is registered at the block's boundary, except the eight
handshake inputs (``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``,
``m_axi_rvalid``, ``s_axil_bready``, ``s_axil_rready``, ``m_axi_arready`` and
``m_axis_tready``), which pass one to three gates before their registers
(*Bainbridge-BEVP interface*, Ports). The chip owns the external delay
below and the block the rest of the period, for the handshake inputs too. The delays are
counted from the clock at a register inside the block whose clock arrival
is near the mean of the domain, and the chip's own path from or to its
register must fit inside them.

================== ======================================= ========= ======== ======== ========
interface          ports                                   clock     mode     external external
                                                                              maximum  minimum
================== ======================================= ========= ======== ======== ========
AXI4 read          ``m_axi_*``                             ``clk``   func     470 ps   0 ps
AXI4-Stream        ``m_axis_*``                            ``clk``   func     380 ps   0 ps
AXI4-Lite          ``s_axil_*``                            cfg_clk   func     850 ps   0 ps
interrupt          ``cfg_irq``                             cfg_clk   func     850 ps   0 ps
resets             ``rst_n``, ``cfg_rst_n``                none      func     943 ps   none
every port         all                                     both      shift    3.0 ns   0 ns
================== ======================================= ========= ======== ======== ========

The external delay applies to inputs and outputs alike. The reset inputs
are timed only as a maximum delay of 943 ps from the pin to the first
synchronizer flops, without clock latency. In ``func`` mode ``scan_en`` is
held low and the scan ports are not used. Each input is assumed to be driven
by a ``BUFx4_ASAP7_75t_R`` and each output to drive 5 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold, with the 20 ps pin skew
added between the clocks. How the block's share of each period was derived
is in *Bainbridge-BEVP block plan*, Timing budgets. The hand-off gives these
constraints as one SDC file for each mode and corner, with each port delay
resolved against the block's own clock arrival at that corner
(*Bainbridge-BEVP hand-off views*, Views).

Pins
~~~~

The signal pins are 0.024 um wide on M5 and 0.032 um wide on M6, each
0.24 um deep from the die edge. The west edge has no pins. Positions are the pins' lower left corners, from the die
origin.

====== ====== ====================================================== ======================
edge   layer  ports, in order                                        position (um)
====== ====== ====================================================== ======================
north  M5     ``cfg_clk``, ``cfg_rst_n``                             x 1.536 and 2.448
north  M5     ``s_axil_*``, then ``cfg_irq``                         x 3.36 to 92.304
north  M5     ``clk``, ``rst_n``                                     x 130.128 and 130.368
north  M5     ``m_axi_*``                                            x 130.608 to 200.592
east   M6     ``m_axis_tdata``, ``tlast``, ``tready``, ``tuser``,    y 1.216 to 84.928
              ``tvalid``
south  M5     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``       x 7.2 to 203.184
====== ====== ====================================================== ======================

The AXI4-Lite pins lie west of the centre of the north edge, above the
homography SRAM and the projection, and the AXI4 read pins east of it, above
the tile banks. The stream pins sit at the south end of the east edge beside
the output buffers. The abstract gives each pin's exact rectangle.

Routing over the block
----------------------

The block routes its signals on M2 to M7. M8 and M9 carry only its power
grid, and the abstract blocks every layer from M1 to M9 over the whole
block, with one exception. Every third M7 track, at x = 0.016 + 0.192 k um
from the die origin (1,355 tracks across the block), is kept free for the
chip's buses, so the chip's M7 track grid must line up with the block's
origin. The abstract leaves 0.048 um of M7 clear on each side of each
reserved track, enough for a minimum-width wire at minimum spacing. No other
route crosses the block.

Supply
------

The supply pins ``VDD`` and ``VSS`` are on M9 only: 13 vertical straps of
each, 1.6 um wide at a pitch of 20.88 um, running from y 1.071 to
173.349 um. The ``VDD`` straps start at x 5.48 um and the ``VSS`` straps at
x 2.28 um (left edges, from the die origin); the last ``VDD`` strap ends at
x 257.64 um. The chip's grid must reach every strap. The abstract gives
each strap's exact rectangle.

The specification allows a static IR drop of 2% of the supply per rail, from
the chip's supply to the cells of the block. That budget is shared between
the chip's grid and the block's own grid. The block's own drop, from its M9
pins to its cells at the workload's power, is in the row *static IR drop*.
On the r24 database it is 1.60% on ``VDD`` and 1.57% on ``VSS``, which
leaves 0.40% and 0.43% of the supply for the chip's grid. Sign-off computes
it with every M9 strap held at the ideal supply.

The workload's power (row *power, workload*) is the warm-cache run of the
testbench: three cameras at eight slices, one sample per cycle, at TT.
About half of it is in the seven SRAMs.

Scan
----

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and every flop of the block is in exactly one chain except
the eight flops of the two reset synchronizers. To shift, hold ``scan_en``
high and drive ``clk`` and ``cfg_clk`` from one 100 MHz source. Each rising
edge moves every chain by one flop. Every flop inverts, so a bit reaches
``scan_out`` inverted when the chain length is odd. The chains, the lockup
latch between the two clock domains and the flush test are described in
*Bainbridge-BEVP scan chains*.

Figures
-------

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have typical Liberty
views only, read at every corner with a 10% derate, and no GDS layout. Every
figure that depends on their timing or power is an estimate, marked so in the
last column, until the SRAM supplier gives corner views. The chip's GDS must
take the SRAMs' layout from the supplier.

======================= ============================================ ========================= ========
figure                  value                                        run                       estimate
======================= ============================================ ========================= ========
clock insertion delay   ``clk`` 276.0 ps at SS, 215.1 ps at TT,      r24 sign-off (22e4dc6)    no
                        182.4 ps at FF; ``cfg_clk`` 275.1, 213.0
                        and 179.4 ps (mean arrival over the
                        registers)
setup slack, func       +8.5 ps at SS, +201.9 ps at TT, +279.5 ps    r24 sign-off              yes
                        at FF
hold slack, both modes  +20.8 ps at SS, +11.0 ps at TT, +3.0 ps at   r24 sign-off              yes
                        FF
static IR drop          ``VDD`` 1.60% (11.2 mV), ``VSS`` 1.57%       r24 sign-off              yes
                        (11.0 mV) of 0.7 V
power, workload         95.9 mW at TT, 48.6 mW of it in the SRAMs,   r24 sign-off              yes
                        10.5 mW in the clock network
warm throughput         1.0 sample per cycle on the RTL and 1.0000   r24 sign-off bench and    no
                        on the final netlist                         netlist throughput
scan chains             8 chains of 1,214 or 1,215 flops, one        r24 (22e4dc6)             no
                        lockup latch
die                     260.064 x 174.42 um                          r24 database              no
======================= ============================================ ========================= ========
