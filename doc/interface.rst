Bainbridge-BEVP interface
=========================

This document gives what you see at the ports and registers of ``bevp``. The
function behind them is in :doc:`plan`.

Ports
-----

Every output is driven by a register, and every input is registered before
any logic, except the clocks, the resets, ``scan_en`` and the eight
handshake inputs below. A valid input passes the synchronous reset gate of
its domain, so that its register stays clear in reset. A ready input must
act in the cycle of its transfer, so it enters the next-state logic of the
valid output that it answers. The timing of these inputs is given in
*Bainbridge-BEVP block plan*, Timing budgets.

============== ======= ========================================================
input          clock   logic before the register
============== ======= ========================================================
s_axil_awvalid cfg_clk reset gate of ``write_address_valid``
s_axil_wvalid  cfg_clk reset gate of ``write_data_valid``
s_axil_arvalid cfg_clk reset gate of ``read_address_valid``
m_axi_rvalid   clk     reset gate of ``beat_valid``
s_axil_bready  cfg_clk next state of ``s_axil_bvalid``
s_axil_rready  cfg_clk next state of ``s_axil_rvalid``
m_axi_arready  clk     next state of ``m_axi_arvalid``
m_axis_tready  clk     next state of ``m_axis_tvalid``, the skid buffer and the
                       taken flags, and the enables of the output and skid
                       clock gates
============== ======= ========================================================

The edge and layer of every pin, and the delay budget of each interface,
are given in *Bainbridge-BEVP integration notes*, Ports.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ======================================================
port           dir width description
============== === ===== ======================================================
clk            in  1     core clock, 943 ps
rst_n          in  1     core reset, active low, asserted asynchronously
cfg_clk        in  1     register clock, ``clk`` divided by two, 1,886 ps
cfg_rst_n      in  1     register reset, active low, asserted asynchronously
scan_en        in  1     scan shift enable, low in functional mode
scan_in        in  8     scan chain inputs
scan_out       out 8     scan chain outputs (low in the RTL, stitched by the
                         flow)
============== === ===== ======================================================

