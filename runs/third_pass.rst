Third pass: partitions closed, the top's clocks and grid rebuilt
================================================================

This pass worked through the misses that the second full pass left (run
record "Second full pass"): first the partitions, then the top's clock
trees and power grid, which were planned in the specification and reviewed
before they were built. Figures are from the flow's own reports unless a
line names sign-off.

Constraints
-----------

The SDCs in ``constraints/`` are now exactly what sign-off reads and what
is handed over. The flow's own additions moved to
``constraints/LEVEL.flow.sdc``, read only with the functional constraints:
the scan enable freed of its case analysis and bounded at 3 ns, the front
end's crossing hold repaired for shift mode, and ``ref_clk`` dropped at the
top. In functional mode the top's scan data ports are timed against the
core clock, the clock of most chain ends (the tiles' chains entirely),
instead of the fabric clock. A chain end on a fabric flop is a crossing
under the existing one-period bound.

A first overlay also lifted the top's crossing hold false paths, to get
their hold repaired for shift mode. After the tree it left -31.9 ps on
paths from the (now core-clocked) scan input ports into fabric flops,
which were no crossings of interest, so the top keeps sign-off's false
paths and shift mode rests on the scan clock match below.

ECO stage
---------

``make eco`` runs between routing and finish. The routed level is extracted
in a session of its own, and every data-path cell on a failing path is
swapped to a faster threshold flavour (setup, slow corner) or a slower one
(hold, fast corner, where the cell has 30 ps of setup slack). The flavours
share their layout, so no wire changes and the routed database stays
clean. A first attempt with ``repair_timing -match_cell_footprint
-skip_buffering`` on the routed database crashed in the global router's
callback (``grt::GlobalRouter::addDirtyNet``, signal 11).

On the front end's second-pass database the stage took setup from -7.1 ps
to +5.3 ps with 13 swaps in 75 s, hold unchanged at +4.8 ps. On the tile of
this pass it found nothing to do.

Tile
----

Rebuilt with M5 straps at 3.24 um (5.4 um before) and 10% slew and
capacitance margins on every repair (``make views``, 7 threads).

=======================  ==============================================
Stage                    gridder_tile
=======================  ==============================================
placement                +17.8 / 0, hold -8.7, 18,189 cells, 51.5%
clock tree               +11.9 / 0, hold +5.6, skew 35.1 ps
global route             -30.4 / -673, hold -7.5, overflow 0
after repair             0.0 / 0, hold +17.6
detailed route           0 violations, 37 min
ECO                      no swap needed
finish, extracted        +8.0 / 0, hold +10.5, skew 30.5 ps
=======================  ==============================================

Sign-off's whole run with ``--record`` gave **SIGNOFF PASS** (28 passed):
setup +8.0 ps, hold +10.5 ps, IR drop VDD 0.491% and VSS 0.496% (0.503%
before), power 61.2 mW, die 8950.5 um2 against the 8951 um2 goal. Scan
shift 8 of 8 chains and our targets 14 of 14. The first run of this pass
ended SIGNOFF FAIL only because the pending row for the tile's IR drop
matched nothing; the row was removed.

The denser M5 straps moved the drop by 0.012 points only, so the drop sits
in the via stacks and rails under the banks' clock buffers rather than
between the straps, and the margin is 0.004 points. This is listed as a
weakness.

Front end
---------

The first rebuild of this pass moved ``fabric_clk`` to the west end of the
north edge, over the FIFO's write side, and cut clock nets at 40 um after
the tree. It ended at -10.2 ps of setup after the ECO (3 swaps), with core
skew 61 ps against 35 ps in the second pass:

::

  u_rows.g_term[1].row_tap_q[11]_reg/CLK   launch 255.6 ps (gated branch, wire5138 inserted)
  u_rows.g_term[1].u_real.high_q[21]_reg   capture 185.5 ps
  slack -10.21 ps

The cut put a buffer into the row-tap clock gate's branch after the tree
was balanced, so the launch came 70 ps after the capture. The cut was
taken out again for the front end, and the level rebuilt from the tree
(``make views LEVEL=gridder_frontend -o place``, since only the tree's
settings had changed):

=======================  ==============================================
Stage                    gridder_frontend, second rebuild
=======================  ==============================================
clock tree               +7.5 / 0, hold +6.9, core skew 33.5 ps
                         (67.7 ps with the cut), fabric skew 13.4 ps
global route             -27.1 / -1286, hold +3.1, overflow 0
after repair             -1.7 / -4.8, hold +14.8 (1,775 hold buffers)
detailed route           0 violations, 49 min
ECO                      one hold swap: hold -3.3 -> +0.2 ps
finish, extracted        +4.6 / 0, hold +0.2, core skew 30.7 ps
=======================  ==============================================

The route stage's report was not written: ``route.tcl`` was edited while
the stage ran, and OpenROAD, which reads a script as it goes, stopped in
the report lines after the database had been written (``Error: route.tcl,
183 extra characters after close-quote``). The stages after it were run
with ``-o route``. The tile's first route of this pass was lost the same
way, 34 minutes into detailed routing, and was run again.

Sign-off's whole run with ``--record`` gave **SIGNOFF PASS** (28 passed):
setup +4.6 ps, hold +0.2 ps, IR drop VDD 0.351% and VSS 0.439%, power
18.0 mW, 31,222 placed cells. Scan shift 8 of 8 chains. Our targets pass
13 of 17: the fabric root buffer is within its slew now (the worst fabric
pin is a leaf), but six pins of the column-tap clock gate's tree reach
65.1 ps at typical against 60 ps, nearly the same at every corner, so those
tree nets are wire-bound. The first sign-off run of the rebuilt level
failed only on the pending rows for setup and the scan-enable slew, which
matched nothing and were removed.

Top: clock trunks
-----------------

The top's tree is now built by ``flow/clock_trunks.tcl``: trunks every
80 um along the channels, taps for the partitions' pins and for the
registers, the tree builder only for the registers' leaves, and every tap
delayed to the latest of its clock, partitions counted with their views'
insertion delay. Tried on the second pass's placed top (old partition
views):

