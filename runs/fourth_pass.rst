Fourth pass: the middle channel freed, repair on the top's global routes
=========================================================================

The third pass left the top with -650.6 ps of setup after routing, because
the middle channel carried the broadcast and the drain lanes together
(about 500 horizontal wires in 10 um), so the global router sent clock and
data nets round the tiles, and nothing repaired the top after global
routing (run record "Third pass"). This pass moved the drain lanes out of
the middle channel and made repair on the top's global routes run through.
Figures are from the flow's own reports unless a line names sign-off.

ECO stage crash
---------------

The ECO stage crashed on the third pass's routed top in OpenSTA:

::

  Signal 11 received
   2# sta::PathExpanded::expand(sta::Path const*, bool)
   4# sta::Properties::getProperty(sta::PathEnd*, ...)

It was traced on that database with the extracted parasitics read back.
Reading every failing setup path and every failing hold path before any
swap ran through (682 and 503 paths). The crash came in the first hold
round after the setup swaps: the hold loop asked for each cell's setup
slack while it walked the hold paths, and that query updated the timing
and freed the hold paths that were still to be read. Leaving out the
kit's XOR, XNOR and half-adder cells, whose RVT views differ between the
corners, did not help. The loop now reads every path first. On the third
pass's routed top the stage then ran in 14 s: 882 setup and 20 hold swaps,
setup -650.6 to -615.4 ps.

Scan ports in functional mode
-----------------------------

Each scan data port now takes the clock of the flops at its chain's ends:
the fabric clock for the top's chains 5 to 7 and the front end's chains 6
and 7 (ports 14 and 15), the core clock for the others. ``scan_in`` is
listed as an asynchronous input into every chain head. A first try with
the front end's ports on the core clock left two crossings unlisted
(``u_frontend.scan_out[7]`` to ``scan_out[15]``). Sign-off's ``crossings``,
``constrained``, ``sdc`` and ``exceptions`` checks then passed on the third
pass's routed top, and the pending rows for crossings and constrained were
removed.

Drain lanes in the drain channel
--------------------------------

The 256 lane registers (``u_drain_ctrl.write_data``) are fenced in the
drain channel under the column of the tile that drives them, found by
query from the tile pin that drives each register. A lane then runs from
the tile's pin in the middle channel straight down over the south tile on
M7, and east along the drain channel to the FIFOs.

The first placement stopped in legalization:

::

  [INFO DPL-0034] Detailed placement failed on the following 163 instances:
  [ERROR DPL-0036] Detailed placement failed.

123 of the 163 stood in the drain channel, 51 of them the drain output's
port buffers. The legalizer keeps every cell that is not in a fence's
group out of the fence, and the east column's fence covered the drain
pins, which the third pass had moved to the south edge east of the middle
of the east tile column. The other 40 were repair buffers over the south
tiles. The fences now take the drain channel's upper 8 um only, above the
fabric trunk, the drain pins take the south edge under the east strip, and
at the top every cell that repair leaves over a partition or a macro moves
just outside its nearest edge in the core before each legalization
(``move_off_blocks``; 385 cells at placement, 51 after the tree).

Repair on the top's global routes
---------------------------------

The top repairs on global routes again, in ``flow/top_route_repair.tcl``.
It was brought up on a saved global route of this pass's tree (4 threads),
and stopped three times before it ran through:

===  =================================================  ===================================================
Try  What stopped it                                    Fix
===  =================================================  ===================================================
1    DPL-0036 inside repair_design on 18 long-wire      nets whose global route crosses a partition or a
     buffers at y = 226.8 um, the core's north edge     macro, or the die-edge strip beside one (no rows
     above the north tiles, where the router had run    there), are kept from repair_design: 245 nets
     nets between the AHB slave and the PLL control
2    ODB-0373 in repair_timing: a connection to the     the kept nets are released before setup repair,
     dont_touch net ``test_mode``                       which buffers and sizes but does not clone
3    signal 11 in ``GlobalRouter::addDirtyNet`` on the  hold repair (on placement parasitics) runs inside
     first move after hold repair                       the router's incremental window
===  =================================================  ===================================================

On that global route:

==========================  ===========  ===========
Figure                      before       after
==========================  ===========  ===========
setup, slow corner          -874.3 ps    -107.8 ps
hold, fast corner           -34.9 ps     -14.5 ps
buffers (slew, cap)                      363
buffers (setup, hold)                    42, 192
overflow                    0            0
wire length                 288,022 um   282,053 um
==========================  ===========  ===========

The third pass's top had 369,981 um of global routes with the lanes in the
middle channel.

Lock-up latches beside their launching flops
--------------------------------------------

The first ``make -j3 signoff`` from a clean checkout (below) stopped in the
top's tree stage on its own check:

::

  cts: FAIL clock-pin slew 87.7 ps at scan_lockup_6303/CLK over 75 ps

The latch, on the lane registers' gated clock, stood beside its receiving
flop in the middle channel at (197.7, 122.3) um, while the rest of its
leaf net was in the drain channel, 84 um away. The scan stage puts a latch
beside the flop that it feeds, which was harmless while the lanes and the
next chain element shared the middle channel. The tree stage now moves
each lock-up latch beside the flop that launches into it (through any
buffers on the scan path) before the leaves are built. On the same
placement the tree then had 48.5 ps of clock-pin slew at the slow corner.
