Design review findings
======================

The block plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown by a failing case, and the plan was corrected for each. A second reading
of the plan added findings 13 to 15. The last column names the bench run
(``+test=NAME`` in ``tb/README.rst``) or the flow report that covers the
finding.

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
