Run r7: the resized power grid, judged at placement and global route
====================================================================

The grid of ``flow/pdn.tcl`` was changed as the study on copies of the r3
final database proposed (r5 record, What is left), and the flow was run from
the power grid stage in a build folder of its own, with ``flow/pdn.tcl``
as committed at 635f945 and the stages through global route as at 9eea7e5,
which 635f945 leaves unchanged. Synthesis and the floorplan were taken over
unchanged, since their inputs are the same.

The change
----------

- M5 straps at a 2.7 um pitch instead of 5.4, so that a rail that ends at a
  macro halo reaches a strap within 2.7 um. The clock buffers beside the
  halo of bank2 at (170, 147) um hung on up to 4 um of bare rail.
- M8 straps at a 20.64 um pitch and M9 at 20.88 um instead of 21.6, so that
  the last pair stands about 2 um inside the north and east core edges, as
  the first pair does at the south and west. The last VSS strap of each
  stood 18 to 19 um short of those edges.

What ran, and what it gave
--------------------------

=================== ======================================================
stage               result
=================== ======================================================
3_pdn               71 s; every supply shape connected
5_place             885 s; WNS +0.17 ps, TNS 0 at SS; placement overflow
                    1.0549 in 45 tiles, as in r3; the floorplan and scan
                    target check passes (``make floorplan-targets``)
7_cts               1,961 s; WNS -25.92 ps, TNS -1,395.65 ps at SS, hold
                    +6.46 ps, as r3 to the figures printed
8_grt, route        overflow 0 after 11 extra iterations (r3: 13)
8_grt, repair       not finished: the run was ended while the r6 ECO's
                    detailed route took 40 GB of the machine's 47
=================== ======================================================

Global-route usage against r3, from the final congestion reports:

===== ============ ============ ===========================
layer r3 usage     r7 usage     r7 resource against r3
===== ============ ============ ===========================
M2    39.43%       39.18%       -0.0%
M3    28.67%       28.96%       -4.5%
M4    15.96%       15.88%       -2.4%
M5    7.63%        7.95%        -5.4%
M6    16.60%       17.53%       -0.1%
M7    0.81%        1.02%        0.0%
total 19.91%       20.18%       -2.5%
===== ============ ============ ===========================

The placement overflow and the clock-tree timing equal r3's, so the grid
did not move the placement to the figures printed; the positions were not
compared cell by cell.

IR drop
-------

Sign-off's ir check needs routed wires, so it was not run on the r7 clock
tree database (it stopped with "extraction found no routed net", which is
an error, not a pass). The grid was judged as in the study instead: on a
copy of the r6 final database, the supply wires and pins were taken off and
this ``flow/pdn.tcl`` was run on it, then ``signoff run --only ir``. That
copy has shorts by construction where the new via stacks meet signal
wires, so it says nothing of routing; it gives the drop of this grid under
the r6 cells and power.

::

    FAIL  ir   2 of 4 items passed, 758 s
          drop/VDD: 1.5346 % (at most 2), 10.7 mV at u_hom_table.u_hom.u_macro (17.705, 150)    pass
          drop/VSS: 1.6479 % (at most 2), 11.5 mV at clkbuf_5_31_0_front_clock (148.338, 113.4)  pass
          pending/drop/VDD, pending/drop/VSS: nothing fails under the pending row: remove the row

Against 2.73% and 2.93% on the r6 grid, at the same cells and power. The
ir check fails only on the two rows of ``signoff/pending``, which stay until
a whole run with the new grid has passed them on its own routed database.

Not run
-------

The r7 back end beyond global route, and so the detailed route, the ECO,
DRC and the whole sign-off run with the new grid, have not run. ``make
signoff`` at this commit builds all of them from the power grid stage on.
