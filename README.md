# Bainbridge-BEVP

Bainbridge-BEVP (`bevp`) is the height-bin voxel pooler of an agricultural
vision processor. It projects each cell of a bird's-eye-view grid into the
feature maps of up to six cameras at four to eight height slices,
interpolates the INT8 features there, and pools them into a maximum and a
mean per cell and channel, streamed out on AXI4-Stream. It is one flat ASAP7
block with seven SRAM macros, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

**`main` is signed off at commit 22e4dc6** by run r24
(`runs/r24_clean_run.rst`): one `make signoff` from a clean clone with an
empty `build/`, which passed every own check and ended `SIGNOFF PASS
bevp: 28 passed`. The commits after 22e4dc6 change no RTL, constraint or
flow file: 3e01224 adds the range-bit bench (`make wrap`, `tb/README.rst`)
and two `[[fault]]` entries to the sign-off configuration, and was checked
only by `signoff run --only lock,design,faults` and CI, not by a whole
sign-off run. Releases 1.0 and 1.1 are signed off as recorded under
Releases below.

![Layout of run r24 (10_final at 22e4dc6, byte for byte r23's): macros dark grey, registers by unit (projection red, interpolation blue, pooling green, tags orange, fill purple, banks brown, output buffer teal, configuration magenta, sequencer yellow, homography table pink), other logic light grey](runs/r23_layout.png)

## Targets and measured results

The figures are run r24's (`runs/r24_clean_run.rst`), one `make signoff`
of 22e4dc6 from a clean clone with an empty `build/`. Figures that depend
on the SRAMs rest on their typical-only Liberty views and are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, every run | pass | 11 of 11 pass, `misses` and `resets_alone` with ERROR cleared or reset in mid-job | 6761e24, `signoff run --only lock,design,bench,coverage,mutants`; 22e4dc6, r24 sign-off |
| warm throughput | at least 1.0 sample per cycle | 1.0 on the RTL; 1.0000 on the final netlist (`make netlist-throughput`) | 22e4dc6, r24 sign-off (workload) and r24 `make netlist-throughput` |
| range-bit bench | pass, and fail on a range check that misses bit 15 | pass in 6,314 cycles; `signoff` faults check 2 of 2: both range-bit faults (x and y) make it print `beats differ` | 3e01224, `make wrap` and `signoff run --only lock,design,faults` |
| coverage | 90% of lines and branches | 100% and 100% (833 lines, 270 branches) | 22e4dc6, r24 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 (survivors 20 and 108 are equivalent, see `tb/README.rst`) | 22e4dc6, r24 sign-off |
| four-state reset check | no unknown control output | pass | 22e4dc6, r24 own checks |
| gate-level simulation | bench passes on both netlists | 22 of 22 | 22e4dc6, r24 sign-off |
| equivalence, RTL match | proved | final netlist against the synthesized one proved in full: 9,725 of 9,725 registers' next states, 348 of 348 outputs and 1,099 of 1,099 macro inputs (`equiv`); synthesized netlist against the RTL (`rtl`): 348 of 348 outputs and 1,099 of 1,099 macro inputs proved, 8,355 of 9,884 registers' next states proved and 1,529 of 30,975 compare points on 20,000 random cycles only, which sign-off notes as not a full proof | 22e4dc6, r24 sign-off |
| setup at SS, 943 ps | WNS 0 | +8.5 ps, `u_proj.x_product[27]_reg/D` | 22e4dc6, r24 sign-off |
| setup at TT | WNS 0 | +201.9 ps | 22e4dc6, r24 sign-off |
| hold, both modes | WNS 0 at every corner | +20.8 ps at SS, +11.0 ps at TT, +3.0 ps at FF (`u_proj.side_pipe[81]_reg/D`) | 22e4dc6, r24 sign-off |
| port registers from the clk mean | within 47.15 ps | 41.3 ps at SS, 38.5 ps at TT, 37.5 ps at FF, `u_fill.beat_data[36]_reg`; 0 of 560 over | 22e4dc6, r24 sign-off |
| clock pin slew at TT | at most 60 ps | 40.3 ps, `g_lane[1].u_pool.product_low[19]_reg/CLK` | 22e4dc6, r24 sign-off |
| SRAM clock pin slew | at most 60 ps at SS and FF (plan, Clock tree, step 5) | 25.2 to 32.3 ps at SS, 15.6 to 23.4 ps at FF; taps 61.2 to 130.9 um from the pins (estimates) | 22e4dc6, r24 clock report of 10_final |
| cfg_clk to clk at the crossing registers | within 30 ps at SS and FF (project's aim) | 8.3 ps at SS, 0.8 ps at FF (cfg_clk less clk) | 22e4dc6, r24 clock report of 10_final |
| clk mean insertion, routed | under 350 ps at SS (project's aim) | 277.2 ps at SS, 183.7 ps at FF | 22e4dc6, r24 clock report of 10_final |
| clk skew over registers, routed | at most 65 ps at SS (project's aim) | 90.3 ps at SS, 67.3 ps at FF: missed | 22e4dc6, r24 clock report of 10_final |
| signal slew | Liberty's 320 ps | 278 ps at SS, `place19020/A` | 22e4dc6, r24 sign-off |
| static IR drop | 2% per rail | VDD 1.60%, VSS 1.57% (estimate: SRAM power from Liberty) | 22e4dc6, r24 sign-off |
| power, workload at TT | at most 100 mW (goal) | 95.95 mW, 48.6 mW of it in the SRAMs (estimate: the SRAMs have typical views only) | 22e4dc6, r24 sign-off |
| standard-cell area | at most 14,800 um2 (goal) | 14,403.9 um2 | 22e4dc6, r24 sign-off |
| routing | no overflow, no DRC | global overflow 0, 0 router markers after each route, DRC and LVS pass | 22e4dc6, r24 (global route, route, ECO, hold round) and r24 sign-off |
| port cells beside their pins, M7 reservation, SLVT share | as in the final target check | farthest port cell 34.6 um (`u_cfg.read_address_valid_reg`), ready inputs' first gates 1.5 to 19.1 um; 4,923 M7 shapes, none on a reserved track; 6.8% SLVT (7,611 cells) | 22e4dc6, r24 final target check |
| placed cells | at most 114,000 | 111,208 | 22e4dc6, r24 sign-off |
| hold cells | at most 4,000, of them at most 1,000 on scan links | 2,350, 947 of them on scan links (819 on input ports, 584 other) | r24's 10_final database, `scripts/hold_buffers.tcl` (HB3xp67 and BUF cells named `hold<N>` or `eco3_hold_<N>`) |
| die area, fixed at freeze | at most 45,400 um2 | 45,360 um2 (260.064 x 174.42 um) | 22e4dc6, r24 sign-off |
| scan | eight equal chains | 8 chains of 1,214 or 1,215 flops, 1 lockup latch; flush passes on the stitched and on the final netlist | 22e4dc6, r24 own checks |
| sign-off | SIGNOFF PASS | `make signoff` from a clean clone with an empty `build/`: every own check passes and `SIGNOFF PASS bevp: 28 passed`, record compared with r23's figures; the release bars (`signoff run --release`) were not run on r24, and passed (`SIGNOFF PASS bevp: 28 passed`) on r23's byte-equal database at edf2166 | 22e4dc6, r24 sign-off; edf2166, r23 release run |
| hand-off views | read back, timing equal to sign-off's | `VIEWS READ`: 12 of 12 slack figures within 0.1 ps of sign-off's | 22e4dc6, r24 `make views-check` |

## RTL freeze

The RTL is frozen at commit a7c09d2. Its synthesis measured 13,065 um2 of
standard cells (scan flops counted at their scan size) and 9,983 um2 of
macros, which at 52% starting utilization in a 3:2 rectangle gives a core of
257.90 x 172.26 um in a die of 260.06 x 174.42 um (`doc/plan.rst`, Outline).
From here on an RTL change needs a reason from a report, a review finding or
a failing test. The r3 sign-off run asked for none: its misses are all in
the clock tree, repair and the power grid. Commit 770ff4b changes
`bevp_fill` for two failing bench checks: ERROR was set only by the first
failed burst of a job.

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
| 16 | the SRAM rows of the clock report, which fail on a clock slew over 60 ps (the plan's Clock tree, step 5; seen failing on a bad database, `tests/cases/sram_clock_slew.tcl`): 25.2 to 34.2 ps at SS and 15.6 to 25.4 ps at FF on the routed r22 database and 25.2 to 32.3 ps at SS and 15.6 to 23.4 ps at FF on r23's and r24's, with the tap buffers 61 to 131 um from the pins (estimates); 24.7 to 33.3 ps at SS on the routed r10, r11 and r12 databases (r6: 177 to 243 ps at TT); and sign-off's clocks check, which passes in r10, r11, r12, r22, r23 and r24 |
| 17 | sign-off's port skew, which passes in r10, r11, r12, r21, r22, r23 and r24 and failed in r20 (47.97 ps against 47.15 ps); the clock report's port registers, 17.2 ps from the mean at SS and at FF on the routed r11 and r12 databases, counted only the registers behind inputs until ab60275 (275 clk registers where sign-off counts 560), and counts sign-off's 560 from r21 on (31.4 ps at SS, 24.7 ps at FF); the ECO moves late port register groups from r18 on |
| 18 | `make scan_flush_final`, run by `make signoff`; it passed on the r10, r11 and r12 final databases with the tree stage's gate copies |
| 19 | the floorplan check's port cells, which fails on an unlisted input that meets logic (seen failing twice) and passes on the r10, r11 and r12 final databases; placement now fixes the ready inputs' first gates beside their pins: 1.1 to 21.2 um from them on the r13 placed database, 1.1 to 20.2 um on the r20 final database (r12: up to 22.9 um) |

## Releases

| release | commit | signed off | verdicts | run |
|---|---|---|---|---|
| 1.0 | 30fe54c | yes | `make signoff` from a clean checkout with an empty `build/`: own checks pass, `SIGNOFF PASS bevp: 29 passed`; `signoff run --release`: `SIGNOFF PASS bevp: 29 passed` | r12, `runs/r12_release.rst` |
| 1.1 | e62049f | yes; release bars not run | `make signoff` from a clean clone, started again twice at the second ECO round: own checks pass, `SIGNOFF PASS bevp: 28 passed`, nothing pending, record compared | r21, `runs/r21_whole_run.rst` |

To build release 1.0, check out its tag and run `make signoff` there
(`git checkout v1.0`, with an empty `build/`); it needs nothing from a later
commit. Release 1.1 builds from commit e62049f with the same command; it
has no tag. `main` has changed the RTL and the flow since (see the top of
this README).

Release 1.0 is commit 30fe54c. Its `make signoff`, run once from a clean
checkout with an empty `build/`, gave the figures of the Release 1.0
table below; the release run's `report.json` has verdict PASS with the release bars.
`signoff/pending` has no open row. The hand-off views were built from the
r12 database (`make views`) and read back with all twelve timing figures
equal to sign-off's (`make views-check`, `VIEWS READ`), and the final
netlist gives 1.0000 samples per cycle (`make netlist-throughput`).
Commits after 30fe54c up to 33487cb change only documents and run records;
later commits change the flow for release 1.1.

### Release 1.0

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

![Routed layout of run r10, which is also that of r11 and r12 (r11 only changes cell flavours, and r12 repeats r11): macros dark grey, registers by unit (projection red, interpolation blue, pooling green, tags orange, fill purple, banks brown, output buffer teal, configuration magenta, sequencer yellow, homography table pink), unnamed logic light grey](runs/r10_layout.png)

Release 1.0's targets and measured results:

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

### Release 1.1


**Release 1.1 is signed off on commit e62049f.** Release 1.0 (30fe54c,
tag `v1.0`) stays as it was. Run r21 (`runs/r21_whole_run.rst`) was `make
signoff` from a clean clone with an empty `build/`, started again twice in
the same folder after a fix to the second ECO round each time; the content
stamps kept every stage before that round. Its last sign-off run, on
e62049f, ended `SIGNOFF PASS bevp: 28 passed` with `signoff/pending`
empty and the record compared (the lock check is not applicable in the
run's clone, which has no locked copy beside it), and every own check
passed. Setup reads +5.1 ps at SS and hold +3.6 ps at FF, the goals'
power 96.48 mW (estimate) and cell area 14,408 um2. The release bars
(`signoff run --release`), the hand-off views (`make views`, `make
views-check`) and the netlist throughput (`make netlist-throughput`) have
not been run for 1.1. Release 1.1 is the same block at the same limits
with fewer cells that do no function work: against release 1.0 its flow
keeps each pooling lane's own stage registers, orders the scan chains by
clock arrival, builds a shorter clk tree with BUFx4 leaves under the
clock gates, repairs hold before routing with the kit's delay cell
HB3xp67, buffers the ready inputs and fixes their first gates beside their
pins, moves late port register groups in the ECO, and mends the last
setup, hold and slew misses by threshold voltage swaps on the routed
wires. Its targets and figures are in the section Release 1.1 below.

Release 1.1 keeps the RTL, the die and every limit of release 1.0. Its own
targets are set against run r12. The figures below are run r21's, the
second whole `make signoff` of release 1.1's flow
(`runs/r21_whole_run.rst`), with r20's beside them
(`runs/r20_whole_run.rst`); the power is an estimate, since the SRAMs
have typical views only.

| figure | r12 (release 1.0) | 1.1 target | r20 | r21 | where read (r21) |
|---|---|---|---|---|---|
| hold cells, all classes | 12,621 | at most 4,000 | 2,277 | 2,129 | d54edc6, r21, `scripts/hold_buffers.tcl` on 9_eco2 |
| hold cells on scan links | 8,692 | at most 1,000 | 1,004: missed | 1,027: missed by 27 | the same |
| placed cells | 122,146 | at most 114,000 | 111,514, 8.7% SLVT | 111,285, 5.9% SLVT | c577937, r21, final target check |
| standard-cell area | 15,330.9 um2 | at most 14,800 um2 (goal) | 14,410.1 um2 | 14,408 um2 | e62049f, r21 sign-off |
| power, workload at TT (estimate) | 102.4 mW | at most 100.0 mW (goal) | 96.47 mW | 96.48 mW | the same |
| setup at SS / hold at FF | +1.6 / +1.6 ps | not negative | +9.0 / +1.5 ps | +5.1 / +3.6 | the same |
| clk mean insertion, routed, SS | 404.0 ps | under 350 ps | 285.5 ps | 290.7 ps | c577937, r21, clock report of 10_final |
| clk skew over registers, routed, SS | 89.4 ps | at most 65 ps | 74.9 ps: missed | 110.2 ps: missed, one ECO clock buffer 85 ps late | the same |
| ECO stage | 7,180 s, 39 GB | under 3,600 s | 3,279 s, 40.5 GB | 3,416 s, 40.0 GB, the block routed again in full | d54edc6, r21 |
| detailed route | 4,767 s, eight threads | | 3,180 s, 35.5 GB | 3,513 s, twelve threads, 35.2 GB, 0 markers | d54edc6, r21 |
| whole `make signoff` from a clean checkout | 5 h 10 min | under 4 h | not in one go | not in one go: the stages ran 11,721 s to the final database, and the run was started again twice at the second ECO round | |

What the r20 figures rest on:

- **Setup.** Synthesis had merged the sixteen pooling lanes' identical
  `cell_done` and `product_valid` registers into one each, and the one
  `cell_done` register fed every lane's product array across the die: in
  r18 eleven lane 0 product registers missed setup at SS by 19.2 ps.
  61c461f keeps the 32 registers apart (`runs/r19_lanes_and_leaves.rst`).
  In r20 no lane register is among the routed misses before the ECO
  (-35.5 ps at SS, on long wires in `g_lane[13].u_interp`); after the ECO
  and the second round setup reads +8.91 ps at SS and hold +1.54 ps at FF
  on the routed wires.
- **Power.** The tree builder gave the registers under each clock gate
  BUFx12 leaf buffers, 7.2 loads each on average. e68c84b sets them to
  BUFx4: on r16's ECO database sign-off's power check read 95.57 mW
  against 100.64 mW (r19), and r20 reads 96.47 mW.
- **The ECO's route.** Run r20's ECO route beside the kept wires stopped
  three times with the router's DRT-1231 on the M2 strip pins (SE, SI) of
  kept scan flops, also with more access points asked for and with the
  scan enable nets taken off. The ECO now routes the block again in full,
  as r12 did, in 3,279 s with twelve threads; the target of an ECO that
  routes only what it changed is open again.
- **The final target check** followed only BUF cells from `scan_en`; the
  tree stage's hold repair put one HB3xp67 before the whole scan enable
  tree, and 240f82f lets the check follow the kit's delay buffers. It
  fails on a database with one scan flop's enable moved off the tree.

What r21 changed against r20:

- **Port buffers.** Placement puts a BUFx4 between each ready input and
  its first gates, and setup repair keeps the first buffer of every
  input; the ECO gives any input that still meets logic a port buffer.
  Sign-off's `port_buffers` item, which r20 failed on `m_axis_tready`,
  passes.
- **Port registers.** The project's list of port registers missed every
  register behind an output (275 of sign-off's 560 in r20). Traced
  structurally, it counts 560 clk and 93 cfg_clk registers, and the ECO
  moved two of the three `u_outbuf` output gate copies that came 47 ps
  late. Sign-off's port skew passes at every corner.
- **Second ECO round.** It took the threshold voltage flavours as L, R,
  SL from slow to fast, where the kit's order is R, L, SL; in r21 it
  could then not mend a scan link that missed hold at FF by 4.95 ps
  (c577937 corrects the order). It now also steps a cell whose edges read
  over 300 ps to a faster flavour, after sign-off read 340.3 ps on one
  net that the ECO had repeated at its far end (e62049f).

Still open for release 1.1: the release bars, views and netlist
throughput above; the skew target (110.2 ps at SS in r21, worse than
r20's 74.9 ps, since the ECO's clock slew repair hung one register 85 ps
after the mean); the scan link hold cells (1,027 against 1,000); an ECO
that routes only what it changed (the ECO routes the block again in
full); and a `make signoff` in one go under four hours. r21's stages took
11,721 s to the final database, and the last restart, from the second ECO
round, took 1 h 07 min to the verdict.

![Layout of run r21 (10_final, c577937): macros dark grey, registers by unit (projection red, interpolation blue, pooling green, tags orange, fill purple, banks brown, output buffer teal, configuration magenta, sequencer yellow, homography table pink), other logic light grey](runs/r21_layout.png)

## Use

| command | what it does |
|---|---|
| `make -j4 test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants`, the range-bit bench, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check; the function checks run beside the flow |
| `make place` | synthesis, floorplan, power grid, scan flop replacement and placement, each stage redone only when the content of its inputs changes |
| `make report` | timing reports of the placed design at SS and FF in both modes |
| `make wrap` | the range-bit bench: the bench of `tb/` with the run of `tests/wrap/`, whose coordinates lie from 512 to 1,033 pixels |
| `make scan scan_flush` | scan stitching and the flush simulation of every chain |
| `make cts groute droute eco eco2 eco3 eco4 finish gds` | clock trees, global route with repair, detailed route, the timing ECO on the routed wires with a second detailed route, a second ECO round of threshold voltage swaps on the routed wires, which routes nothing, a hold round that puts delay cells before the last hold misses and routes the block again, the threshold voltage round again on the hold round's wires (`9_eco4`), the final database with fill and its DEF, and the GDS |
| `make views` | the hand-off views (`doc/handoff.rst`) |
| `make views-check` | reads every view back with the tool that uses it and compares its timing with the sign-off run of the same database |
| `make netlist-throughput` | the testbench's workload on the final netlist of the views, which fails without the throughput figure |
| `make scan_flush_final` | the flush simulation of every chain through the final netlist, with the tree stage's clock gate copies and the chain order of `7_cts.chains` |
| `make signoff` | everything above from a clean checkout, the project's own checks (scan flush on the stitched and on the final netlist, range-bit bench, four-state reset, floorplan and final targets, clock report), then the whole sign-off run |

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
lines of `flow/back.mk` and documents. From clean clones of 4acd32d and
e688fb5 it passed in 24 min 34 s and 23 min 11 s with an empty HOME,
pinned to three cores beside the tree stage and the hold round of r22,
from a clean clone of edf2166 in 29 min 27 s with an empty HOME,
pinned to three cores beside r23's sign-off run, and from a clean clone of
ea6dd75 in 24 min 59 s with an empty HOME and every core free, and from a
clean clone of 3e01224, with the range-bit bench, in 14 min 36 s with an
empty HOME and every core free.
The back end after placement takes about four and a half hours and is not
part of CI. In r10 the tree took 18 min, global route 15 min, detailed route
88 min, the ECO 111 min, the final stage and GDS 5 min, and the sign-off run
about 30 min; in r11 the second ECO round took 4 min and the sign-off run
about 30 min. The whole of r12, from an empty `build/` to the sign-off
verdict, took 5 h 10 min, r22's first try, without the hold round,
3 h 47 min, and r24, at 22e4dc6, 5 h 17 min (4 h 35 min to the GDS). In r23 the hold round took 48 min (its route of the whole
block 43 min), the second flavour round 3 min, and the own checks and
sign-off about 50 min. Detailed route and the ECO each take up to 40 GB, so nothing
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
