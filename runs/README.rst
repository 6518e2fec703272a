Runs
====

Each row is one run of the flow. Figures at SS are setup, at FF hold, with
wires estimated from placement until routing. Figures that depend on the
SRAMs rest on their typical-only views and are estimates.

==== ========= ============ ========= ========== ============= ======== ===== ========= ====================
run  commit    stage        WNS (ps)  TNS (ps)   hold WNS (ps) overflow DRC   cells     area (um2)
==== ========= ============ ========= ========== ============= ======== ===== ========= ====================
r0   ed612db†  5_place      -169.5    -94,508    not read      not run  n/a   83,757 *  20,810 synth **
r0b  d593ebd†  5_place      -140.5    -51,960    -7.5          not run  n/a   96,388    not recorded
r1   838c398   5_place      -4.5      -48.2      -31.2 (FF)    not run  n/a   109,478   13,244 cells, 9,983 macros
r2   dd89ede   5_place      +0.6      0          -35.0 (FF)    not run  n/a   107,204   core 44,790
r3   a7c09d2   5_place      +0.2      0          not read      not run  n/a   not read  core 44,427
r3   a7c09d2   7_cts        -25.9     -1,395     +5.2 (FF)     not run  n/a   116,584   14,769 cells
r3   c0c3c65   8_grt        -139.5    -1,144     +3.1 (FF)     0        n/a   121,086   15,123 cells
r3   cc35525   10_final     -416.9    -3,189     -8.2 (FF)     0        0     121,086   15,123 cells
r4   c765763   10_final     -416.9    -3,189     -8.2 (FF)     0        0     121,086   15,123 cells
r5   0e59d41   9_eco        -110.2    -4,695     -8.2 (SS)     not read 0     121,668   15,172 cells
r6   fcf3629   9_eco        -208.9    -1,942     +9.4 (FF)     not read 0     128,445   15,672 cells
r7   635f945   5_place      +0.2      0          not read      not run  n/a   not read  core 44,427
r7   635f945   7_cts        -25.9     -1,396     +6.5          not run  n/a   not read  not read
r7   635f945   8_grt        not read  not read   not read      0        n/a   not read  not read
r9   fea41dd   5_place      +21.6     0          not read      not run  n/a   106,263   13,682 cells
r9   fea41dd   7_cts        -31.3     -5,283     -83.7         not run  n/a   109,131   14,354 cells
r9   fea41dd   8_grt, setup +1.1 ‡    not read   -99.0 ‡       0        n/a   not read  not read
r10  0c3b72e   7_cts        -31.3     -5,283     -1.5          not run  n/a   not read  not read
r10  af6540c   8_grt        +1.6      0          +2.8          0        n/a   not read  not read
r10  2aaa936   9_eco §      +6.7      0          +20.0 §       not read 0     not read  not read
r10  f9e0e0d   10_final     -4.3      -13.0      -5.6 (FF)     not read 0     122,146   see record
r11  b60e35c   9_eco2       +1.6      0          +1.6 (FF)     no route 0     122,146   15,331 cells
r11  b60e35c   10_final     +1.6      0          +1.6 (FF)     not read 0     122,146   15,331 cells
r12  30fe54c   8_grt ¶      +1.6      0          +2.8          0        n/a   not read  not read
r12  30fe54c   10_final     +1.6      0          +1.6 (FF)     not read 0     122,146   15,331 cells
r13  3d13369   7_cts        -33.8     -3,717     -6.3          not run  n/a   not read  not read
r13  3d13369   8_grt ¶      +18.0     0          -5.9          0        n/a   not read  not read
r13  3d13369   9_route      not read  not read   not read      n/a      0     not read  not read
r13  b112af0   9_eco §      +8.0      0          +4.0 §        not read 0     not read  not read
r14  d85ee3e   7_cts        -15.1     -208       -0.8          not run  n/a   not read  not read
r15  4190c9d ° 7_cts        -13.8     -132       -2.6          not run  n/a   not read  not read
r16  4190c9d   7_cts        +5.8      0          -1.4          not run  n/a   110,650   not read
r16  4190c9d   8_grt        +21.2     0          +10.0         0        n/a   111,654   not read
r16  4190c9d   9_eco        -41.4     not read   +1.7 (FF)     not read 0     111,749   14,583 cells
r17  b2396c5   7_cts        +5.8      0          -1.1          not run  n/a   not read  not read
r17  b2396c5   8_grt        +20.0     0          +4.9          0        n/a   not read  not read
r18  4b57b49 ⁑ 9_eco        -24.1     not read   +2.0 (FF)     not read 0     not read  not read
r18  4b57b49 ⁑ 9_eco2       -19.2     not read   +2.0 (FF)     no route 0     not read  not read
r19  e68c84b ⁂ 7_cts        +9.9      0          -0.1          not run  n/a   not read  not read
r19  e68c84b ⁂ 8_grt        +0.5      0          +6.3          0        n/a   not read  not read
r20  df04bf5   7_cts        +6.0      0          -1.3          not run  n/a   not read  not read
r20  df04bf5   8_grt        +3.1      0          -4.3          0        n/a   not read  not read
r20  df04bf5   9_route ††   -35.5     -318       not read      n/a      0     not read  not read
r20  419b21e   9_eco2       +8.9      0          +1.5 (FF)     n/a      0     not read  not read
r20  240f82f   10_final     +9.0      0          +1.5 (FF)     0        0     111,514   14,410 cells
r21  9dcc3d9   5_place      +11.8     0          not read      not run  n/a   not read  not read
r21  d54edc6   7_cts        +19.0     0          -3.6          not run  n/a   not read  not read
r21  d54edc6   8_grt        -6.8      not read   +0.8          0        n/a   not read  not read
r21  d54edc6   9_route ††   -87.6     -566       -2.9          n/a      0     not read  not read
r21  c577937   9_eco2       +3.8      0          +1.4 (FF)     n/a      0     not read  not read
r21  e62049f   10_final     +5.1      0          +3.6 (FF)     0        0     111,285   14,408 cells
r22  770ff4b   5_place      +23.1     0          not read      not run  n/a   not read  not read
r22  770ff4b   7_cts        +21.4     0          -3.2          not run  n/a   not read  not read
r22  770ff4b   8_grt        +21.5     0          -3.4          0        n/a   not read  not read
r22  770ff4b   9_route ††   -26.6     -114       -7.7          n/a      0     not read  not read
r22  770ff4b   9_eco2       +3.7      0          -12.4 (FF)    n/a      0     not read  not read
r22  770ff4b   10_final     +5.5      0          -8.4 (FF)     0        0     111,068   14,392 cells
r23  41b0c50   9_eco3 ‡‡    +279.7    not read   +2.0 (FF)     n/a      0     not read  not read
r23  41b0c50   10_final     -15.2     -29.0      +3.0 (FF)     0        0     not read  not read
r23  edf2166   9_eco4       +6.4      0          +2.0 (FF)     n/a      0     not read  not read
r23  edf2166   10_final     +8.5      0          +3.0 (FF)     0        0     111,208   14,404 cells
r24  22e4dc6 ※ 10_final     +8.5      0          +3.0 (FF)     0        0     111,208   14,404 cells
==== ========= ============ ========= ========== ============= ======== ===== ========= ====================

