# Bainbridge-BEVP

Bainbridge-BEVP (`bevp`) is the height-bin voxel pooler of an agricultural
vision processor. It projects each cell of a bird's-eye-view grid into the
feature maps of up to six cameras at four to eight height slices,
interpolates the INT8 features there, and pools them into a maximum and a
mean per cell and channel, streamed out on AXI4-Stream. It is one flat ASAP7
block with seven SRAM macros, for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

The design is **not signed off**. The RTL is frozen. The flow now ends in a
timing ECO on the routed database, and its first run (r5) gives SIGNOFF
FAIL: 24 checks pass, including DRC, LVS, equivalence, crossings, gate-level
simulation, routing and now the clock tree's port skew and pin slew, while
setup at SS (-110 ps), hold (-8 ps at one or two scan-in pins), signal slew
and IR drop fail. Every miss stands in `signoff/pending` with its figure and
cause, and the run's main figures are recorded in `runs/signoff.csv`.
`make signoff` from a clean clone of c765763 (r4, before the ECO stage)
produced the GDS, the project's own checks and the whole sign-off report, and
repeated the figures of r3 exactly; it had to be started a second time after
the kernel ended its detailed route for lack of memory. `make signoff` at the
present commit, with the ECO, has not run as one command.

![Routed layout of run r5: registers by unit, unnamed logic grey](runs/r5_layout.png)

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, every run | pass | 11 of 11 pass | 4151314, `make bench`; 0e59d41, r5 sign-off |
| warm throughput | at least 1.0 sample per cycle | 1.0 | 0e59d41, r5 sign-off (workload) |
| coverage | 90% of lines and branches | 100% and 100% (838 lines, 273 branches) | 0e59d41, r5 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 (survivors 20 and 109 are equivalent, see `tb/README.rst`) | 4151314, `make mutants`; 0e59d41, r5 sign-off |
| four-state reset check | no unknown control output | pass | cc35525, r3 |
| gate-level simulation | bench passes on both netlists | 22 of 22 | 0e59d41, r5 sign-off |
| equivalence, RTL match | proved | pass (1,524 of 30,978 points by 20,000 random cycles) | 0e59d41, r5 sign-off |
| setup at SS, 943 ps | WNS 0 | -110 ps, 201 endpoints, TNS -4.70 ns | 0e59d41, r5 sign-off |
| setup at TT | WNS 0 | +115 ps | 0e59d41, r5 sign-off |
| hold, both modes | WNS 0 at every corner | -8.2 ps at SS, -7.9 ps at FF, one or two scan-in pins | 0e59d41, r5 sign-off |
| port registers from the clk mean | within 47 ps | 41.6 ps at SS, 38.5 ps at TT, 37.6 ps at FF | 0e59d41, r5 sign-off |
| clock pin slew at TT | at most 60 ps | 52.9 ps | 0e59d41, r5 sign-off |
| cfg_clk to clk at the crossing registers | within 30 ps at SS and FF | 0.3 ps at SS, 0.5 ps at FF | 0e59d41, r5 clock report |
| signal slew | Liberty's 320 ps | 372 ps (17 to 39 pins over) | 0e59d41, r5 sign-off |
| static IR drop | 2% per rail | VDD 2.71%, VSS 2.89% at 100.5 mW | 0e59d41, r5 sign-off |
| power, workload at TT | plan 100 mW | 100.5 mW, 48.6 mW of it in the SRAMs (estimate) | 0e59d41, r5 sign-off |
| routing | no overflow, no DRC | global overflow 0, 0 router markers after the ECO, DRC and LVS pass | 0e59d41, r5 |
| M7 reservation | no block metal on every third M7 track | 4,961 M7 shapes, none on a reserved track | 0e59d41, r5 final check |
| synthesized cells | about 44,000 (plan) | 99,052 | cc35525, r3 sign-off |
| placed cells | about 50,000 (plan) | 121,668 after the ECO, 116,584 after the clock tree | 0e59d41, r5; cc35525, r3 |
| starting utilization | 52% in a 3:2 outline | 51.9%, core 257.90 x 172.26 um | a7c09d2, r3 |
| SLVT share | at most 35% of cells | 7.8% | 0e59d41, r5 final check |
| scan | eight equal chains | 8 x 1,211 flops, 1 lockup latch, flush passes | cc35525, r3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 pass, slack, electrical and ir miss, and clocks and record failed only on rows of `signoff/pending` and `runs/signoff.csv` that were then brought up to date | 0e59d41, r5 |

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

## Use

| command | what it does |
|---|---|
| `make -j4 test` | the CI checks: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check; the function checks run beside the flow |
| `make place` | synthesis, floorplan, power grid, scan flop replacement and placement, each stage redone only when the content of its inputs changes |
| `make report` | timing reports of the placed design at SS and FF in both modes |
| `make scan scan_flush` | scan stitching and the flush simulation of every chain |
| `make cts groute droute eco finish gds` | clock trees, global route with repair, detailed route, the timing ECO on the routed wires with a second detailed route, the final database with fill and its DEF, and the GDS |
| `make views` | the hand-off views (`doc/handoff.rst`) |
| `make signoff` | everything above from a clean checkout, the project's own checks (scan flush, four-state reset, floorplan and final targets, clock report), then the whole sign-off run |

Build outputs go to `build/`, which you can make a link to a cache folder.
`.ci/run` (`make -j4 test`) took 17 min 53 s from a clean clone of 0cf617d
pinned to seven cores, and 23 min 54 s from a clean clone of 61f034f with
every core free, with the function checks beside synthesis and placement.
Placement alone took 799 s and 1,089 s in those two runs, which is most of
the spread.
The back end after placement takes about four and a half hours and is not
part of CI: the tree 30 min, global route 45 min, detailed route 57 min, the
ECO 79 min, the GDS 15 min and the sign-off run 25 min. Detailed route and the
ECO each take up to 39 GB, so nothing large can run beside them on a 48 GB
machine.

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
