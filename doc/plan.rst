Bainbridge-BEVP block plan
==========================

Bainbridge-BEVP (block ``bevp``) is the height-bin voxel pooler of the
agricultural vision processor. For every cell of a bird's-eye-view (BEV) grid
it projects the cell into the feature maps of up to six cameras at four to
eight height slices, interpolates the 32-channel INT8 features at each
projected point, and pools them into one maximum and one mean per cell and
channel. The results leave on a 256-bit AXI4-Stream port for the BEV network
next to the block.

The block is one flat ASAP7 design with seven SRAM macros, closed at 943 ps
(1.06 GHz) at the SS corner (0.63 V, 100 C) with hold met at FF. This document
is the specification. The ports and registers are specified in
:doc:`interface`, and the findings of the plan's design review are kept in
:doc:`design_review`.

Operation
---------

You load the homography of every camera and slice into the homography table,
set the job registers (slice count, map size, camera base addresses, tile
count) and write the start command. The block then takes one BEV tile of
8 x 8 cells after another from its descriptor FIFO, which you fill with
descriptor commands. A descriptor gives the tile's position on the BEV grid and
the mask of the cameras that see it.

For each tile the block runs two channel passes (channels 0 to 15, then 16 to
31). In each pass it visits the 64 cells in raster order, and for each cell
every camera of the mask in ascending order and every slice, so the samples of
one cell arrive back to back. One sample is one (cell, camera, slice, pass)
tuple and carries 16 channels. With the tile cache warm, one sample enters and
one sample leaves the pipeline every cycle, so a tile takes
64 x cameras x slices x 2 cycles (3,072 cycles for three cameras at eight
slices).

Each tile's 128 result words are collected in one of two output buffers and
streamed out while the next tile is pooled into the other. A job ends when the
last beat of its last tile has been taken by the stream. The block then sets
the done status and, if enabled, raises ``cfg_irq``.

Data formats
------------

Homography table
~~~~~~~~~~~~~~~~