==================================  ===========================  ===========================
Run                                 Core taps: spread, latest    Fabric taps: spread, latest
==================================  ===========================  ===========================
40 um steps, rounded to nearest     76 ps, 933 ps                60 ps, 759 ps
80 um BUFx16f steps, rounded down   14 ps, 535 ps                21 ps, 502 ps
==================================  ===========================  ===========================

Rounding the delay-buffer count to the nearest made taps overshoot and
pushed every other tap later in each round, so the count is now rounded
down. After the tree, setup was +57.6 ps (core) and +2.1 ps (fabric), hold
+10.9 ps.

The same tree on global routes told another story. With clocks on M6 and
M7 only, the global router was still in its 33rd extra iteration after
55 minutes and was stopped. With M4 to M7 it reached zero overflow, but
the taps spread 373 ps (core) and 439 ps (fabric), and a trunk net that runs
80 um straight along the middle channel was routed west to the die's edge,
up to the north edge, east over the tiles' tops and down again: 581 ps of
slew. The middle channel carries about 500 horizontal wires (broadcast and
drain lanes) in 10 um, which the 0.25 adjustment leaves no room for. The
top now routes clocks on M4 to M7 at an adjustment of 0.15 and balances
its taps again on the global routes, in the route stage.

In shift mode ``scan_clk`` reached the fabric mux 378 ps after the core mux
on the placed top. The flow now delays the early mux's scan input until
the flops of both clocks see it together (16 delay buffers there) and keeps
that path from later repair.

Top: power grid
---------------

The drop of the second pass was split by layer by re-solving OpenROAD's
own network: on VSS at ``u_tile0`` (54.7 mV) 27.5 mV was in the tiles' M6
pins, because the drop analysis draws a partition's whole current at one
point in the middle of each pin and the nearest M7 strap stood 5.2 um
away, 13.1 mV in M8 and 7.8 mV in M9. The new grid (specification, Power)
puts a VDD and VSS pair on each partition's middle, M7 pairs every 5.4 um,
M8 and M9 at the kit's 2 um width on 6 and 8 um pitches, straps over the
drain FIFOs and VSS bumps on the north edge. Rebuilt on a copy of the
second pass's routed top and analysed with sign-off's own script:

======  ===========  ===========
Net     first grid   new grid
======  ===========  ===========
VDD     6.14%        1.49%
VSS     7.81%        1.43%
VDDA    0.86%        0.12%
======  ===========  ===========

These are estimates until the top is built on the grid.

Review
------

The clock and power plans were read against the requirements by a reader
who had no part in them. Thirteen faults (CR-01 to CR-13 in the design
review) were shown with failing cases; the high ones were the I/O
reference of the balanced fabric taps, the missing drop figure of the new
grid, and hold at the partition boundaries. The fixes are in the
specification and the flow.

Scan at the top
---------------

The 16 bits that chains 0, 2 and 5 lost on the second pass's routed top
were traced link by link. Every one sat on a link from a flop behind a
clock gate to a flop on the ungated register tree of the same clock; no
chain of the top crosses between the core and the fabric clock (chains 0
to 4 are core, 5 to 7 fabric). Seven of the 16 were hold misses in timing
(worst -158.2 ps at the fast corner); the others were races of the
zero-delay simulation, where the capture clock passes through five or more
cells more than the launch clock. The stitch now walks each band once per
clock branch and puts a ``DLLx1`` lock-up latch (open while the launching
clock is low) where the chain changes branch: 22 latches on that
placement. On a copy of the routed top with latches at the old crossings,
48 of 48 chains shifted.

Top: built on the new partitions
--------------------------------

The top was built on the rebuilt partitions' views (``make finish
LEVEL=gridder_top -o partition-views``, 8 threads), with the new grid, the
lock-up latches (24) and the trunks. Four runs of the tree stage were
needed, each stopped by a cause that it showed:

