# Bainbridge-BEVP

Bainbridge-BEVP (`bevp`) is the height-bin voxel pooler of an agricultural
vision processor. It projects each cell of a bird's-eye-view grid into the
feature maps of up to six cameras at four to eight height slices,
interpolates the INT8 features there, and pools them into a maximum and a
mean per cell and channel, streamed out on AXI4-Stream. It is one flat ASAP7
block with seven SRAM macros, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

**Release 1.0 is commit 30fe54c, and `bevp` is signed off.** Run r12 was
`make signoff` from a clean checkout of 30fe54c with an empty `build/`, in
one go: every stage from synthesis to the GDS, the project's own checks,
which all pass, and the sign-off run, which ended with `SIGNOFF PASS bevp:
29 passed` with nothing listed in `signoff/pending`. `signoff run
--release` on the same files also gave `SIGNOFF PASS bevp: 29 passed`,
with the release bars (`runs/r12_release.rst`). r12 repeats run r11
exactly, and the table below names r12 for every figure that it made.

The last step to closure was the second ECO round, `9_eco2` (b60e35c,
`runs/r11_second_eco.rst`). It changes only the threshold voltage flavour
of four buffers on the routed wires, so no wire moves and its timing is
sign-off's: setup at SS went from -4.3 to +1.6 ps, hold at FF from -5.6 to
+1.6 ps, and `cfg_clk` less `clk` at the crossing registers from -32.6 to
-22.3 ps at SS, within the clock report's 30 ps.

Still open: the clock tree misses two of its aims on the routed tree, mean
insertion 404.0 ps at SS (aim under 350) and skew 89.4 ps (aim about 60).
These are the project's aims, not limits of the specification. Setup at SS
and hold at FF each pass by 1.6 ps only.

**Release 1.1 is in progress on `main`, and it is not signed off.** It is
the same block at the same limits with fewer cells that do no function
work. `main` differs from release 1.0 in its flow: the tree stage orders
the scan chains by clock arrival, hold repair before routing uses the
kit's delay cell HB3xp67, placement fixes the ready inputs' first gates
beside their pins, the clk tree is built shorter and hangs late leaf
buffers from earlier tree nets, detailed route and the ECO take twelve
threads, and the ECO routes only the nets that it changes. Run r16 took
`make signoff` of 4190c9d through the ECO (its first four stages copied
from an earlier build whose stamps were equal): 1,884 hold cells, 111,749
standard cells, 14,583 um2 of cell area and 100.64 mW (estimate), but 80
port registers of `u_fill` came 61 to 66 ps after the clk mean on the
routed wires, against sign-off's 47 ps, and setup at SS after the ECO read
-41.4 ps, so r16 was not taken to sign-off. The commits after it answer
both; they have been run on r16's databases but not through a whole run.
The targets of release 1.1 and the figures measured so far are in the
section Release 1.1 below. `signoff/bevp.toml` judges two of them as
goals, and both stand in `signoff/pending`.