‡ Against the repair's own margins of 22 ps; hold is before its repair,
which was stopped unfinished after an hour. § The ECO's own view before
its route, with new nets on estimated wires; the 10_final row is sign-off's. The r9 figures from 5_place
on rest on the calibrated estimates of run r8, the earlier ones on the
platform's; r9 hold at the tree stage is before any hold repair. ¶ The
global route stage's own closing report, equal to r10's line for line.
\* synthesized count; the placed count was not recorded. \** Liberty area of the
first mapping, macros included. † The commits of r0 and r0b were not
recorded with the runs; these are the newest RTL commits before each run.
° r15 ran the text of 4190c9d before its tap search was shared with the
SRAM taps (same rule; the trim nets were renamed).
⁑ r18 ran the ECO of 4b57b49 on r16's routed database, before its
single-register bound went from 44 to 40 ps; eight threads. The r16 9_eco
row is the second round's first reading on extracted wires; its cell
count is the final target check's kind (macros, taps and fill left out).
⁂ r19 ran the tree stage of e68c84b on r16's scan database (before the
lanes' stage registers were kept), three threads. †† Extracted in a
session of its own and timed at SS, before the ECO. The r20 9_eco2 row is
the second round's own reading on the routed wires, the 10_final row
sign-off's. The r21 rows are the same kinds; its 9_route hold is the
ECO's first reading at its worst corner. ‡‡ The hold round's own view
after its route, FF alone, so its setup figure is at FF. r23 continues
r22's clone; its 9_eco4 row is the second flavour round's own reading.
※ r24 is one ``make signoff`` from a clean clone; every stage's database
equals r23's, and its row is sign-off's.

Records
-------

- ``r1_trial_placement.rst``: the trial netlist placed on the designed
  floorplan, and the synthesis script that brought it within 5% of the period.
- ``r2_ci_placement.rst``: the same flow from a clean clone through ``.ci/run``,
  after the projection fix.
- ``r3_first_full_pass.rst``: the first pass through clock tree, routing, GDS
  and the whole sign-off run, with its misses and what they call for. The
  10_final row gives sign-off's figures on extracted wires, the rows before
  it the flow's estimates.
- ``r4_clean_make_signoff.rst``: ``make signoff`` from a clean clone of
  c765763, resumed once after the kernel ended its detailed route, which
  repeats r3 exactly.
