Bainbridge-BEVP scan chains
===========================

``bevp`` has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and every flop of the block is in exactly one chain except
the eight flops of the two reset synchronizers. The flow swaps the flops for
``SDFH`` scan flops before placement and stitches the chains after it, in the
stage ``6_scan`` (``flow/scan_stitch.tcl``), which reads ``5_place.odb`` and
writes ``6_scan.odb`` and the chain description ``6_scan.chains``. Once the
clock trees are built, the tree stage orders the flops of each chain again by
their clock arrival (``flow/scan_order.tcl``) and writes ``7_cts.chains``,
which describes the chains of every later database.

Shifting
--------

In ``shift`` mode you hold ``scan_en`` high and drive ``clk`` and ``cfg_clk``
from one clock, as the block plan describes under Modes. Every clock gate then
passes the clock, because its test enable is ``scan_en``. Each rising edge
moves every chain by one flop.

The ``SDFH`` cells of ASAP7 have only an inverting output, and each flop's
scan input is taken from the ``QN`` of the flop before it, so every flop
inverts. Flop p of a chain (counted from 1 at ``scan_in``) holds the bit that
entered p - 1 edges earlier, inverted p times. A bit reaches ``scan_out``
after exactly as many edges as the chain has flops, inverted when that number
is odd. The lockup latch and the output buffer neither invert nor add an
edge.

Chains
------

The chains below come from ``make scan`` on the current placed database
(9,688 scan flops, 140 clock gates). Link lengths are the Manhattan distances
between the cell centres along the chain, ports included, before routing.

===== ===== ====================== ========= ==========
chain flops clocks                 scan_out  links (um)
===== ===== ====================== ========= ==========
0     1,211 ``clk``                inverted  2,446
1     1,211 ``cfg_clk``, ``clk``   inverted  2,955
2     1,211 ``clk``                inverted  2,596
3     1,211 ``clk``                inverted  2,592
4     1,211 ``clk``                inverted  2,617
5     1,211 ``clk``                inverted  2,399
6     1,211 ``clk``                inverted  2,267
7     1,211 ``clk``                inverted  2,620
===== ===== ====================== ========= ==========

The lengths may differ by one flop, and here they are equal. The 507 flops on
``cfg_clk`` cannot fill a chain of their own, so they form the head of chain
1, and one lockup latch (``scan_lockup_1``) joins them to the 704 ``clk``
flops that follow. No other chain changes clock. The stage takes 10 seconds.

In the ``shift`` constraints at FF, with ideal clocks and wires estimated from
placement, every scan input meets hold (worst slack 15 ps), and so does the
lockup latch (21 ps). The tree and routing stages must keep it so.

Clock domains and the lockup latch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage traces the clock pin of every scan flop back through buffers and
clock gates to its port. Flops of the largest domain fill the chains, and a
smaller domain goes whole into one chain, at its head.

Where a chain changes clock, the stage inserts a ``DLLx1`` latch, which is
transparent while its clock is low. Its clock pin is on the clock net of the
last flop before the change, and it is placed beside that flop. The latch
closes on the rising edge that launches a new bit and opens half a cycle
later, so the first flop of the next domain takes the old bit even if its own
edge comes up to half a period late. The sign-off configuration must list
``scan_lockup_*`` as an allowed latch.

Order by location
~~~~~~~~~~~~~~~~~

Each chain is given a column of the core, with columns from west to east in
the order of the chains' port pairs on the south edge. Columns are cut by x so
that they hold the chain lengths exactly. Inside a column the flops are taken
in horizontal bands, north through the west half and back south through the
east half, so both ends of a chain lie near the south edge. Each band is
entered from the end nearer the last flop.

A band of height h with flops at density d has links of about 1 / (d h)
across and h / 3 up, which is least at h = sqrt(3 / d). With 9,688 flops on
the core's area less the macros this is 3.24 um, or twelve rows.

Order by clock arrival
~~~~~~~~~~~~~~~~~~~~~~

A scan link is a direct wire from one flop's ``QN`` to the next flop's
``SI``, so its hold slack is the clock-to-output delay less the hold time
and the amount by which the capturing flop's clock comes after the
launching flop's. Ordered by location alone, neighbours sit on different
leaf nets of the tree, and the links took 8,692 hold buffers in release 1.0.