![Routed layout of run r10, which is also that of r11 and r12 (r11 only changes cell flavours, and r12 repeats r11): macros dark grey, registers by unit (projection red, interpolation blue, pooling green, tags orange, fill purple, banks brown, output buffer teal, configuration magenta, sequencer yellow, homography table pink), unnamed logic light grey](runs/r10_layout.png)

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, every run | pass | 11 of 11 pass | 4151314, `make bench`; 30fe54c, r12 sign-off (release 1.0) |
| warm throughput | at least 1.0 sample per cycle | 1.0 on the RTL and 1.0 on the final netlist, 3,072 cycles a warm tile | 30fe54c, r12 sign-off (release 1.0) (workload); r12 database, `make netlist-throughput` at 30fe54c |
| coverage | 90% of lines and branches | 100% and 100% (838 lines, 273 branches) | 30fe54c, r12 sign-off (release 1.0) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 (survivors 20 and 109 are equivalent, see `tb/README.rst`) | 4151314, `make mutants`; 30fe54c, r12 sign-off (release 1.0) |
| four-state reset check | no unknown control output | pass | cc35525, r3 |
| gate-level simulation | bench passes on both netlists | 22 of 22 | 30fe54c, r12 sign-off (release 1.0) |
| equivalence, RTL match | proved | proved: 9,696 of 9,696 registers' next states, 348 of 348 outputs and 1,099 of 1,099 macro inputs equal to the synthesized netlist (r10: 1,525 points by random cycles only) | 30fe54c, r12 sign-off (release 1.0) |
| setup at SS, 943 ps | WNS 0 | +1.6 ps, `g_lane[7].u_pool.cell_done_reg` to `g_lane[0].u_pool.product_low[25]_reg` (r10: -4.3 ps on 4 endpoints; r6: -208.9 ps) | 30fe54c, r12 sign-off (release 1.0) |
| setup at TT | WNS 0 | +160.1 ps | 30fe54c, r12 sign-off (release 1.0) |
| hold, both modes | WNS 0 at every corner | +1.6 ps at FF, +8.1 ps at TT, +15.8 ps at SS (r10: -5.6 ps at FF on one scan link) | 30fe54c, r12 sign-off (release 1.0) |
| port registers from the clk mean | within 47 ps | 44.5 ps at SS, the farthest `u_outbuf.m_axis_tdata[119]_reg` | 30fe54c, r12 sign-off (release 1.0) |
| clock pin slew at TT | at most 60 ps | 48.8 ps, `u_pool_ctrl.held_cell[3]_reg/CLK` | 30fe54c, r12 sign-off (release 1.0) |
| cfg_clk to clk at the crossing registers | within 30 ps at SS and FF (project's aim) | -22.3 ps at SS, -16.1 ps at FF (r10: -32.6 ps at SS) | 30fe54c, r12 clock report |
| clk mean insertion, routed | under 350 ps at SS (project's aim) | 404.0 ps at SS, 255.1 ps at FF: missed | 30fe54c, r12 clock report |
| clk skew over registers, routed | about 60 ps at SS (project's aim) | 89.4 ps at SS, 60.8 ps at FF: missed | 30fe54c, r12 clock report |
| signal slew | Liberty's 320 ps | 305.3 ps at SS, `place19725/A` | 30fe54c, r12 sign-off (release 1.0) |
| static IR drop | 2% per rail | VDD 1.59%, VSS 1.50% (estimate: SRAM power from Liberty) | 30fe54c, r12 sign-off (release 1.0) |
| power, workload at TT | plan 100 mW | 102.4 mW, 48.6 mW of it in the SRAMs (estimate: the SRAMs have typical views only) | 30fe54c, r12 sign-off (release 1.0) |
| routing | no overflow, no DRC | global overflow 0, 0 router markers after the ECO (the second round routes nothing), DRC and LVS pass | 30fe54c, r12 sign-off (release 1.0) |
| port cells beside their pins | each within the wire that takes 5% of its interface's internal share at SS (41.8 to 77.8 um) | farthest 35.4 um (`u_cfg.read_address_valid_reg`); ready inputs' first gates at most 22.9 um; r6 final: 73 cells over | 30fe54c, r12 final target check |
| M7 reservation | no block metal on every third M7 track | 5,649 M7 shapes, none on a reserved track | 30fe54c, r12 final target check |
| synthesized cells | about 44,000 (plan) | 99,052 | cc35525, r3 sign-off |
| placed cells | about 50,000 (plan) | 122,146, 12,621 of them hold buffers (8,692 on scan links); r6: 128,445 | 30fe54c, r12 final target check; r10 `scripts/hold_buffers.tcl` |
| starting utilization | 52% in a 3:2 outline | 51.9%, core 257.90 x 172.26 um | a7c09d2, r3 |
| die area, fixed at freeze | at most 45,400 um2 | 45,360 um2 (260.064 x 174.42 um) | e8789bd, r9 floorplan check |
| SLVT share | at most 35% of cells | 10.1% (12,326 cells) | 30fe54c, r12 final target check |
| scan | eight equal chains | 8 x 1,211 flops, 1 lockup latch; flush passes on the stitched and on the final netlist with the gate copies | cc35525, r3; 30fe54c, r12 |
| sign-off | SIGNOFF PASS | `make signoff` from a clean checkout: every own check passes and `SIGNOFF PASS bevp: 29 passed`, nothing pending, record compared; `signoff run --release` on the same files: `SIGNOFF PASS bevp: 29 passed`, release bars met | 30fe54c, r12 (release 1.0) |

Figures that depend on the SRAMs rest on their typical-only Liberty views
and are estimates. The cell counts are about twice the plan's estimate,
mostly in the lanes' and the projection's multiply arrays; `doc/plan.rst`
(Size) records the corrected size. Run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit a7c09d2. Its synthesis measured 13,065 um2 of
standard cells (scan flops counted at their scan size) and 9,983 um2 of
macros, which at 52% starting utilization in a 3:2 rectangle gives a core of
257.90 x 172.26 um in a die of 260.06 x 174.42 um (`doc/plan.rst`, Outline).
From here on an RTL change needs a reason from a report, a review finding or
a failing test. The r3 sign-off run asked for none: its misses are all in
the clock tree, repair and the power grid.

## Design review coverage

The findings of `doc/design_review.rst` are covered as follows, all at
cc35525 in run r3 unless named otherwise:

| finding | covered by |
|---|---|
| 1, 2, 5, 6, 7 | bench runs `workload`, `misses`, `commands` and `edges`, on the RTL and on both netlists (gate-level simulation) |
| 3, 4, 13 | bench runs `resets_alone`, `resets_together` and `frames`, and the `crossings` check |
| 15 | bench run `registers` |
| 8, 10 | the cell counts of r2 and r3 in `runs/README.rst` |
| 9 | the clock report after the tree and after routing (`runs/r3_first_full_pass.rst`) |
| 11 | the floorplan check and the placed timing of the coefficient read path (r1, r2) |
| 12 | needs no run |
| 14 | the `slack` check of both modes at SS, TT and FF, which passes on every path between the two clocks |
| 16 | the SRAM rows of the clock report: 24.7 to 33.3 ps of clock slew at SS on the routed r10, r11 and r12 databases (r6: 177 to 243 ps at TT), and sign-off's clocks check, which passes in r10, r11 and r12 |
| 17 | the clock report's port registers, 17.2 ps from the mean at SS and at FF on the routed r11 and r12 databases (r10: 17.8 and 17.4 ps), and sign-off's port skew, which passes in r10, r11 and r12; late groups are still not moved |
| 18 | `make scan_flush_final`, run by `make signoff`; it passed on the r10, r11 and r12 final databases with the tree stage's gate copies |
| 19 | the floorplan check's port cells, which fails on an unlisted input that meets logic (seen failing twice) and passes on the r10, r11 and r12 final databases; placement now fixes the ready inputs' first gates beside their pins, and on the r13 placed database they stand 1.1 to 21.2 um from them (r12: up to 22.9 um) |

## Release 1.1

Release 1.1 keeps the RTL, the die and every limit of release 1.0. Its own
targets are set against run r12. No run of 1.1 has reached sign-off, so
none of the figures below is final; those before routing rest on
placement estimates, and the power is an estimate since the SRAMs have
typical views only.

| figure | r12 (release 1.0) | 1.1 target | measured for 1.1 | run |
|---|---|---|---|---|
| hold cells, all classes | 12,621 | at most 4,000 | 1,884 after the ECO | 4190c9d, r16, `scripts/hold_buffers.tcl` on 9_eco |
| hold cells on scan links | 8,692 | at most 1,000 | 759 after the ECO | 4190c9d, r16, 9_eco |
| placed cells | 122,146 | at most 114,000 | 111,749 after the ECO | 4190c9d, r16, 9_eco, counted as the final target check counts |
| standard-cell area | 15,330.9 um2 | at most 14,800 um2 (goal) | 14,583 um2 | 4190c9d, r16, `signoff run --only placement,power,goals` on 9_eco |
| power, workload at TT (estimate) | 102.4 mW | at most 100.0 mW (goal) | 100.64 mW: missed by 0.64 mW | 4190c9d, r16, the same sign-off run |
| clk mean insertion, routed, SS | 404.0 ps | under 350 ps | 278.2 ps | 4b57b49's ECO on r16's routed database, r18 part two |
| clk skew over registers, routed, SS | 89.4 ps | at most 65 ps | 65.5 ps: 0.5 ps over (r17's tree, not routed: 41.7 ps on estimates against r16's 60.1) | the same |
| ECO stage | 7,180 s, 39 GB | under 3,600 s | 1,260 s, 39.3 GB, 12 threads, 202 nets routed, 0 markers | 4190c9d, r16 |
| detailed route | 4,767 s, 8 threads | | 2,834 s, 12 threads, 34.2 GB, 0 markers | 4190c9d, r16 |
| whole `make signoff` from a clean checkout | 5 h 10 min | under 4 h | not run to its end: r16 was stopped in the second round | |

Run r16 (`runs/r16_back_end.rst`) took `make signoff` of 4190c9d through
the ECO. Two faults stopped it short of sign-off, and the commits after it
answer each, measured on r16's databases but not yet in a whole run:

- **Port registers.** The tree stage left the leaf of the `u_fill` gate
  copies late, since no tree net lay in its window, and on the routed
  wires 80 of their port registers came 61 to 66 ps after the clk mean,
  against sign-off's 47 ps. The ECO moved two a net. b2396c5 lets the
  tree stage try the early nets (run r17: clk port registers 22.4 ps off
  the mean after global route, on estimates), and 4b57b49 lets the ECO
  move a late register's clock gate or leaf buffer one stage up (run r18:
  41.0 ps at SS on routed wires; the latest cfg_clk port register read
  47.5 ps, so single registers now move from 40 ps, which was not run).
- **Setup in the ECO.** Its slew step put one BUFx4f before 36 far loads
  of a net on the worst path, and setup at SS after the ECO read -41.4 ps
  against -25.7 ps before it. 4b57b49 gives such nets a BUFx12f; with
  both changes the ECO left -24.1 ps (r18), and the second round's flavour
  swaps then reached -19.2 ps and could make no further step. Hold met
  every corner (+2.0 ps at FF).

**Still open before a whole run can pass:** eleven product registers of
`g_lane[0].u_pool` miss setup at SS by up to 19.2 ps on r16's placement.
Their paths start at `g_lane[7].u_pool.cell_done_reg` and cross the die;
they read at least +21 ps after global route on estimates (every path
did) and -25.7 ps on the routed wires before the ECO, so this broadcast
needs mending before detailed routing, where the estimates miss it by at
least 46 ps.

![Layout of run r16 after the ECO (9_eco, 4190c9d): macros dark grey, registers by unit (projection red, interpolation blue, pooling green, tags orange, fill purple, banks brown, output buffer teal, configuration magenta, sequencer yellow, homography table pink), other logic light grey](runs/r16_layout.png)

The power goal is missed by 0.64 mW. Of the 15.0 mW in the clock network,
8.5 mW is in 1,144 BUFx12 leaf buffers under the clock gate copies and
1.4 mW in 358 trim buffers; the 1,884 hold buffers draw 0.07 mW. Read at FF
on extracted wires without their buffers, 610 of the scan-link hold
buffers and 192 of the others stand on chains that would meet hold
anyway. The ECO's own setup view has been optimistic in every run since
r13, because the nets it touches are timed on estimates
(`runs/r13_hold_scan_eco.rst`).

## Releases

| release | commit | signed off | verdicts | run |
|---|---|---|---|---|
| 1.0 | 30fe54c | yes | `make signoff` from a clean checkout with an empty `build/`: own checks pass, `SIGNOFF PASS bevp: 29 passed`; `signoff run --release`: `SIGNOFF PASS bevp: 29 passed` | r12, `runs/r12_release.rst` |

To build release 1.0, check out its tag and run `make signoff` there
(`git checkout v1.0`, with an empty `build/`); it needs nothing from a later
commit. `main` builds the work towards release 1.1 with the same command.

Release 1.0 is commit 30fe54c. Its `make signoff`, run once from a clean
checkout with an empty `build/`, gave the figures of this README; the
release run's `report.json` has verdict PASS with the release bars.
`signoff/pending` has no open row. The hand-off views were built from the
r12 database (`make views`) and read back with all twelve timing figures
equal to sign-off's (`make views-check`, `VIEWS READ`), and the final
netlist gives 1.0000 samples per cycle (`make netlist-throughput`).
Commits after 30fe54c up to 33487cb change only documents and run records;
later commits change the flow for release 1.1.

## Use

| command | what it does |
|---|---|
| `make -j4 test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check; the function checks run beside the flow |
| `make place` | synthesis, floorplan, power grid, scan flop replacement and placement, each stage redone only when the content of its inputs changes |
| `make report` | timing reports of the placed design at SS and FF in both modes |
| `make scan scan_flush` | scan stitching and the flush simulation of every chain |
| `make cts groute droute eco eco2 finish gds` | clock trees, global route with repair, detailed route, the timing ECO on the routed wires with a second detailed route, a second ECO round of threshold voltage swaps on the routed wires, which routes nothing, the final database with fill and its DEF, and the GDS |
| `make views` | the hand-off views (`doc/handoff.rst`) |
| `make views-check` | reads every view back with the tool that uses it and compares its timing with the sign-off run of the same database |
| `make netlist-throughput` | the testbench's workload on the final netlist of the views, which fails without the throughput figure |
| `make scan_flush_final` | the flush simulation of every chain through the final netlist, with the tree stage's clock gate copies and the chain order of `7_cts.chains` |
| `make signoff` | everything above from a clean checkout, the project's own checks (scan flush on the stitched and on the final netlist, four-state reset, floorplan and final targets, clock report), then the whole sign-off run |

Build outputs go to `build/`, which you can make a link to a cache folder.
`.ci/run` (`make -j4 test`) took 17 min 53 s from a clean clone of 0cf617d
pinned to seven cores, and 23 min 54 s from a clean clone of 61f034f with
every core free, with the function checks beside synthesis and placement.
Placement alone took 799 s and 1,089 s in those two runs, which is most of
the spread. From a clean clone of f80c462, which places the port cells
beside their pins, it took 23 min 41 s with an empty HOME, pinned to eight
cores beside a run of the clock tree stage, and from a clean clone of
0c3b72e 22 min 44 s with every core free. From a clean clone of 1c86e3b
it took 27 min 1 s with an empty HOME, pinned to three cores beside a
sign-off run. From a clean clone of b60e35c it took 31 min 22 s with
an empty HOME, pinned to three cores beside two sign-off runs, and from a
clean clone of 30fe54c 26 min 58 s with an empty HOME, pinned to three
cores beside the first stages of r12, and from a clean clone of 14e33e5
21 min 32 s with an empty HOME, pinned to twelve cores. From a clean clone
of 6591002, with the new placement of the ready inputs' first gates, it
passed in 35 min 36 s with an empty HOME, pinned to three cores beside the
ECO runs of r13; the commits after it change the ECO scripts, the ECO's
lines of `flow/back.mk` and documents.
The back end after placement takes about four and a half hours and is not
part of CI. In r10 the tree took 18 min, global route 15 min, detailed route
88 min, the ECO 111 min, the final stage and GDS 5 min, and the sign-off run
about 30 min; in r11 the second ECO round took 4 min and the sign-off run
about 30 min. The whole of r12, from an empty `build/` to the sign-off
verdict, took 5 h 10 min. Detailed route and the ECO each take up to 40 GB, so nothing
large can run beside them on a 48 GB machine.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the block off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and Tcl with tcllib, and the ASAP7 platform in `$FLOW_HOME`. `.ci/run`
installs the Debian packages it needs (`make`, `python3`, `tcl`, `tcllib`)
when they are missing.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, clocking, resets,
  floorplan and sizes.
- `doc/interface.rst`: ports, registers, command rules and outcomes.
- `doc/design_review.rst`: the design review findings and the runs that
  cover them.
- `doc/scan.rst`: the scan chains and their flush test.
- `tb/README.rst`: the testbench and its runs.
