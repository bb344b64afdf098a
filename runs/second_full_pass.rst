Second full pass
================

Both partitions were rebuilt from synthesis with the fixes that the first
full pass called for, and put through sign-off's whole run again. The top
was then built on their new views.

Changes that went into the pass
-------------------------------

- The assertions in the tile, the front end, the drain controller, the
  drain output and the top now start at the first reset of their domain.
  From a random start the core domain runs from its power-up state until
  the synchronized reset acts, and gate-level runs from two of three random
  starts fired them there. Synthesis ignores assertions, but the change
  still moved ABC's result: the tile synthesized to 18,156 cells (18,569
  before) and the front end to 25,133 (25,581).
- The flow replaces the crossings' hold false paths by a zero minimum delay
  (the front end only; sign-off still reads the false paths). In shift mode
  one scan clock drives both sides of each synchronizer, and the front
  end's FIFO pointers had missed hold there by 47 ps.
- Straps over the tile's banks, the tile's split clock trunks and the front
  end's fabric clock pin on its north edge, committed after the first pass.
- Each level's stages now hash only its own settings file, so that work on
  the top no longer reruns the partitions.

Partitions
----------

``make views`` at 7 threads, commit cd8da04.

=======================  ==========================  ==========================
Stage                    gridder_tile                gridder_frontend
=======================  ==========================  ==========================
placement                +17.8 / 0, hold -8.7        +16.6 / 0, hold +1.2 (core)
                         18,189 cells, 51.5%         27,579 cells, 53.6%
clock tree               +11.9 / 0, hold +5.6        +7.4 / 0, hold +7.7 (core)
                         skew 35.1 ps, 255 buffers   skew 35.5 ps, 499 buffers
global route             -33.1 / -674, hold -10.6    -38.9 / -1263, hold -2.5
after repair             -0.5 / -0.5, hold +17.5     -3.5 / -15.3, hold +17.5
detailed route           0 violations                0 violations
route stage time         30 min                      62 min
finish, extracted        +9.3 / 0, hold +11.5        -7.1 / -18.7, hold +4.8 (core)
                         skew 31.4 ps                fabric +41.4, hold +13.4
=======================  ==========================  ==========================

Setup is WNS / TNS in ps at the slow corner and hold at the fast corner, as
the flow's own reports give them.

Sign-off
~~~~~~~~

``make signoff-level LEVEL=...`` (``signoff run`` with every check, then
the scan shift and our targets):

================  ===========================================  ===========================================
Check             gridder_tile                                 gridder_frontend
================  ===========================================  ===========================================
slack             pass: setup +9.3 ps, hold +11.5 ps           open: setup -7.1 ps (func, SS, 3 endpoints
                                                               from the Taylor weight register into the
                                                               row multipliers); hold +4.8 ps in both
                                                               modes
electrical        pass                                         fail: 341 ps of slew at
                                                               ``u_taylor.u_weight_gate.u_icg/SE`` (limit
                                                               320 ps), on the scan enable
gatesim           pass (21 of 21 with the row removed)         pass (21 of 21 with the row removed)
ir                open: VDD 0.503% (limit 0.5%)                pass, 0.47%
power             61.2 mW                                      18.0 mW
coverage          100% lines and branches of the level         100% lines and branches of the level
every other       pass                                         pass
================  ===========================================  ===========================================

The tile's drop fell from 0.898% to 0.503% with the bank straps, and now
peaks at a clock buffer beside a bank. The remaining miss is 0.003 points.
The front end's setup miss is new: this synthesis put the Taylor weight
register farther from the multipliers, and the route stage's repair left
-3.5 ps on global routes. Both are for the ECO stage that the flow still
lacks. The record check failed on both levels because the figures moved
(synthesized cells, slack); the runs were repeated with ``--record``.

Own checks on the final netlists: scan shift 8 of 8 chains on each level.
Targets on the tile pass (51.5% utilization, 23.5% SLVT, skew 35.7 ps,
clock slew 55.1 ps at slow and 48.9 ps at typical, so the trunk fix holds).
The front end passes utilization (53.6%), SLVT (20.3%) and skew (29.5 ps
core, 11.7 ps fabric), and misses clock slew at one pin: 88.0 ps at slow and
67.4 ps at typical at ``clkbuf_0_fabric_clk/A``, the fabric root buffer,
which the moved pin now feeds over a longer wire.