===  ====================================================  ==================================================
Run  What it showed                                        Fix
===  ====================================================  ==================================================
1    clock-pin slew 75.1 ps against the stage's 75 ps      tree built to 95% of the limit, leaves of 16
     check; about 150 ps of hold buffers on the AHB        constraints read again after balancing, since
     inputs (fabric setup -115 ps)                         the port delays' reference had moved from 457
                                                           to about 590 ps
2    core setup -102.6 ps into the drain FIFOs' wdata:     the macro clock twins move behind the tap
     their write clocks came 550 ps before the data        delays after balancing
     registers
3    core setup +60.7 ps, fabric -135.2 ps on              drain pins moved under the output register
     drain_tready's fanout, the drain pins bunched 60 to   (committed; this build kept its placement)
     100 um west of the output register
===  ====================================================  ==================================================

After the tree the taps spread 22.6 ps (core, latest 651.8 ps) and 23.5 ps
(fabric, 596.5 ps), and the scan clock match put 9 delay buffers ahead of
the core mux. Two attempts at repair on global routes stopped in
legalization (DPL-0036, 14 long-wire buffers inside repair_design's own
legalization), the second after moving every cell off the partitions
first, so the route stage ran without repair as in the second pass. A
third attempt, balancing the taps again on the global routes, chased the
core trunk's detours (latencies 638 to 1284 ps in its first round, 1443 to
1655 ps in its third) and stopped with EST-0104; it was taken out.

Detailed routing ended with 0 violations in 53 minutes. On global routes
the top had setup -614.8 ps and hold -325.6 ps. The ECO stage then crashed
in OpenSTA on the top, twice (signal 11 in ``PathExpanded::expand`` while
reading the points of a failing path, before any swap the second time), so
finish was run by hand on the routed database without it.

=====================================  ==============================  ==============================
Figure, routed top (extracted)         core clock                      fabric clock
=====================================  ==============================  ==============================
setup, slow corner (flow's report)     -650.6 ps, TNS -46,356 ps       -482.0 ps, TNS -137,270 ps
hold, fast corner                      -225.1 ps                       -21.6 ps
register skew at slow (second pass)    349.7 ps (511 ps)               259.2 ps (164.5 ps)
tap latency spread, extracted          310.1 ps                        62.7 ps
worst clock slew, both clocks          709.6 ps                        at ``clkdelay_cts_108/A``
=====================================  ==============================  ==============================

The trunks took the core skew from 511 ps to 350 ps, but the tree that was
timed is still not the tree that was routed where the middle channel is
full, and nothing repaired the top after global routing. Measured on the
routed top:

- Sign-off's ``ir`` with the new grid's feed points: VDD 1.486% at
  ``u_tile1``, VSS 1.427% at ``u_tile2``, VDDA 0.116%, all within 1.5%
  (6.15% and 7.81% in the second pass). ``make ir-split``: VDD 1.978%
  across the levels (top 1.486% plus 0.491% in the tile), VDDA 0.116%.
  The first whole run of this pass read the old feed points and failed
  there; the committed copy was brought up to date.
- Scan shift: 48 of 48 chains (45 before), with the lock-up latches.
- Floorplan check: 21 of 21, after the check learned to follow a chain
  through a lock-up latch; before that fix it saw every chain break at the
  first latch.
- Flat timing across both levels: func setup -798.6 ps, hold -217.0 ps at
  slow and -225.1 ps at fast; shift hold -286.9 ps (-502.8 ps before). The
  PLL's cfg pins meet setup (+614.7 ps at SS) and hold (+11.7 ps at FF).

Sign-off's whole run on the routed top (``--record``, started with the old
feed points and the old pending list): 22 passed, DRC (161 of 805 windows)
and LVS clean on the new grid, equivalence, RTL match, structure (with the
lock-up latches allowed), placement, grid, macros, routing, power, bench,
gate-level and coverage among them. It failed ``rebuilt`` and left ``ir``
open on the old feed points (the ``ir`` run above uses the new ones),
failed ``levels`` on a pending row that no longer matched, and failed
``crossings`` and ``constrained`` on the functional-mode scan ports and
``clocks`` on port-register skew (149.3 ps at SS) and one detoured leaf
(625 ps at typical); ``slack`` and ``electrical`` are open. The rows for
those are in ``signoff/pending``. A trial that gave each scan port the
clock of its chain (fabric for the top's chains 5 to 7) made every scan
input asynchronous under the setup false paths (42 unlisted crossings),
and was not kept.

Not done in this pass
---------------------

- The drop under the tile's bank clock buffers has 0.004 points of margin.
- The top's timing and electrical checks: clock nets of the middle channel
  still detour, there is no repair after global routing, and the ECO stage
  crashes in OpenSTA there. Next: room for the trunks in the middle channel
  (the drain lanes to the south strip over the tiles, as the plan first
  had them), and legal places for the repair buffers found by query.
- The drain pins under the output register (committed) were not yet built:
  this top kept its earlier placement.
- The tap spread at the fast corner is not measured (CR-05).
- ``make signoff`` from a clean checkout was not run: it takes longer than
  this pass had left.