The table holds 64 entries of 256 bits, one per camera and slice. Entry
``e = camera * 8 + slice``. Entry bits ``[24k+23:24k]`` hold coefficient
``h_k`` (k = 0 to 8, signed two's complement, 24 bits) and bits 255 to 216 are
zero. The coefficients map a BEV cell to the image plane of one camera at one
height slice:

.. math::

   u_{num} = h_0 X + h_1 Y + h_2 \qquad
   v_{num} = h_3 X + h_4 Y + h_5 \qquad
   d = h_6 X + h_7 Y + h_8

Only the ratios matter, so software can scale the coefficients freely.

Feature maps
~~~~~~~~~~~~

Each camera's feature map lies in memory at its base address (1 KiB aligned).
The map is ``width_tiles`` x ``height_tiles`` tiles of 8 x 8 pixels, each 1 to
64 tiles, so a map is at most 512 x 512 pixels. Each tile is stored as two
halves of 1,024 bytes, one for channels 0 to 15 and one for channels 16 to 31:

.. math::

   \text{address}(tx, ty, half) = base_{camera} + ((ty \cdot width\_tiles + tx) \cdot 2 + half) \cdot 1024

The address is taken modulo 2^32.

Within a half, pixel (row r, column c) of the tile is at byte offset
``(r * 8 + c) * 16`` and its channel ``16 * half + k`` at byte ``k``. So one
32-beat burst of 256 bits reads one half tile, and beat ``b`` carries row
``b / 4``, columns ``2 * (b % 4)`` (bits 127 to 0) and ``2 * (b % 4) + 1``
(bits 255 to 128). Bytes are little-endian within a beat.

Results
~~~~~~~

Each cell and pass gives two 128-bit words of 16 signed INT8 values: the
maximum word and the mean word, with channel ``16 * pass + k`` in bits
``[8k+7:8k]``. A tile gives 128 stream beats, pass 0 cells 0 to 63 then pass 1
cells 0 to 63. Each beat carries the maximum word in ``tdata[127:0]`` and the
mean word in ``tdata[255:128]``.

Function
--------

The reference model (``model/bevp_model_pkg.sv``) implements this section bit
for bit. Word lengths are chosen so that no product or sum can overflow, as in
*Linear-Phase FIR Filter Implementation*, section 3.2 (multiplier and
accumulator width), and results are narrowed once, at the end, by convergent
(half-to-even) rounding and saturation, the choice recommended there. Signed
products are formed as in *Signed Multiplication in Verilog*, section 2.2
(two's complement multiplier): the unsigned coordinate gets a zero sign bit
before it meets a signed coefficient. Half-to-even rounding of ``x / 2^k`` is written
``rne(x, k)``: take ``q = floor(x / 2^k)`` and the remainder
``r = x - q * 2^k``, then add one to ``q`` when ``r > 2^(k-1)``, or when
``r = 2^(k-1)`` and ``q`` is odd. ``sat8(x)`` clamps ``x`` to -128 to 127.

Cell coordinates
~~~~~~~~~~~~~~~~

Cell ``n`` (0 to 63) of the tile at descriptor position ``(tile_x, tile_y)``
has the unsigned 10-bit grid coordinates ``X = 8 * tile_x + n % 8`` and
``Y = 8 * tile_y + n / 8``.

Projection
~~~~~~~~~~

``u_num``, ``v_num`` and ``d`` are computed exactly. Each product of a 24-bit
signed coefficient and a 10-bit unsigned coordinate fits 34 bits, and each sum
fits 35 bits signed, so no bit is lost.

A sample whose denominator is not positive (``d <= 0``) is invalid and makes
no lookup.

Reciprocal
~~~~~~~~~~

The reciprocal of ``d`` (1 to 2^34 - 1) is formed in four fixed steps.

1. Normalization. ``p`` is the position of the leading one of ``d`` (0 to 33).
   The 17-bit mantissa is ``m = d >> (p - 16)`` when ``p >= 16`` (lower bits
   dropped) and ``m = d << (16 - p)`` otherwise, so bit 16 of ``m`` is one.
2. Seed. The index ``i = m[15:10]`` selects the 16-bit seed
   ``S(i) = round(2^23 / (129 + 2i))``. The divisor is odd, so no tie occurs.
   The table runs from ``S(0) = 65028`` to ``S(63) = 32897``.
3. Refinement, one Newton-Raphson step. ``t = m * S`` (33 bits), then
   ``e = 2^33 - t`` and ``y = (S * e) >> 32``. ``y`` is about ``2^32 / m`` and
   fits 17 bits unsigned.
4. Coordinates. ``u = (u_num * y) >>> (p + 10)`` and likewise ``v``, where
   ``>>>`` is an arithmetic shift (rounding toward minus infinity) of the
   52-bit signed product. ``u`` and ``v`` carry six fraction bits.

Footprint and validity
~~~~~~~~~~~~~~~~~~~~~~

``x0 = u >>> 6`` and ``fx = u[5:0]``, and likewise ``y0`` and ``fy``. The
footprint is the 2 x 2 pixel block with the corners ``(x0, y0)`` and
``(x0 + 1, y0 + 1)``. With ``W = 8 * width_tiles`` and
``H = 8 * height_tiles`` the sample is valid only if ``d > 0``,
``0 <= x0 <= W - 2`` and ``0 <= y0 <= H - 2``. An invalid sample makes no
lookup and adds nothing to its cell.

The four pixels of a footprint differ in row and column parity, so each lies
in a different tile bank: bank ``2 * (y % 2) + (x % 2)``.

A sample is also invalid when a tile of its footprint cannot be fetched because
every fetch of it ends with an error response (see `Tile cache`_).

Interpolation
~~~~~~~~~~~~~

For each channel, with ``P00 = F(x0, y0)``, ``P01 = F(x0 + 1, y0)``,
``P10 = F(x0, y0 + 1)`` and ``P11 = F(x0 + 1, y0 + 1)``:

.. math::

   a = P_{00} (64 - fx) + P_{01} fx \qquad
   b = P_{10} (64 - fx) + P_{11} fx \qquad
   s = a (64 - fy) + b\, fy

``a`` and ``b`` are exact with six fraction bits (15 bits signed) and ``s`` is
exact with twelve (21 bits signed). The lane result is
``i = rne(s, 8)``: a 12-bit signed value with four fraction bits (Q7.4), -2048
to 2032. The RTL may form ``a`` as ``64 * P00 + (P01 - P00) * fx``, which is
the same number.

Pooling
~~~~~~~

For each cell, pass and channel, over the valid samples of the cell:

=========  ===========================================  ==============
value      definition                                   width
=========  ===========================================  ==============
count      number of valid samples (0 to 48)             6 bits
max        largest ``i``                                 12 bits signed
sum        sum of ``i``, never overflows (at most        18 bits signed
           48 x 2048 in magnitude)
=========  ===========================================  ==============

The first sample of a cell (valid or not) starts a new count and sum. The
maximum is loaded by a valid sample when the count so far is zero or the
sample is larger.

Results
~~~~~~~

=========  ===========================================================
result     definition
=========  ===========================================================
maximum    ``sat8(rne(max, 4))``, or 0 when count is 0
mean       ``sat8(rne(sum * R(count), 20))``, or 0 when count is 0
=========  ===========================================================

``R(c) = round(2^16 / c)`` for c = 1 to 48 is the count reciprocal table,
17 bits unsigned (``R(1) = 65536``). No tie occurs. The product is 35 bits
signed. The table value makes the mean differ from an exact division by at
most one in a few thousand cases, and this rounding is part of the function.

Tile cache
~~~~~~~~~~

The cache holds 16 half tiles, fully associative. A tag is the camera (3 bits),
the tile position ``(x / 8, y / 8)`` (6 bits each) and the half (the pass). A
start clears every valid bit and sets the pointer to entry 0, so a job never
hits a tile of an earlier frame.

Each valid sample looks up the tiles of its four pixels. For each missing tile
of the footprint, in the order ``P00, P01, P10, P11`` with repeats removed,
the fill unit issues one 32-beat burst. The fill unit chooses the entries
of all misses of a footprint, in that order, before the first of their bursts
ends, and an entry once chosen is taken. Each is the lowest-numbered entry
that is invalid and not taken, if there is one. Otherwise the replacement
pointer gives the first entry from its place on that is not taken and holds
no tile of the waiting footprint, and then points to the entry after that
one. The pointer moves only then.

A fill that gets an error response (``rresp`` SLVERR or DECERR) on any beat
leaves its entry invalid. The waiting sample is then invalid, the error status
is set, and the job runs to its end. A later sample that needs the same tile
fetches it again. Because the fetch of a given address either fails or not,
the result of a job does not depend on latency.

Sequencing
~~~~~~~~~~

A start copies the job registers into the core, clears the tags and sets the
busy level. The sequencer then starts a tile when a descriptor is in the FIFO,
an output buffer is free and fewer than ``TILES`` tiles of the job have
started. Descriptors left over after the job's last tile stay in the FIFO for
the next job. An empty FIFO makes the sequencer wait.

Pipeline
--------

Everything below runs on ``clk``. Stages 1 to 6 stall together while a miss
is being filled. Stages 7 and 8 never stall: bubbles flow through them while
the front is stalled.

======  ==============================================  ======
stage   work                                            cycles
======  ==============================================  ======
1       sequencer issue (cell, camera, slice, pass)     1
2       homography SRAM read, coefficient register      2
3       numerators and denominator (multiply, add)      3
4       reciprocal, coordinates, validity, footprint    6
5       tag lookup (four ports), miss register          1
6       bank address, bank SRAM read                    1
7       bank data register, crossbar, interpolation     5
8       pooling update                                  1
9       finalize (mean product, rounding, saturation)   3
10      output buffer write (maximum, then mean word)   2
======  ==============================================  ======

Stalls and the homography read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The homography SRAM output changes on every read. While the front is stalled,
the register after the SRAM never takes another sample's coefficients: the
SRAM is read again at the waiting sample's entry in the last stall cycle.
Table writes from a commit use a cycle in which the projection does not read
the table: a stall cycle other than the last, or a bubble made by holding the
sequencer for one cycle. A sample whose table read comes after the write cycle
sees the new entry, and every earlier one sees the old entry. To get a
defined result, commit only while the job does not use the entry.

Misses
~~~~~~

A miss is registered at stage 5 and stalls stages 1 to 6 through the clock
gates of their registers. The missing sample waits in stage 6 until its tiles
are filled, then looks up again. While the front is stalled, stage 5 repeats
its lookup every cycle, so the entry numbers it passes on are those of the tags
when it moves. Fill beats are written only while stage 6 holds no sample that
still reads the banks. Each beat is written into the two banks of its row
parity in one cycle.

Pooling loop
~~~~~~~~~~~~

The pooling update is the one-cycle loop of the design: the running maximum,
sum and count of each lane, with the first-sample and valid selects. It must
close in one cycle at SS with the SLVT share under its cap, and it is the
first path to read after each synthesis. Finalize starts when the last sample
of a cell leaves the loop, and the two result words are written into the
tile's output buffer in the next two cycles. A cell has at least four samples,
so the writes of one cell end before the next cell's finalize.

Output
~~~~~~

The output buffer of a tile is chosen when the tile starts, and a tile starts
only when a buffer is free, so pooling never waits for the stream. When the
last word of a tile is written, the stream reads the buffer one word a cycle,
two words to a beat, through a registered skid buffer, with ``tuser`` on the
first beat and ``tlast`` on the last beat of the tile. The buffer is free
again when its last beat has been taken.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` (943 ps) runs the core. ``cfg_clk`` (1,886 ps) runs the AXI4-Lite port
and the register file. The chip's clock controller makes ``cfg_clk`` by
dividing ``clk`` by two, and the rising edges of ``cfg_clk`` coincide at the
pins with every second rising edge of ``clk``. Both clocks are timed together,
so every path between them is a synchronous path checked by STA, and no
synchronizer stands between the domains.

Crossings follow two rules. A level that crosses from ``clk`` to ``cfg_clk``
is held for at least two core cycles. A command that crosses from ``cfg_clk``
to ``clk`` is a toggle, and the core keeps a copy of it. The core acts once on
each change of the toggle and then loads its copy. The copy is also the
acknowledgement: the command is pending while toggle and copy differ, and
``bevp_cfg`` refuses a second command of the same kind, or a write to the
registers that the pending command reads, until the copy follows. Data that a
command carries is stable while the command is pending.

The two clock trees are built separately, and the ``cfg_clk`` tree is balanced
to the mean insertion delay of the ``clk`` tree at the registers that cross
between the domains, within 30 ps at both corners. The skew between the two
clock pins at the block's boundary is the chip's integration requirement:
at most 20 ps at every corner. It is added to the setup and hold uncertainty
of every path between the two clocks in the ``func`` constraints.

Clock tree
~~~~~~~~~~

Synthesis gives each enable one clock gate (ICGx2), 140 in all, and the
registers of one gate can spread over the whole die. The front-end gate
drives 1,973 registers over 256 x 156 um, and placement left it 152 um from
their centre (run r7). The tree builder takes the gates as macro sinks with
a tree of their own and balances it against the ungated registers with
delay buffers. That left ``clk`` with a mean insertion of 469 ps and a skew
of 109 ps at SS after the tree stage, and 467 ps and 164 ps once routed
(run r6). The skew cost up to 12,000 hold buffers and a large share of the
setup loss.

The tree stage therefore builds the clock in the following steps:

1. Each gate is copied so that every copy drives at most 32 registers
   within 30 um, and each copy is placed at the centre of its registers. A
   group of fewer than 16 may spread wider. The copies share the enable and
   test-enable nets. At the r9 placement, 264 copies are added.
2. The tree builder runs with BUFx4, BUFx8 and BUFx12 in SLVT, with sink
   clustering, with gate clusters of at most eight gates within 40 um, and
   with the doubled-spacing rule on the upper half of each tree. Global
   route routes the clock nets first, the trunk (every clock net that
   reaches no register) on M5 to M7 and the leaf nets on the signal layers.
3. The registers of one group, under one gate or one leaf buffer, arrive
   within a few ps of each other. A group that arrives more than 10 ps
   before the median register gets a BUFx4 delay buffer at its gate or leaf
   buffer, one a round, until it is within 10 ps. Late groups are left as
   they are, because moving them to earlier nets loaded those nets and made
   other groups later.
4. ``cfg_clk`` is delayed to the mean of ``clk`` at the crossing registers by
   a chain of BUFx12 stages. The stages, the port buffer and the wire
   buffers behind it are spaced evenly on the line from the pin to the root
   of the ``cfg_clk`` tree, to avoid drawing their current from one spot of
   the grid.
5. Each SRAM is hung from the ungated net of ``clk`` that clocks it 40 to
   80 ps at FF before the earliest register that drives it. A buffer beside
   the SRAM's clock pin drives the pin, and a tap buffer beside the tapped
   net's driver drives the long wire between the two, so that the tapped
   net sees one input pin and the SRAM pin a short wire. The net is the
   nearest such net to the SRAM's clock pin. The clock slew at each SRAM
   clock pin is bounded by 60 ps at SS and at FF: that is the
   specification's bound on register clock pins (at TT, where slews are
   smaller than at SS), so an SRAM's clock edge is no slower than that of
   the registers that drive and take its data, and it stays well inside
   the 227 ps at which the SRAM view's tables end. The clock report fails
   on an SRAM clock pin over the bound.
6. After routing, the second ECO round steps the buffers behind the
   ``cfg_clk`` pin to slower threshold voltage flavours, one at a time from
   the pin, while each step brings ``cfg_clk`` nearer 20 ps before ``clk`` at
   the crossing registers at SS. A flavour step changes no layout, so the
   routed wires stay as they are. In r11 one step, the chain's first buffer
   from SLVT to RVT, took the routed offset from -32.6 to -22.3 ps at SS and
   from -19.7 to -16.1 ps at FF. The same round steps the leaf buffers of
   the few register groups that still miss setup or hold on the routed
   wires (three in r11). After it, the hold round puts delay cells before
   the last scan inputs and input-port data inputs under their hold
   margins at FF and routes the block again, and the flavour round runs
   once more on those wires, since that route moves wires on other paths
   too (r23: one register from L to SL, setup at SS from -17.1 to
   +6.4 ps). Both read the extracted wires before the constraints, so
   that the port budgets count from the register that sign-off takes.

The table gives ``clk`` at SS from the project's clock report: on the tree
stage's estimates for r3, r7 and r9, and on the routed and extracted tree
of the final database for r11. Run r12, release 1.0 from a clean checkout
of 30fe54c, gave the same clock reports byte for byte. The aims are those
of the routed and extracted tree.

=============================== ========== ========== ============ ============
figure                          aim        r3 and r7  r9           r11, routed
=============================== ========== ========== ============ ============
mean insertion                  < 350 ps   468.8 ps   365.3 ps     404.0 ps
skew over registers             about 60   109.3 ps   74.8 ps      89.4 ps
port registers off the mean     25 ps      46.9 ps    21.0 ps      17.2 ps
clock pin slew                  60 ps (TT) 65.6 ps    58.2 ps (SS) 54.7 ps (SS)
``cfg_clk`` less ``clk``        30 ps      14.1 ps    5.8 ps       -22.3 ps
=============================== ========== ========== ============ ============

The routed tree misses two aims: its mean insertion is 404.0 ps at SS and
its skew 89.4 ps (255.1 and 60.8 ps at FF). Routing added about 33 ps to
the mean that the tree stage's estimate gave in r10 (371.4 ps).

The rest of the skew is in a few late groups, whose clock runs through the
long wires and wire buffers that join the tree builder's clusters to its
H-tree, at up to 48 um. Smaller sink clusters (20 within 30 um) and a fixed
buffer distance (50 um) were tried on the r9 placement and made the latest
group later (441 and 440 ps before trimming, against 422 ps).

The wire estimates of every stage before detailed routing are calibrated
against extracted wires (run r8 estimates). Setup repair keeps a guard band
of their spread, 23 ps at placement and after the tree and 22 ps at global
route. The tree stage repairs hold with no margin on the calibrated
estimates (2,532 buffers at the r9 placement), and global route repairs it
again on the global routes of the finished tree with a margin of 10 ps.
Hold repair at global route alone did not finish 9,481 endpoints in an hour
(run r9), because it routes every net that it changes again.

The input and output port registers are placed beside their pins, and
every output port is driven by a buffer of its own beside its pin. The
floorplan check holds each of them within the distance at which its wire
takes 5% of the interface's internal share at SS.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and is the ARESETn of the AXI4 read and
AXI4-Stream ports. ``cfg_rst_n`` resets the ``cfg_clk`` domain and is the
ARESETn of the AXI4-Lite port. Each is asserted asynchronously and enters its
domain through ``bevp_reset_sync``: two flops with asynchronous clear followed
by two flops without. The domain's synchronous reset, and the reset indication
that the other domain reads, come from the fourth flop, so assertion as well as
release reaches the logic on a clock edge, and no asynchronous edge reaches
the other domain. Only the first two flops have an asynchronous clear. Every
other control register takes the synchronous reset, and datapath registers
have none.

The domain's reset is asserted two edges after its input falls and released
four edges after it rises.

A reset of ``clk`` alone (``rst_n``):

- ends the running job: busy falls, the descriptor FIFO is emptied, the tags
  are cleared, and the stream and read ports drop their valid signals;
- keeps every ``cfg_clk`` register, the status bits and the table contents,
  and clears TILES_DONE and FILLS_DONE;
- cancels a command that is pending when it starts, with no effect;
- makes start, commit and descriptor writes get SLVERR, with no effect, while
  it lasts. The register file still answers.

A reset of ``cfg_clk`` alone (``cfg_rst_n``):

- clears every register of ``bevp_cfg``, DONE, ERROR and the interrupt, and
  cancels a pending command with no effect. BUSY still shows the running job,
  and TILES_DONE and FILLS_DONE go on counting;
- never disturbs a running job, because the core works only from its own
  copies;
- makes the AXI4-Lite port accept nothing while it lasts.

While either reset is asserted, the core's copy of each toggle, and the
register file's copy of each event toggle from the core, is loaded from the
toggle itself, so a reset of one domain alone never creates a command or an
event.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

========== ====================== =============================================
reset      minimum low time       reason
========== ====================== =============================================
rst_n      8 ``clk`` cycles       2 edges to assert, then 2 ``cfg_clk`` edges
                                  (4 core cycles) so that the register file
                                  sees the indication, and margin for the
                                  toggle copies
cfg_rst_n  4 ``cfg_clk`` cycles   2 edges to assert, then 2 edges so that the
                                  core loads every toggle copy while the
                                  indication is high
========== ====================== =============================================

Modes
~~~~~

In ``func`` mode ``scan_en`` is low. In ``shift`` mode the tester drives
``clk`` and ``cfg_clk`` from one 100 MHz source and holds ``scan_en`` high.
The flow stitches eight chains of equal length (within one flop) by location.
A chain holds the flops of one clock, or changes clock only through a lockup
latch. The reset synchronizers are in no chain. Every clock gate has its test
enable driven by ``scan_en``.

Implementation
--------------

Units
~~~~~

Each unit is one module in ``rtl/``. ``LANES`` is 16.

================== ===========================================================
module             contents
================== ===========================================================
bevp               top, unit wiring, boundary registers
bevp_cfg           AXI4-Lite subordinate, register file, commands, status
bevp_seq           job copy, descriptor FIFO (4 entries), tile, pass, cell,
                   camera and slice counters, output buffer choice
bevp_hom_table     table SRAM, commit slotting, coefficient register
bevp_proj          numerators, denominator, coordinates, validity
bevp_recip         normalization, seed table, refinement step
bevp_tags          16 tags, four lookup ports, victim choice
bevp_fill          AXI4 read manager, burst addresses, beat writes, drain
bevp_banks         four tile bank SRAMs, read registers
bevp_xbar          512 bits of bank data to the four pixels of each lane
bevp_interp_lane   interpolation of one channel
bevp_pool_lane     running maximum and sum, finalize of one channel
bevp_pool_ctrl     count, first-sample flag, count reciprocal table, output
                   buffer write address
bevp_outbuf        two output SRAMs, AXI4-Stream with a skid buffer
bevp_clock_gate    integrated clock gate with test enable
bevp_reset_sync    reset synchronizer
bevp_sram_*        SRAM macro wrappers
================== ===========================================================

Memories
~~~~~~~~

========================== ===================== ==============================
instance                   macro                 use
========================== ===================== ==============================
``u_hom``                  ``fakeram7_64x256``   homography table
``u_bank0`` to ``u_bank3`` ``fakeram_256x128``   tile cache, 16 tiles x 16
                                                 pixels per bank
``u_out0``, ``u_out1``     ``fakeram_256x128``   output buffers, 64 cells x
                                                 2 passes x 2 words
========================== ===================== ==============================

Tile bank address: ``entry * 16 + (row / 2) * 4 + column / 2``, with row and
column inside the tile. Output buffer address: ``pass * 128 + cell * 2``
(maximum) and ``+ 1`` (mean). Every SRAM output is registered before any
logic. The macros' Liberty views are typical only (clock to output 218 ps,
setup 50 ps), so they carry a 10% derate and every figure that depends on them
is an estimate. The kit's 256x128 model ORs writes into the old word and its
64x256 model is an empty stub, so the project's own simulation models in
``model/`` stand in for both.

Timing budgets
~~~~~~~~~~~~~~

================= ========= ============== ==============================
interface         clock     external delay internal share
================= ========= ============== ==============================
AXI4 read         clk       470 ps         473 ps
AXI4-Stream       clk       380 ps         563 ps
AXI4-Lite, irq    cfg_clk   850 ps         1,036 ps
================= ========= ============== ==============================

The internal share is the period less the external delay, before uncertainty
(30 ps setup, 8 ps hold) and OCV (5% early and late, 10% on the SRAMs). Every
port is registered at the boundary, so the share covers only the clock to
output or the setup and the wire to the edge. Between ``clk`` and ``cfg_clk``
the 20 ps pin skew is added to the uncertainty.

The eight handshake inputs are the exceptions, because they meet logic
before their registers (*Bainbridge-BEVP interface*, Ports). Their share must
also pay for those gates. The table gives the gates and the worst setup path
from each pin at SS on the r10 placement, with estimated wires and ideal
clocks. The delay is counted from the end of the external delay. Every input
has a fanout of one at the pin except ``m_axis_tready``, which has three.

============== ================= ========================= ======== ========
input          first gates       then                      delay    slack
============== ================= ========================= ======== ========
s_axil_awvalid AND2 (reset gate) register                  37.1 ps  940.6 ps
s_axil_wvalid  AND2 (reset gate) register                  40.8 ps  936.2 ps
s_axil_arvalid AND2 (reset gate) register                  43.8 ps  933.9 ps
m_axi_rvalid   AND2 (reset gate) register                  28.5 ps  385.8 ps
s_axil_bready  NOR2              OA21, register            53.5 ps  923.6 ps
s_axil_rready  OA21              NOR2, register            44.2 ps  928.5 ps
m_axi_arready  NOR2              OA21, register            52.1 ps  360.3 ps
m_axis_tready  NOR2, AND3, OA21  eight gates, six          113.1 ps 369.5 ps
                                 registers and two clock
                                 gate enables
============== ================= ========================= ======== ========

An input that is registered directly takes at most 8.5 ps
(``m_axi_rdata[64]``), so the exceptions cost up to 105 ps more, and every
share still holds. The tree stage copies the clock gates along the stream
pins and adds hold buffers. There ``m_axis_tready`` reaches the enable of
``u_skid_gate`` through two hold buffers, three gates and three wire buffers
in 262.2 ps, which leaves 112.9 ps of slack (r10 tree stage, propagated
clocks). The floorplan check holds the reset gates and registers of the
valid inputs, and the first gates of the ready inputs, within the port wire
limit.

Size
~~~~

The plan estimated 48,000 cells before scan and clock tree, about 44,000
after mapping and 50,000 placed. The first synthesis of the full RTL measured
far more, mostly in multiply arrays: the 16 lanes take about 46,000 cells and
the projection about 22,000. The planned size is therefore corrected to the
measured one, and the design is neither padded nor cut to meet the estimate.

========================== ============ ============== ====================
count                      plan         measured       run
========================== ============ ============== ====================
synthesized cells          44,000       99,059         r3 (a7c09d2)
placed cells (no taps)     50,000       107,204        r2 (dd89ede)
cells after the clock tree                116,584        r3
standard-cell area         7,100 um2    13,065 um2     r3, with scan flops
macro area                 9,983 um2    9,983 um2
========================== ============ ============== ====================

Outline
~~~~~~~

The core was sized from the synthesized area, with each flop counted at
the area of its scan twin, plus the macro area, at 52% starting utilization
in a 3:2 rectangle, with the width rounded up to 0.432 um and the height to
whole row pairs of 0.54 um. The RTL is frozen at the synthesis of run r3 (commit a7c09d2),
which measured 13,065 um2 of standard cells and 9,983 um2 of macros. That
gives (13,065 + 9,983) / 0.52 = 44,323 um2, a core of 257.90 x 172.26 um
(44,427 um2, 51.9% at the start), inside a die of 260.064 x 174.42 um with
the 1.08 um margin on each side: 45,360 um2, under the specification's
limit of 45,400 um2. From the freeze on, the floorplan stage fixes the core
at 597 site pitches of 0.432 um by 319 rows of 0.54 um, whatever area a
later synthesis or repair setting gives, and the floorplan check holds the
starting utilization between 51% and 52%. An RTL change needs a reason from
a report, a review finding or a failing test.

Floorplan
~~~~~~~~~

The data enters at the north, flows south through the cache and east through
the lanes, and leaves at the east. The homography SRAM sits at the north-west
corner, mirrored so that its pin edge faces east into the 59.8 um projection
column. The four tile banks stand in two mirrored pairs flush with the north
edge, each pair facing a 16.2 um channel that holds its read registers and
write multiplexers. The output buffers form a third mirrored pair at the
south-east corner, with the stream pins on the east edge beside them. Macros
keep a 2.16 um halo, and the channels keep soft blockages. The AXI4-Lite
pins, with ``cfg_clk`` and ``cfg_rst_n`` at their west end, are on the north
edge west of the centre, and ``clk``, ``rst_n`` and the AXI4 read pins east of
it, above the banks. The north and south pins are on M5, the stream pins on
M6. The scan pins are on the south edge, and the west edge has none. Their
positions are given in *Bainbridge-BEVP integration notes*, Pins.

Every third M7 track (x = 0.016 + 0.192 k um from the die origin) is reserved
for the chip's buses, so the chip's M7 grid must line up with it. The grid is
M1 and M2 rails, M5 straps at a 2.7 um pitch in the core and at 5.4 um over
the macros, where they reach the M4 supply pins, M6 and M7 straps, and an M8 and M9 mesh of 1.6 um straps at
20.64 um (M8) and 20.88 um (M9), with the supply pins on M9. The first power
figure of the workload was 100.3 mW at TT (run r3, 48.6 mW of it in the
SRAMs, an estimate), close to the plan's 100 mW. The first grid (M5 at
5.4 um, M8 and M9 at 21.6 um) then dropped 2.72% on VDD and 2.89% on VSS,
over the 2% limit, at a cluster of clock buffers beside the halo of bank2,
where the core grid had no M5 strap, and along the north-east edge, beyond
the last M8 and M9 straps. The pitches above were sized from that figure:
laid on a copy of the r6 final database (101.4 mW), they give 1.53% on VDD
and 1.65% on VSS (r7, an estimate). No routed run has used them yet.

Verification
------------

The testbench in ``tb/`` checks every output beat and every AXI4-Lite response
against the reference model. Its runs are listed in ``tb/README.rst``.