AXI4-Lite subordinate (``cfg_clk``, reset ``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
s_axil_awaddr    in  8     write address (byte address, bits 1:0 ignored)
s_axil_awvalid   in  1
s_axil_awready   out 1
s_axil_wdata     in  32
s_axil_wstrb     in  4     must be all ones, or the write is refused
s_axil_wvalid    in  1
s_axil_wready    out 1
s_axil_bresp     out 2     OKAY (0) or SLVERR (2)
s_axil_bvalid    out 1
s_axil_bready    in  1
s_axil_araddr    in  8     read address (byte address, bits 1:0 ignored)
s_axil_arvalid   in  1
s_axil_arready   out 1
s_axil_rdata     out 32
s_axil_rresp     out 2     OKAY (0) or SLVERR (2)
s_axil_rvalid    out 1
s_axil_rready    in  1
cfg_irq          out 1     interrupt, level, active high
================ === ===== ====================================================

AXI4 read manager (``clk``, reset ``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
m_axi_araddr     out 32    half-tile address, 1 KiB aligned
m_axi_arlen      out 8     always 31 (32 beats)
m_axi_arsize     out 3     always 5 (32 bytes)
m_axi_arburst    out 2     always INCR (1)
m_axi_arvalid    out 1
m_axi_arready    in  1
m_axi_rdata      in  256
m_axi_rresp      in  2     SLVERR (2) or DECERR (3) marks the burst as failed
m_axi_rlast      in  1
m_axi_rvalid     in  1
m_axi_rready     out 1
================ === ===== ====================================================

The manager uses one ID, so the subordinate must return bursts in order. It
has at most four bursts outstanding. ``m_axi_rlast`` ends each burst, and the
manager counts beats only to place them in the banks.

AXI4-Stream manager (``clk``, reset ``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
m_axis_tdata     out 256   maximum word (bits 127:0), mean word (bits 255:128)
m_axis_tvalid    out 1
m_axis_tready    in  1
m_axis_tlast     out 1     last beat of a tile (beat 127)
m_axis_tuser     out 1     first beat of a tile (beat 0)
================ === ===== ====================================================

Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``,
``tlast`` and ``tuser`` unchanged, until the beat is taken, except when
``rst_n`` is asserted.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four. Bits
not listed read as zero and are ignored when written.

======= ============= ====== =================================================
address name          access fields
======= ============= ====== =================================================
0x00    ID            RO     0x42455650
0x04    CONTROL       WO     bit 0 START: writing 1 starts a job
0x08    STATUS        RO/W1C see `Status`_
0x0C    IRQ_ENABLE    RW     bit 0 done, bit 1 error
0x10    SLICES        RW     bits 3:0 slice count, 4 to 8
0x14    TILES         RW     bits 15:0 tile count of the job, 1 to 65535
0x18    MAP_SIZE      RW     bits 6:0 width in tiles, bits 14:8 height in
                             tiles, each 1 to 64
0x20    CAM_BASE0     RW     bits 31:10 base address of camera 0's map
...     ...           ...    ...
0x34    CAM_BASE5     RW     camera 5
0x40    HOM0          RW     bits 23:0 staged coefficient ``h_0``; reads
                             return it sign-extended to 32 bits
...     ...           ...    ...
0x60    HOM8          RW     staged coefficient ``h_8``
0x64    HOM_COMMIT    WO     bits 5:0 table entry (camera * 8 + slice):
                             writes the staged coefficients into it
0x68    DESCRIPTOR    WO     bits 6:0 tile_x, bits 14:8 tile_y, bits 21:16
                             camera mask: pushes one tile descriptor
0x70    TILES_DONE    RO     bits 15:0 tiles of the current or last job whose
                             last beat has been taken
0x74    FILLS_DONE    RO     bits 15:0 bursts of the current or last job whose
                             last beat has arrived, modulo 2^16
======= ============= ====== =================================================

Write-only registers read as zero. Reset values are zero except ID.
``TILES_DONE`` and ``FILLS_DONE`` are cleared by a start and by ``rst_n``.
``cfg_rst_n`` alone leaves them counting.

Status
~~~~~~

=== ============== ======= ===================================================
bit name           access  meaning
=== ============== ======= ===================================================
0   BUSY           RO      a job is running: from the start's acceptance to
                           the last beat of its last tile
1   START_PENDING  RO      a start command is pending
2   COMMIT_PENDING RO      a commit command is pending
3   DESC_PENDING   RO      a descriptor command is pending (the FIFO may be
                           full)
4   CORE_RESET     RO      the ``clk`` domain is in reset
8   DONE           W1C     a job has ended, sticky
9   ERROR          W1C     a fill of the job got an error response, sticky:
                           set within four core cycles of the last beat of a
                           burst that got an error response
=== ============== ======= ===================================================

``cfg_irq`` is ``(DONE and IRQ_ENABLE[0]) or (ERROR and IRQ_ENABLE[1])``,
registered.

Access rules
------------

The port takes one write and one read at a time. A write is taken when both
its address and its data are valid, and ``awready`` and ``wready`` rise
together for one cycle. A write's response comes after the write has taken
effect, and a read's data is the register's value after every write whose
response has been sent. A read and a write that are taken in the same cycle
are independent: the read returns the value from before the write.

A write gets SLVERR and has no effect in the cases below. Every other write
and every read of a listed address gets OKAY. A write is judged against the
status bits of the cycle in which it is taken.

============================= ==================================================
write                         refused when
============================= ==================================================
any                           the address is not listed, or ``wstrb`` is not
                              ``4'b1111``
to a read-only register       always (ID, TILES_DONE, FILLS_DONE). STATUS takes
                              writes (W1C).
CONTROL with START = 1        BUSY, START_PENDING or CORE_RESET is set, or
                              SLICES is outside 4 to 8, TILES is zero, or a
                              map size field is outside 1 to 64
SLICES, TILES, MAP_SIZE,      START_PENDING is set (the core is copying
CAM_BASE0 to CAM_BASE5        them). While BUSY alone is set they are free:
                              they apply to the next job.
HOM0 to HOM8                  COMMIT_PENDING is set
HOM_COMMIT                    COMMIT_PENDING or CORE_RESET is set
DESCRIPTOR                    DESC_PENDING or CORE_RESET is set, or the camera
                              mask is zero
============================= ==================================================

A read of an unlisted address gets SLVERR and returns zero. CONTROL with
START = 0 has no effect and gets OKAY.

Commands
~~~~~~~~

A start, a commit and a descriptor are commands. Each is pending from its
write until the core has acted on it, which takes a few core cycles:

- A start is acted on at once: the core copies the job registers, clears the
  tags, clears TILES_DONE and FILLS_DONE and raises BUSY in the same cycle as
  it clears START_PENDING.
- A commit is acted on in the next cycle in which the projection does not
  read the table (see :doc:`plan`, Pipeline). Samples whose table read comes
  later see the new entry.
- A descriptor is acted on when the four-entry descriptor FIFO has room. A
  full FIFO keeps DESC_PENDING set, so a further descriptor write gets SLVERR
  until a tile starts. Descriptors may be pushed before the start of a job,
  and the job takes them in order.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==================================
case                                        outcome
=========================================== ==================================
commit while the job reads the same entry   samples read before the write
                                            cycle use the old coefficients,
                                            later ones the new; the order
                                            is otherwise free
commit while a fill is under way            acted on in a stall cycle other
                                            than the last; results as above
descriptor while the FIFO is full           pending until a tile starts
start while a job runs                      SLVERR, no effect
second command of a kind while one pends    SLVERR, no effect
write of any command while ``rst_n`` is     SLVERR, no effect; the register
asserted                                    file still answers reads and
                                            settings writes
any access while ``cfg_rst_n`` is asserted  not accepted (ready low)
a command pending when either reset starts  cancelled, no effect
read error on a fill                        the sample waiting for it is
                                            invalid, ERROR is set, the job
                                            runs to its end; every beat of
                                            every burst issued is taken
a fill beat and a bank read in one cycle    never: beats are written only while
                                            no sample reads the banks
stream back-pressure                        the tile's buffer stays full, and
                                            the next tile waits for a free
                                            buffer; pooling never waits for
                                            the stream inside a tile
two jobs on different frames at one base    the second job fetches every tile
address                                     again, since a start clears the
                                            tags
=========================================== ==================================

Reset
-----

After a reset of both domains every register holds its reset value, the
descriptor FIFO is empty, the tags are invalid and no command is pending. The
table contents are not reset. What a reset of one domain alone does is in
:doc:`plan` (Resets), with each reset's minimum length.

A port accepts no transfer while the logic behind it is in reset: the
AXI4-Lite ready outputs are low while the ``cfg_clk`` domain is in reset, and
``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` are low while the
``clk`` domain is in reset. The first access after a reset ends may come in the
first cycle after its release reaches the logic.
