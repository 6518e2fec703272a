Design review findings
======================

The block plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case, and the plan was corrected for each. A second reading
of the plan added findings 13 to 15. A reading of the clock structure of the
closure work against the requirements added findings 16 to 19. The tree
stage now hangs each SRAM through a buffer beside its pin and a tap buffer
beside the tapped net (16), and ``make signoff`` flushes the chains through
the final netlist as well (18). Both have been through the routed runs r10
and r11.
The eight handshake inputs are listed as exceptions in the interface and the
plan's budgets, and the floorplan check fails on any other input that meets
logic before its register (19). Placement fixes the ready inputs' first
gates beside their pins since run r13, where they stood 1.1 to 21.2 um from
them, and 17 is open. The last column names the bench run (``+test=NAME`` in
``tb/README.rst``) or the flow report that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 26 22

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - Cameras that do not see a tile still take cycles
     - high
     - Six cameras enabled over two tiles, each seen by three. Each tile
       takes 6,144 cycles instead of 3,072 while the throughput figure
       still reads 1.0.
     - Each descriptor carries a camera mask, and the sequencer visits only
       those cameras.
     - ``workload``: each warm tile's time is checked against
       64 x cameras x slices x 2.
   * - 2
     - A stall replaces the homography word in flight
     - high
     - Sample A's word is on the SRAM output when a miss stalls the front.
       The SRAM reads B's entry, and A is projected with B's coefficients.
       A commit during a stall does the same.
     - The SRAM is read again at the waiting sample's entry in the last
       stall cycle. Commits use a stall cycle other than the last.
     - ``misses`` and ``commands``: misses every few samples and commits
       during fills, checked against the model.
   * - 3
     - Toggles act again after a reset of one domain
     - high
     - After one start, ``rst_n`` alone clears the core's copy while the
       toggle stays 1, and the core starts a job that nobody asked for.
       ``cfg_rst_n`` alone does the reverse for commits.
     - The core's copy of each toggle is loaded from the toggle while either
       reset is asserted.
     - ``resets_alone``: each reset alone after an odd and an even number of
       commands, with no job or commit following.
   * - 4
     - A running job depends on live registers, and the cache is never
       cleared
     - high
     - ``cfg_rst_n`` alone clears the camera settings in mid-tile and the
       tile never finishes. A second job on a new frame at the same base
       address hits tiles of the old frame.
     - A start copies the job settings into the core and clears every tag.
       A start with no tiles and a descriptor with no camera are refused.
     - ``resets_alone`` (``cfg_rst_n`` in mid-job, the job completes) and
       ``frames`` (two jobs at one base address).
   * - 5
     - An AXI read error stalls the front forever
     - high
     - A fill gets SLVERR, the entry stays invalid, and the waiting sample
       waits or refetches without end. Undrained beats corrupt the next fill.
     - An error ends the wait, invalidates the sample and sets the error
       status and interrupt. The fill unit drains every beat of every burst
       it issued, and the job runs to its end.
     - ``misses``: errors on first, middle and last beats, then clean fills.
   * - 6
     - Commands that meet are lost
     - medium
     - A second commit written while the first waits through a long fill
       stall returns the toggle to its old value, so neither entry is
       written. Two starts cancel the same way.
     - The core returns a pending level, and a second command or a staging
       write gets SLVERR while it is high.
     - ``commands``: commits back to back during long fills, SLVERR and
       table contents checked.
   * - 7
     - A cell with no valid samples has no defined result
     - medium
     - All samples of an edge cell are off-map. Finalize reads the last
       cell's max and sum, or unknown values after reset.
     - The first sample clears the count and the sum. A count of zero gives
       0 for both results.
     - ``edges``: a wholly invalid cell first in a job and after a valid
       cell, on RTL and netlists.
   * - 8
     - ``LANES`` other than 16 breaks the data path and the rate
     - medium
     - At 8 lanes a tile takes 6,144 cycles and 8-channel results do not fit
       the buffer words. At 32 lanes a footprint needs 1,024 bits of 512.
     - ``LANES`` is 16, and the throughput figure counts 16-channel samples.
     - Cell count at the first synthesis in the runs table. ``workload``
       figure in 16-channel samples.
   * - 9
     - The ``clk`` and ``cfg_clk`` trees are not matched
     - medium
     - About 150 ps of skew at SS between the trees costs about 1,500 hold
       buffers on the commit path and 170 ps of setup on readback paths.
     - The ``cfg_clk`` tree is balanced to the ``clk`` tree's mean insertion
       at the crossing registers within 30 ps at both corners.
     - Clock skew report of the flow at both corners, in each run record
       after the clock tree.
   * - 10
     - The placed-cell count has no budget
     - medium
     - SRAM hold buffers, shift hold buffers and tree cells take 48,000
       synthesized cells to 56,000 to 59,000 placed.
     - Budget of about 44,000 synthesized and 50,000 placed cells, with the
       overhead reduced at its causes.
     - Cell counts at synthesis, placement, tree and route in the runs
       table.
   * - 11
     - The homography SRAM's pins face the wrong logic
     - medium
     - Mirrored at the north-west corner, its pin edge faces the
       configuration logic, and the 216-bit read detours under the macro.
     - The projection sits in the column that faces the SRAM's pins, and the
       output buffers move to the south-east corner.
     - Floorplan picture and placed timing of the coefficient read path.
   * - 12
     - The port budget table counted the uncertainty twice
     - low
     - 943 - 470 = 473 ps, not 443.
     - Table corrected.
     - None needed.
   * - 13
     - An asynchronous reset assertion enters the other, running domain
     - high
     - ``cfg_rst_n`` falls just before a ``clk`` edge while a command toggle
       flips. The synchronizer's clear reaches the core's toggle logic with
       no clock edge between, so one core flop sees the command and another
       does not. STA does not time this edge.
     - Each reset synchronizer is followed by two flops without
       asynchronous clear, and the domain's reset and the indication read by
       the other domain come from the second of them. Minimum reset lengths
       allow for the two extra edges.
     - ``resets_alone`` and ``resets_together``, and the ``crossings`` check of the
       sign-off run.
   * - 14
     - Hold between ``clk`` and ``cfg_clk`` has no allowance for skew
       between their pins
     - high
     - ``cfg_clk`` reaches its pin 25 ps after ``clk`` at FF. A crossing path
       closed at zero hold slack then fails by 17 ps on every coincident
       edge.
     - The pin skew is an integration requirement of at most 20 ps, added to
       the setup and hold uncertainty of every path between the two clocks
       in ``func`` mode.
     - Timing reports of both modes at SS and FF.
   * - 15
     - A start during a running job has no defined outcome
     - medium
     - A second start in mid-job overwrites the job copy and clears the
       tags, or is refused, depending on when the core drops the pending
       level.
     - The core holds BUSY from a start's acceptance to the last beat of
       the job, and a start while BUSY gets SLVERR with no effect.
     - ``registers``: start while busy.
   * - 16
     - SRAMs are clocked through long wires from distant tree nets
     - high
     - Each SRAM's hang buffer is placed beside the driver of the net that it
       taps, not beside the SRAM. In the r6 database the buffer of ``u_hom``
       sits on the root net at (130.0, 85.9) um, 183 um from the SRAM's clock
       pin at (34.3, 173.1) um, and the four bank buffers stand together at
       about (171, 147) um, 28 to 89 um from their pins, where r3 found its
       worst IR drop. The r6 sign-off gives clock slews at TT of 243 ps at
       ``u_bank0``, 197 ps at ``u_bank1`` and 177 ps at ``u_hom``
       (estimates), against 60 ps for clock pins and the 227 ps at which the
       256x128 view's tables end. Its clocks check bounds only the 9,697 flop
       clock pins, so none of this fails. The long wire also carries the
       estimate error, which r3 measured at ``u_hom`` as 285 ps estimated and
       180 ps routed, against a window of 40 ps.
     - Place each hang buffer beside its SRAM's clock pin, and choose the net
       by the arrival measured with the wire from that net in place. Buffer a
       wire longer than the tree's 60 um limit and measure again. The plan's
       clock tree steps give the slew bound at the SRAM pins.
     - SRAM rows of the clock report (``scripts/clock_report.tcl``), which
       fail on a clock slew over the plan's bound of 60 ps and give each tap
       buffer's distance from its pin. On the routed r10 and r11 databases
       they give 24.7 to 33.3 ps at SS, and on r22 25.2 to 34.2 ps at SS and
       15.6 to 25.4 ps at FF, with taps 61 to 131 um from the pins. The
       report does not print TT.
   * - 17
     - Late port registers are left late
     - medium
     - Sign-off holds every register on a port path within 47.15 ps (5% of
       943 ps) of the ``clk`` mean at each corner. In the r6 sign-off
       ``u_fill.beat_data[113]_reg`` was 45.5 ps after the mean at SS, and in
       r3 ``u_fill.m_axi_arvalid_reg`` was 66.1 ps after it. Step 3 of the
       tree delays only early groups, by at most four buffers, and leaves a
       late group as it is, with 109 ps of skew at SS after the tree stage
       (r6) to start from. The port cells are now fixed at the north end of
       the bank channels and beside the stream pins, far from the ``clk``
       root at (140.4, 82.9) um (r6 database).
     - Give every group that holds a port register the ``clk`` mean as its
       target. Delay such a group when it is early, and hang it from an
       earlier net of the tree, as the SRAMs are hung, when it is late.
     - Sign-off clocks check, port skew at SS, TT and FF.
   * - 18
     - Shift through the copied clock gates is checked by nothing
     - medium
     - The tree stage adds 281 gate copies at the r7 placement, at least 62
       of them for ``u_front_gate`` and its 1,973 registers, and wires each
       copy's ``SE`` by script. The scan stage's check that every gate's
       ``SE`` is on ``scan_en`` and the flush simulation (``make
       scan_flush``) both read ``6_scan.odb``, from before the copies, and
       sign-off's equivalence compares only functional mode, with
       ``scan_en`` held low. A copy whose ``SE`` missed ``scan_en`` would stop
       the clock of its registers (up to 32) in shift whenever ``waiting``
       holds a shifted 1, and every check would still pass.
     - Run the flush simulation on the final database as well
       (``scripts/scan_flush.sh --db`` with ``6_scan.chains``), and repeat
       the test-enable check of the scan stage on it.
     - ``make scan_flush_final``, run by ``make signoff``; it passed on the r6
       final database, which has no gate copies, and on the r10 and r11
       final databases, which have 264.
   * - 19
     - Handshake inputs meet logic before their registers and are left out
       of the port placement
     - low
     - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid`` and
       ``m_axi_rvalid`` pass a synchronous reset gate, and
       ``s_axil_bready``, ``s_axil_rready``, ``m_axi_arready`` and
       ``m_axis_tready`` enter next-state logic. Placement and the floorplan
       check follow an input through buffers and inverters alone, so they
       place and check none of the eight, and the check passes while it
       counts them. ``m_axis_tready`` now reaches the enables of the eight
       copies of ``u_output_gate`` along the 84 um of stream pins and of the
       copies of ``u_skid_gate``. Its share of 563 ps must pay for that net,
       which the plan's budgets and the interface's rule that every input is
       registered before any logic leave out.
     - List the eight inputs as exceptions in the interface and the plan's
       budgets, with the logic that each meets. Let placement and the check
       follow an input through its domain's reset gate, place the first gate
       of each ready input beside its pin, and let the check fail on an input
       that is not a listed exception.
     - Floorplan check (``scripts/check_floorplan.tcl``, port cells). It
       failed with ``m_axis_tready`` taken out of its list and with
       ``m_axi_rlast`` added, and passes on the r10 placement, where the
       ready inputs' first gates are at most 17.4 um from their pins.
       Placement (``flow/place.tcl``) fixes those six gates beside their
       pins since run r13, whose placed database has them 1.1 to 21.2 um
       away. Placement still does not follow an input through its reset
       gate.
