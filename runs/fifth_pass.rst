Fifth pass: rows beside the visibility pins, and an ECO stage at the top
========================================================================

The fourth pass left the top open on the visibility ports' setup, on slew
at nets that cross a partition, on hold in shift mode and on the fabric
clock's port-register skew (run record "Fourth pass"). This pass moved the
front end off the core's west edge, took the non-default rules off the
leaf trees, and gave the top ECO steps of its own on the routed database.
The build folder was empty at the start, so every level was built again
from committed files (partitions at 99f4888, 7 threads; the top at 8
threads). Figures are from the flow's own reports unless a line names
sign-off.

Partitions rebuilt
------------------

Both partitions came out as in the fourth pass, figure for figure, and
sign-off passed on each (``signoff run``, tool 1.6d):

================  ===========  ==========  ===========  ======================
Level             Setup (ps)   Hold (ps)   Power (mW)   Verdict
================  ===========  ==========  ===========  ======================
gridder_tile      +11.0        +10.3       61.19        SIGNOFF PASS, 29 items
gridder_frontend  +4.6         +0.2        18.00        SIGNOFF PASS, 29 items
================  ===========  ==========  ===========  ======================

Rows beside the visibility pins
-------------------------------

The front end now stands 2.16 um in from the core's west edge
(``frontend_west_rows``), and the west channel keeps 7.8 um. The tree
builder no longer puts non-default rules on the leaf nets
(``-apply_ndr none``), since with them the fourth pass's trial stopped in
the router on a leaf net (``GRT-0183``). The top then routed in 26 minutes
with 0 violations, and the visibility paths left the worst list: on the
extracted routed database the worst setup path was -41.1 ps at SS, where
the clean run of the fourth pass had -148.7 ps on ``vis_tdata[55]``.

ECO steps at the top
--------------------

``flow/eco_gridder_top.tcl`` runs inside the ECO stage after the threshold
swaps. Every cell that it adds is legalized with the routed cells locked,
the wires of each net on such a cell are destroyed, and the incremental
global route and the detailed router wire them again. Parasitics are
placement estimates with the extracted ones read over them, so that only
the new nets are estimated. It has two steps:

- port registers: each register on a fabric port path that is more than
  25 ps earlier than the mean of them all gets delay buffers ahead of its
  clock pin, in two rounds;
- the scan clock: one mux's scan input gets delay buffers until the worst
  shift hold slacks of the two crossing directions are equal.

A functional hold repair follows. On this pass's routed top the stage
added 269 cells (237 port-register delay buffers, 10 scan-clock delay
buffers and 22 hold buffers), rewired 300 nets and routed them with 0
violations in 6 minutes. The port-register step found the 519 fabric
registers that sign-off counts, and moved the earliest from 101.5 ps to
28.7 ps before their mean (latest 19.6 ps after it):

=======================================  ==================  ==================
Scan clock step (worst shift hold)       Core to fabric      Fabric to core
=======================================  ==================  ==================
as routed                                -221.8 ps           +92.3 ps
after 9 buffers at the core mux          -85.0 ps            -63.1 ps
after 1 more                             -72.6 ps            -84.7 ps
=======================================  ==================  ==================

What the balance cannot reach is the skew between registers of one tree:
the worst crossing in each direction misses by 73 to 85 ps whichever way
the delay goes.

Four tries on the same routed database shaped the stage (6 and 8
threads):

- Slew and capacitance repair on the extracted parasitics alone saw no
  wire on the nets that it made, and put a BUFx2 on a broadcast net 160 um
  long::

       4  102.3  565.1  120.6  968.9 ^ wire5432/Y (BUFx2_ASAP7_75t_L)
                 2256.6  753.2 1722.1 ^ g_bcast[1].u_bcast_stage.out_products[0]_reg/D

  Setup fell from -41.1 ps to -720.7 ps. Estimates from the global routes
  read back from the database stopped repair (``RSZ-0074``, a route to 1
  of 2 pins). With placement estimates under the extracted parasitics,
  repair chose large buffers (BUFx16f), but the nets that cross a
  partition, moved off it and rerouted, came out so resistive that one
  took 607 ps to its loads with 1.83 ns of slew there, and setup fell to
  -492.1 ps. Slew repair was taken out of the stage.
- The first try balanced the mean shift arrivals of the two trees (core
  978.6 ps against fabric 1155.3 ps, ten buffers). Sign-off then found
  shift hold at -178.7 ps the other way, from the read pointer's Gray
  registers into their core-side synchronizers, 186 endpoints. The stage
  now measures the crossings themselves.
- Hold buffers for the crossings, repaired while the scan clock drove both
  trees, came to 3,071. The detailed router then stopped on a pin that
  the ECO had not touched (``DRT-1231``, no access point), and a second
  run in the same session with that cell's nets unrouted stayed at 747
  violations. The shift hold repair was taken out, and the stage stops on
  such an error.
- The port-register step first found 12 registers where sign-off counts
  519, because it looked the cells up by names whose brackets were not
  escaped.

The PLL configuration register
------------------------------

The worst setup path left at the top is each configuration bit's hold
loop: the flops stand in their fence beside the PLL, and the synthesized
multiplexer that holds or loads them was placed with the AHB slave, 225 um
away, so each bit crosses the die twice (-41.1 ps at SS on
``u_control.u_pll.config_q[3]_reg``). A run with the flops' exclusive
fan-in logic added to the fence (79 cells against 34) placed differently
throughout and came to -519.4 ps after routing, worst on
``u_core_ctrl.done_q[0]_reg`` to ``u_drain_ctrl.step_count[2]_reg``
through an OR4x1 that drove 71 fF with 1.17 ns of slew, and -134.8 ps on
AHB read data. It was stopped, and the fence change was taken out again.