Top
---

The top was built on those views with ``make finish LEVEL=gridder_top -o
partition-views``: the partitions' stamps were out of date only because
the tree and route scripts had gained branches that only the top's
settings take (below), so their databases stand as built. The top needed
five attempts to get through its tree, each a fault of the flow at the top:

============================================  ===========================================================
What stopped the tree stage                   Fix
============================================  ===========================================================
3,115 hold buffers and RSZ-0060 (buffer       The top keeps the crossings' hold false paths in the flow;
limit), from the zero minimum delay on the    its shift-mode crossing hold is left to sign-off
crossings in the flow
149 ps of slew at ``u_pll/cfg_clk``, fed      The PLL's clock pins are detached like the drain FIFOs'
over 150 um from the south-east corner        and hung on a twin of the nearest register leaf; the flow
                                              leaves ``ref_clk`` out so that the PLL's reference pin is
                                              not taken for a register clock
-184 ps from ``core_rst_n`` into its          The pin gets two core periods (1776 ps) into the core
synchronizer: its input delay counts from     domain
the fabric clock's mean arrival (about
560 ps), which the crossing bound keeps
206 ps of slew at ``u_frontend/fabric_clk``,  Clock nets are cut at 40 um after the tree
tapped from a level-1 branch 130 um away      (``repair_clock_nets -max_wire_length 40``)
============================================  ===========================================================

The scan ports are bounded by 3 ns in the flow (setup repair had stalled
at -500.9 ps on ``u_frontend/scan_in[4]`` in the first pass), and hold is
repaired only after the tree. The tree stage then passed:

===========  =============================  ==========  ===========  ==========
Clock        Insertion, slow (ps)           Skew, slow  Setup        Hold
===========  =============================  ==========  ===========  ==========
core_clk     498 to 606, mean 522           108.3 ps    +24.9 ps     -46.8 ps
fabric_clk   609 to 672, mean 648           62.9 ps     +1.2 ps      -37.5 ps
===========  =============================  ==========  ===========  ==========

The worst clock pin slew is 56.4 ps at slow, the AHB inputs' setup miss of
the first pass (-86.3 ps) is gone, and hold repair gave up at -63.7 ps
(RSZ-0064) at the drain FIFOs' write data: the lane registers that launch
it sit on a clock gate's branch that arrives about 140 ps before the
register leaf on which the FIFOs' clock twins hang.

Global routing reached no overflow after about 13 minutes of extra
iterations. Repair on global routes then stopped in ``repair_design``: 23
long-wire buffers over the tiles could not be legalized (DPL-0036). The top
now leaves repair to the tree stage (``route_repair 0``), and its route
stage was run by hand from the tree's database with the same command that
make runs, since only that stage's setting had changed.

The route stage then took 71 minutes: 13 of global routing to no overflow
and 57 of detailed routing, from 5,259 violations after the first pass to
none after the fifth. The finish stage's GDS merge first stopped on the
front end's table macros, which have no layout; the top's settings now
allow them, as the front end's do.

=========================  ===================================  ===================================
Stage                      core_clk                             fabric_clk
=========================  ===================================  ===================================
placement                  +57.2 / 0, hold +11.1                +25.0 / 0, hold +0.1
clock tree                 +24.9 / 0, hold -46.8                +1.2 / 0, hold -37.5
global route (no repair)   -570.3 / -74,229, hold -259.5        (both clocks together)
finish, extracted          -511.2 / -43,105, hold -177.2        -449.0 / -21,282, hold -34.1
insertion at slow, finish  620 to 928 ps, skew 308.4 ps         583 to 649 ps, skew 66.3 ps
=========================  ===================================  ===================================

The tree was built and repaired against straight M5 wires. Once routed,
its trunks detour through the 10 um channels (only M7 may cross a
partition, and only vertically), and the routed core tree has 549 ps of
slew at the input of ``clkbuf_1_1_0_core_clock_regs`` and 511 ps of skew
at slow by our target check. The same detours hit the long data nets:
without repair after global routing, the broadcast register inputs see
2.1 ns of slew. The top's next pass has to build its trunks along the
channels (own trunk buffers placed in the channels, or a tree estimated
with the detours), and repair after global routing with legal places for
its buffers.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/gridder_top.toml``, every check, first on the routed
top as built (44 minutes, DRC the longest at 43), then again with
``--record`` once the pending rows followed the results:

================  =============================================================
Check             gridder_top
================  =============================================================
bench, gatesim    pass, gatesim from every start on the final netlist
coverage          99.2% of lines, 96.8% of branches
mutants           pass
equiv, rtl        pass (scan_en and test_mode held at 0)
crossings         pass with the eight ``[[crossing]]`` entries
placement, grid   pass
macros, routing   pass
drc, lvs          pass (161 of 805 windows; partitions traced to their pins)
clocks            pass: register clock pins within the slew limit
sdc, constrained  pass
power             303.6 mW
slack             open: setup -854 ps (func, SS), hold -197 ps (func),
                  -443 ps (shift)
electrical        open: 1,010 pins over the slew limit at SS, 23 over
                  capacitance
ir                open: VSS 7.81% at ``u_tile0`` (limit 1.5%); VDD did not
                  run, its first feed point lay below its strap. In the
                  second run VDD came to 6.15% at ``u_tile1``
structure         open in the first run: 57 unread inputs (the reserved
                  visibility bits and HTRANS[0]), since listed
levels            open: both partitions end OPEN, not PASS
================  =============================================================

The 7.81% on VSS and 6.15% on VDD come with 304 mW drawn through a top
grid that reaches the partitions' M6 pins only from its M7 straps, and both
peak over the tiles; the partitions' own drop (0.503% and 0.47%) adds to
it. The grid stage now keeps feed points within
their straps, and wrote the same database when rerun.

Own checks on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Floorplan check (``flow/checks/floorplan_check.tcl`` on ``6_final.odb``):
  21 of 21, with the PLL ring free of other cells, pins and wires on M1 to
  M7, VDD cut over it, VDDA only at the PLL and VSS joined to its pins.
  The check had stopped on router patches, which it now reads.
- Scan shift: 45 of 48 chains. Chains 0, 2 and 5, three of the top's own
  eight, lose 4, 11 and 1 bits. Flat timing finds shift hold misses of up
  to 503 ps, so the loss is taken to be those misses, not a stitching
  fault; this was not traced further.
- Targets: SLVT 7.1%, keep-out and VDDA pass; the clock tree misses (core
  skew 511 ps, fabric 164.5 ps at slow; slew 548.9 ps at slow at
  ``clkbuf_1_1_0_core_clock_regs/A``).
- Flat timing (``make flat-timing``, both netlists with their SPEF):

  ======  ======  ==============  ==========  ==============  =============
  Mode    Corner  Setup WNS (ps)  TNS (ps)    Hold WNS (ps)   PLL cfg (ps)
  ======  ======  ==============  ==========  ==============  =============
  func    slow    -1163.2         -207,214    -209.2          +598.7 setup
  func    fast    -657.6          -19,640     -182.8          +10.3 hold
  shift   slow    +3802.4         0           -502.8
  shift   fast    +4255.5         0           -373.5
  ======  ======  ==============  ==========  ==============  =============

  The PLL's configuration pins meet their 150 ps setup and 40 ps hold with
  the PLL's view at both corners. Everything else is dominated by the top's
  routed clock tree.

Not done in this pass
---------------------

- No ECO stage exists yet, so the front end's -7.1 ps and its one scan
  enable slew, and the tile's 0.003 points of IR drop, stand.
- The top needs a new clock tree and repair after global routing before its
  timing means much; its IR drop needs a denser path from M7 into the
  partitions.
- ``make signoff`` was not run from a clean checkout in this pass; the top's
  route and finish stages were run by hand and the partitions were not
  rerun after the tree and route scripts gained top-only branches.

IR split
--------

``make ir-split`` on the three sign-off reports: VDD adds up to 6.649%
(top 6.145%, tile 0.503%) against the chip's 2%, so the top, the tile and
the sum miss; VDDA comes to 0.864% at the top alone and passes; the front
end is within its 0.5% at 0.467%.

The second whole run of the top (``--record``) ended ``SIGNOFF OPEN
gridder_top: 26 passed; open: ir, slack, electrical, levels``, as did the
partitions' record runs (tile: ir; front end: slack, electrical).