The tree stage therefore keeps each chain's flops, its ports and its
lockup latch, and orders each clock's segment of the chain again from the
clock arrivals at FF, with wires estimated from placement. The flops are
taken latest first in windows of 8 ps, and inside a window the walk goes to
the nearest flop. So every link either joins flops whose clocks arrive
within 8 ps of each other or runs from a later flop to an earlier one, and
no link captures more than 8 ps after it launches. The lockup latch moves
to the clock net of the new last ``cfg_clk`` flop of chain 1 and is placed
beside it.

The first flop of each chain is the latest one, so the link from
``scan_in`` needs the most hold delay of the chain. Each chain has only one
such link.

In run r13 the order lengthened the links as below. On a second placement
from the same scripts it took them from 19,977 to 25,089 um, and the flush
passed on that tree stage database with its ``7_cts.chains``.

===== =============== ===============
chain by location     by arrival
===== =============== ===============
0     2,297 um        2,422 um
1     2,911 um        3,295 um
2     2,442 um        3,113 um
3     2,628 um        3,191 um
4     2,714 um        3,341 um
5     2,276 um        2,884 um
6     2,264 um        3,124 um
7     2,336 um        3,068 um
all   19,868 um       24,438 um
===== =============== ===============

Excluded and checked cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage finds the reset synchronizers by their structure: the flops with an
asynchronous clear and the two plain flops that follow each pair through
buffers or inverters alone. They stay plain flops, so no chain passes through
or ends on one, and the stage stops if their count is not two plus two for
each synchronizer. It also stops if any clock gate or scan flop has ``SE``
off ``scan_en``, if a flop's clock does not trace back to a port, or if a
plain flop lies outside the synchronizers.

Chain description
-----------------

``6_scan.chains`` and ``7_cts.chains`` have one line per chain with its name, its length and its
flops in order from ``scan_in``, by their names in the Verilog netlist. Lines
that begin with ``#`` are comments. One names the file's origin, and there is
one for each lockup latch with the flop that it follows. The latch is not in
the flop list and does not count in the length.

Flush simulation
----------------

``make scan_flush`` runs ``scripts/scan_flush.sh`` on ``6_scan.odb``. The
script writes the netlist from OpenROAD, makes cell models from the slow
Liberty views with Yosys (``read_liberty``), adds the clock gate model of
``tests/scan/asap7_icg.v`` and the SRAM models of ``model/``, and runs
``tests/scan/scan_flush_tb.sv`` under Verilator. It prints its progress and
ends with a line ``Scan flush: PASS`` or ``Scan flush: FAIL``, and it exits
non-zero on a failure.

The bench holds ``scan_en`` high and clocks both clocks at 100 MHz. It shifts
zeros, a walking one and an alternating pattern, each for the longest chain
plus 16 cycles, and then eleven code loads. After load j every flop p holds
bit j of p, so each flop of a chain has its own code, and the bench compares
every flop with its code through probes made from the chain description. It
compares every ``scan_out`` in every cycle with the bit that entered one
chain length earlier. A broken, short or long chain gives output errors, and
a misordered chain or a wrong chain description gives state errors.

The first run is ``make scan_flush`` on the chains above. The other runs
used an earlier placed database of 9,083 flops (chains of 1,135 and 1,136).

=================================== ====== ============= ============ ======
run                                 flops  output errors state errors result
=================================== ====== ============= ============ ======
stitched netlist, Verilator         9,688  0             0            PASS
stitched netlist, Verilator         9,083  0             0            PASS
stitched netlist, Icarus            9,083  0             0            PASS
``--fault swap`` (chain 3)          9,083  0             4            FAIL
``--fault skip`` (chain 3)          9,083  4,590         1,268        FAIL
=================================== ====== ============= ============ ======

The Verilator build takes about 6 minutes on two threads and the simulation
2 seconds. Icarus (``--simulator icarus``) builds in 14 seconds but simulates
for 85 minutes, so it serves only as a cross-check.

To see the bench fail, run the script with ``--fault swap`` or
``--fault skip``. It then writes a netlist with a broken chain 3 to
``build/scan/flush_swap`` or ``build/scan/flush_skip`` and checks it against
the unchanged chain description. ``swap`` lets flops 501 and 502 trade places,
which keeps the length, and ``skip`` bypasses flop 501, which makes the chain
one flop short. Both runs must end with ``FAIL``.