Sign-off
--------

``make -j3 signoff`` ran on the build of commit 1de9147. The partitions
passed, and so did their scan shift and the tile's own targets. The top's
run started beside theirs and read their verdicts before they existed, so
its ``levels`` check failed (``no run of its own has judged this GDS``),
its power left out the partitions (40.9 mW against 303.7 mW) and its
``record`` check failed on the figures of the fourth pass. The make file
now starts the top's sign-off once the partitions' runs have ended. The
top's sign-off with ``--record`` on the same database, after the
partitions' runs, gave **SIGNOFF OPEN** (28 passed; open slack and
electrical).

That run still found functional hold at -0.3 ps at FF, on ``core_rst_n``
into its pin synchronizer, a port register that the ECO had moved later.
The ECO's last hold repair works on placement estimates, so its margin
went from 5 to 15 ps (commit 5880b5c): 22 hold buffers, 300 nets rewired,
0 routing violations. The top's sign-off with ``--record``, flat timing,
the top's own checks and the hand-off views were run again on that
database. It gave **SIGNOFF OPEN** (28 passed; open slack and electrical)
with functional hold met at every corner, and ``runs/signoff.csv`` holds
its figures. Shift hold at SS moved from -174.3 to -180.2 ps. The table
below is that last build's.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           SIGNOFF PASS (29 passed), scan shift 8 of 8, targets 14 of 14
gridder_frontend       SIGNOFF PASS (29 passed), scan shift 8 of 8, targets 13 of 17
                       (its own clock-slew target, as in the fourth pass)
gridder_top            SIGNOFF OPEN with ``--record`` (28 passed), scan shift 48 of 48,
                       targets 20 of 28 (clock skew and clock slew, its own targets)
top floorplan check    21 of 21
flat timing            fail: func setup -35.4 ps (slow), func hold met (+1.3 ps at fast,
                       -4.5 ps inside the front end before the hold margin); shift hold
                       -180.2 ps (slow), -74.4 ps (fast); the PLL's cfg pins met,
                       +622.2 ps setup (slow), +20.3 ps hold (fast)
IR split               pass: VDD 1.977% across the levels (top 1.486% + tile 0.492%),
                       VDDA 0.116% (on the record run's report)
hand-off views, check  built; check 106 of 106
=====================  ==================================================================

The top, against the fourth pass's clean run:

=======================================  ====================  ====================
Figure (sign-off unless named)           Fourth pass           Fifth pass
=======================================  ====================  ====================
functional setup, SS / TT / FF           -148.7 / -59.2 /      -35.4 / +68.3 /
                                         -4.5 ps               +99.6 ps
functional hold, SS / FF                 +0.2 / +0.8 ps        +18.2 / +1.4 ps
shift hold, SS / TT / FF                 -260.0 ps (SS)        -180.2 / -103.2 /
                                                               -74.4 ps
pins over the slew limit, SS             206                   158
pins over the capacitance limit, SS      1                     0
port-register skew, fabric, SS           87.6 ps (limit 50)    pass
register skew, core / fabric (targets)   198.8 / 258.1 ps      206.0 / 188.7 ps
IR drop VDD                              1.486%                1.486%
wire length                              259,174 um            235,540 um
cell area                                1571.1 um2            1592.8 um2
=======================================  ====================  ====================

The worst functional path is the configuration loop of
``u_control.u_pll.config_q[13]_reg`` (4 endpoints, -46.3 ps in all), the
worst shift hold path ``u_control.u_reset_ctrl.hold_q_reg`` into
``u_control.u_core_reset.u_hold_sync.stage_q[0]_reg`` (156 endpoints at
SS), and the worst slew ``test_mode`` at the fabric clock mux
(``u_fabric_clock_mux.u_select_inv/A``, 1.304 ns), which comes across the
die from the east edge.

Mutants
-------

The five mutants that survive at the top were made by hand in copies of
the RTL and each output port compared, cycle by cycle, with the design's
over every bench run and over short losses of lock and core resets at 24
phases. None can be told apart at the ports within the specification; the
reasons are in the verification document (Mutants). The one in
``hold_seen_q`` would need a loss of lock shorter than a fabric cycle,
which the PLL model cannot make, since it changes ``lock`` only after a
``cfg_clk`` edge, where its Liberty view times it. Probe runs at slow core
clocks found a weakness outside the specification, now listed there.

Not done in this pass
---------------------

- Sizing the configuration loop's drivers in the ECO, on the extracted
  parasitics, resized 27 cells and moved the loop from -35.3 to -34.8 ps
  (estimated); it was left out. A first try crashed in the global router's
  callback (signal 11 in ``GlobalRouter::addDirtyNet``) because the
  incremental route had not been started.
- Slew at the nets that cross a partition, the top's shift hold and its
  own clock targets stay open, each with its attempts on its pending row.
- The build was not started from an empty checkout after the last changes
  (the order of the sign-off runs in the make file, and the ECO's hold
  margin); the top's ECO and finish were rerun by make on the same routed
  database, and the record run stands in for ``make signoff``.
- No release: the top is not signed off.