- ``r5_eco.rst``: the timing ECO on the routed database of r3, which closed
  port skew, clock pin slew, setup at TT and the reset port buffers, and
  left setup at SS to its own clones. Its row gives sign-off's figures after
  the final stage. The incremental global route of the ECO wrote no
  congestion report, so its overflow was not read.
- ``r6_eco.rst``: the second ECO on the same routed database, with setup
  repaired by sizing only and 20 ps margins. Hold met at every corner and
  the signal slew misses fell to one pin; setup at SS missed by 209 ps on
  input paths behind its own hold buffers, timed without wires.
- ``r7_grid.rst``: the resized power grid, run through placement, the clock
  tree and the global route (its repair was not finished), and judged for
  IR drop on a copy of the r6 final database.
- ``r8_estimates.rst``: placement and global-route estimates against
  extracted wires on the r3 and r4 route, and the calibrated settings.
- ``r9_clock_tree.rst``: the clock tree built from the placed registers,
  through global route, with the steps that were tried and dropped.
- ``r10_routed.rst``: the new clock tree through global route, detailed
  route, the ECO with new nets on estimated wires, and the whole sign-off.
  Setup at SS misses by 4.3 ps on 4 endpoints and hold by 5.6 ps on one
  scan link; IR drop and signal slew pass. Also the early port clocks that
  were tried and not taken.
- ``r11_second_eco.rst``: a second ECO round on the r10 routed database.
  Routing its changed nets beside the kept wires failed twice; the round
  that changes only cell flavours, four buffers, met setup and hold and
  brought cfg_clk within the clock report's bound, and the whole sign-off
  run passes. Also the views read back and the final netlist's throughput.
- ``r12_release.rst``: release 1.0, ``make signoff`` from a clean checkout
  of 30fe54c with an empty build folder, in one go. Every own check and the
  whole sign-off run pass, and ``signoff run --release`` passes on the same
  files. It repeats r11 exactly; the views and the final netlist's
  throughput on its database.
- ``r13_hold_scan_eco.rst``: the scan order from the tree, hold repair with
  HB3xp67 and the ready inputs' first gates, through global route and
  detailed route with twelve threads, the hold estimates against extracted
  wires, and the ECO that routes only its changed nets: three ways failed
  on the kept clock nets' spacing rule, and the fourth, with the rule taken
  off, routed clean in 1,795 s; why its setup repair did not hold, and
  the second round that closed setup (+2.5 ps at SS) by flavour swaps.
- ``r14_clock_tree.rst``: what sets the clk insertion, and the shorter tree
  judged after the tree stage, where the mean falls from 370.5 to 298.2 ps
  on estimates and 64 port registers come late.
- ``r15_late_leaves.rst``: why the ``u_fill`` port registers came late
  (the tree runs from the pin down to its root and back up), and the tree
  stage that hangs late leaf buffers from earlier tree nets: skew 80.9 to
  47.4 ps and the clk port registers 60.0 to 27.4 ps off the mean at SS, on
  estimates.
- ``r16_back_end.rst``: ``make signoff`` of 4190c9d through the ECO, its
  stage times, hold cells by class and by their slack without them,
  cells, area and power by group, why setup fell in the ECO and why 80
  port registers came late, and runs r17 (the tree stage's fallback, to
  global route) and r18 (the new ECO on r16's routed database).
- ``r19_lanes_and_leaves.rst``: the lanes' ``cell_done`` and
  ``product_valid`` registers, merged into one for sixteen lanes by
  synthesis, kept apart; BUFx4 leaf buffers under the clock gates, which
  brought sign-off's power figure on r16's ECO database from 100.64 to
  95.57 mW; the tree stage with both on r16's placement.
- ``r20_whole_run.rst``: ``make signoff`` of release 1.1's flow from a
  clean clone: stage times, the tree, global route and the routed wires,
  and the ECO route that stopped three times with DRT-1231 on kept nets,
  so that the ECO routes the block again in full.
- ``r21_whole_run.rst``: ``make signoff`` of release 1.1's flow from a
  clean clone after r20's two sign-off items: port buffers on the ready
  inputs, the port register list traced to the outputs, and the second
  ECO round's threshold voltage order corrected after it missed hold.
- ``r22_error_mend.rst``: ``make signoff`` from a clean clone on the RTL
  that sets ERROR on every failed burst and the tree stage that hangs each
  SRAM from its nearest net: the SRAM clock rows, the hold miss at FF that
  sign-off found, and the hold round that stopped with DRT-1231 in its
  route beside the kept wires.
- ``r23_hold_round.rst``: r22's clone restarted at the hold round: the
  port budget register that the flow chose on wire estimates, the hold
  round and the second flavour round that closed the layout, and sign-off's
  PASS.
- ``r24_clean_run.rst``: ``make signoff`` of 22e4dc6 from a clean clone
  with an empty build folder, in one go, with every stage's database equal
  to r23's; every own check and the whole sign-off run pass.
