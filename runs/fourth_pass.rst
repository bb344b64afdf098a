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

make signoff from a clean checkout
----------------------------------

``make -j3 signoff`` ran in a fresh clone with an empty ``build/`` at
commit 58f92cf (7 threads a partition, 8 at the top). The partitions were
built and signed off side by side; the top stopped in its tree stage
(above). The flow scripts' fixes for the top (commits d016c1d, 29f09b1 and
c9b30a4, which touch only files that the top's stages read) were pulled
into that checkout before the top's stages that read them, and
``make -j3 signoff`` was run again there: every partition stage was found
up to date by content, the partitions' sign-off runs were repeated, and the
top was built from its tree stage on. The checkout has no lock folder
beside it, so sign-off's ``lock`` check was not applicable there.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           **SIGNOFF PASS**, 28 passed: setup +11.0 ps, hold +10.3 ps, IR
                       0.497%, 61.2 mW
gridder_frontend       **SIGNOFF PASS**, 28 passed: setup +4.6 ps, hold +0.2 ps, IR
                       0.439%, 18.0 mW
gridder_top            SIGNOFF FAIL, 26 passed: open slack, clocks, electrical; failed
                       ``record`` only, since every main figure moved from the third pass
scan shift             8 of 8 (tile), 8 of 8 (front end), 48 of 48 (top)
own targets            tile pass; front end misses its clock slew (listed); top misses
                       its clock-tree skew and slew (listed)
top floorplan check    21 of 21
flat timing            fail: func setup -262.6 ps (slow), -78.0 ps and hold -3.1 ps
                       (fast); shift hold -260.0 ps (slow), -227.6 ps (fast); the PLL's
                       cfg pins met, +618.0 ps setup (slow), +15.5 ps hold (fast)
IR split               pass: VDD 1.978% across the levels (top 1.486% + tile 0.492%),
                       VDDA 0.116%
hand-off views, check  views built; check 107 of 113, then 107 of 110 (below)
=====================  ==================================================================

The top's sign-off with ``--record`` was then run on the same database,
so that ``runs/signoff.csv`` holds this pass's figures. It gave **SIGNOFF
OPEN** (26 passed; open slack, clocks and electrical, each on its pending
row).

The top, against the third pass:

=======================================  ====================  ====================
Figure (sign-off unless named)           Third pass            Fourth pass
=======================================  ====================  ====================
global routes, wire length (flow)        369,981 um            283,145 um
setup on global routes, before repair    -614.8 ps             -780.7 ps
setup on global routes, after repair     no repair             -219.9 ps
routed, extracted, flow: core setup      -650.6 ps             +5.9 ps
routed, extracted, flow: fabric setup    -482.0 ps             -153.3 ps
functional setup, SS / TT / FF           -650.6 ps (flow)      -148.7 / -59.2 / -4.5 ps
functional hold, SS / FF                 -225.1 ps (flow)      +0.2 / +0.8 ps
shift hold, SS                           -286.9 ps (flat)      -260.0 ps
pins over the slew limit, SS             1,010 (second pass)   206
port-register skew, fabric, SS           149.3 ps              87.6 ps (limit 50)
register skew, core / fabric (flow)      349.7 / 259.2 ps      198.8 / 258.1 ps
IR drop VDD / VSS / VDDA                 1.486 / 1.427 /       1.486% VDD, pass
                                         0.116%
DRC, LVS                                 clean                 clean
detailed routing                         0 violations, 53 min  0 violations
=======================================  ====================  ====================

The core clock now meets setup and hold, and functional hold is met at
every corner. What is left at the top:

- **Visibility ports.** All 47 functional setup misses are the visibility
  inputs into the front end (worst ``vis_tdata[55]``, -148.7 ps at SS) and
  ``vis_tready`` out (-92.1 ps). The front end stands flush with the core's
  west edge, so no row lies between the pins and the front end's own pins,
  and the ports' buffers were legalized above the front end, up to 150 um
  away::

    400.00 1028.41 v input external delay
    230.13 1258.54 v vis_tdata[55] (in)
     98.58 1357.12 v input157/Y (BUFx4f_ASAP7_75t_SL)
    194.13 1551.25 v u_frontend/vis_tdata[55] (gridder_frontend)

  A trial with the front end 2.16 um in from the core's edge (rows for the
  buffers beside the pins, the west channel 7.8 um instead of 9.9 um; same
  partitions, 7 threads) reached -6.7 ps of setup after repair on global
  routes (-139.2 ps in the clean run), with the visibility paths no longer
  among the worst. It stopped in the router at the last incremental global
  route (``GRT-0183 ... heap underflow during 3D maze routing`` on the
  clock net ``clknet_0_g_bcast[3].u_bcast_stage.data_clk``). A second try,
  with the non-default rules taken off the tree's nets before repair,
  passed that step but came to -123.0 ps after repair on global routes,
  worst at ``u_control.u_pll.config_q[13]_reg/D``; its detailed routing
  had not ended when this record was written. The change is not in the
  flow yet.
- **Slew.** 206 pins over the slew limit, on nets that repair on global
  routes leaves alone because they cross a partition (``test_mode`` to the
  fabric clock mux reaches 985 ps) and on the visibility port buffers.
- **Shift hold.** -260 ps on crossing paths (reset-state and Gray pointer
  synchronizers) that shift mode times on the one scan clock.
- **Port-register skew** of the fabric clock, 87.6 ps at SS against 50 ps,
  at the drain output's pointer registers.
- **Hand-off check.** The check first picked ``scan_out[5]``, whose setup
  is a false path in functional mode, and found nothing to compare; it now
  leaves the scan ports out of that pick. Run again on the same views
  (107 of 110 items) it still misses ``vis_tready``, whose clock-to-output in the top's Liberty is
  9.7 to 11.4 ps earlier than flat timing at each corner (tolerance 5 ps).

Not done in this pass
---------------------

- The front end's west rows, and the router's heap underflow on a clock
  net during the top's last incremental global route (a clock net's
  non-default rule is a known cause of that error; not yet tried here).
- Repair of the kept nets on extracted parasitics after routing, in the ECO
  stage, with legal places found by query.
- The surviving mutants that sign-off's ``mutants`` check reports (five,
  in the tile decode, the bridge, a synchronizer and the core reset) have
  no better test yet.
- Release 1.0: the top is not closed, so no release commit was made.
