First full pass
===============

Every level was taken again from synthesis, this time on to a clock tree,
routing and GDS, and each partition through sign-off's whole run. The pass
was meant to show where closure has to work, not to pass. It found the
faults listed below, and the top did not get through routing.

Changes that went into the pass
-------------------------------

The tile's first route had left ``scan_en`` unbuffered (2,072 pins over the
slew limit), since every mode holds it by case analysis. The flow now frees
it, gives its own paths a 3 ns bound (sign-off times them only in shift
mode, at 10 ns) and so buffers it and repairs hold on the shift paths.
Every switching port gets a buffer (``buffer_ports``), routing repairs hold
to 18 ps, and views are written from the routed database. On the front end
a first bound of four cycles from ``scan_en`` was overridden by the
crossings' one-period bound and drew -131 ps of repair onto the scan
enable, which the 3 ns bound removed.

The top's placed fabric path from ``ahb_hwdata`` to the PLL configuration
register (-18.6 ps, across the die) was removed in the RTL: a write is now
staged beside the AHB slave and loaded a cycle later. The top then placed
at +14.7 ps on the fabric clock.

Partitions
----------

Both partitions were rebuilt from synthesis with the flow of commit f73af3b
(``make finish``, 7 threads) and then written out as views, one corner a
session, from their routed databases.

=======================  ==========================  ==========================
Stage                    gridder_tile                gridder_frontend
=======================  ==========================  ==========================
placement                +17.9 / 0, hold -8.8        +16.6 / 0, hold +1.4 (core)
                         19,540 cells, 52.6%         27,642 cells, 53.1%
clock tree               +8.4 / 0, hold +4.2         +1.9 / 0, hold +5.5 (core)
                         skew 41.6 ps, 244 buffers   skew 33.0 ps, 501 buffers
global route             -26.5 / -704, hold -13.8    -32.4 / -1270, hold +1.9
after repair             -7.0 / -15.7, hold +14.5    -5.0 / -17.1, hold +7.8
detailed route           0 violations, 7 passes      0 violations, 8 passes
route stage time         43 min                      85 min
finish, extracted        +6.4 / 0, hold +3.7         +11.5 / 0, hold -4.7 (core)
                         skew 29.2 ps                fabric +86.6, hold +15.0
=======================  ==========================  ==========================

Setup is WNS / TNS in ps at the slow corner, hold at the fast corner, both
as the flow's own reports give them. Extraction takes 7 to 12 ps of hold
from the global-route estimate, which the 18 ps repair margin did not
cover; an ECO stage on the routed database is the next step.

Sign-off
~~~~~~~~

``signoff run signoff/LEVEL.toml --record``, every check:

================  ===========================================  ===========================================
Check             gridder_tile                                 gridder_frontend
================  ===========================================  ===========================================
slack             pass: setup +6.4 ps, hold +6.7 ps            open: hold -4.7 ps (func, FF, 4 endpoints
                                                               at the kernel RAM's write data), -47 ps
                                                               (shift, FIFO pointers into their
                                                               synchronizers)
clocks            pass, skew 29.2 ps                           pass
electrical        pass (the scan enable is buffered now)       pass
crossings         pass                                         pass after four ``[[crossing]]`` entries
gatesim           open: random starts 2 and 3                  open: random starts 2 and 3
ir                open: 0.898% VDD, 0.852% VSS (limit 0.5%)    pass, 0.43%
power             61.5 mW                                      18.0 mW
drc, lvs          pass                                         pass
equiv, rtl        pass                                         pass
structure         pass once ``bcast_first`` was allowed        pass
================  ===========================================  ===========================================

The tile's drop is local to its banks. Sign-off gives each bank 8.7 mW:
6.2 mW from its power analysis and the 2.5 mW of ``macro_mw``, which it
adds on top, so the banks draw 52 of the tile's 61.5 mW. The front end
passes at 0.43%.

The scan shift passes on both final netlists (8 chains each, ``make
scan-shift SCAN_CHECKPOINT=6_final.odb``). Our own targets pass on the
front end (17 of 17). On the tile, utilization (52.6% placed), SLVT share
(18.2%) and skew pass, and the clock slew at trunk buffer inputs misses in
both modes at every corner: 123.9 ps at slow and 121.5 ps at typical on
``clkbuf_4_10__f_clk_c9/A``, against 75 and 60. The register clock pins
are at 58.7 ps. The gated clocks of fewer than about 200 sinks end their
tree in sixteen buffers on one net up to 55 um wide.

Top
---

The top was placed against the routed views: +145.0 ps on the core clock,
+14.7 ps on the fabric clock, 8,214 cells. Its clock tree first crashed in
the tree builder's latency balancing (CTS-0179 on every gated register,
then a segfault) with the core clock defined on the PLL's output pin; the
core clock is now defined on the mux output while the tree is built. The
tree then came out as:

===========  ====================  ==============  ===========
Clock        Insertion, slow (ps)  Skew, slow      Setup
===========  ====================  ==============  ===========
core_clk     407 to 504            96.4 ps         +40.2 ps
fabric_clk   463 to 560            97.0 ps         -86.3 ps
===========  ====================  ==============  ===========

The stage failed its own check: 214 ps of clock slew at
``u_frontend/fabric_clk``. The front end's fabric clock pin is on its west
edge, at the die's edge, while the top's tree reaches it from the east, so
the last net runs about 150 um. The fabric setup miss is at the AHB inputs,
whose slave registers are clocked 48 ps before the fabric clock's mean
arrival (the reference of the port budgets), and which carry 100 ps of
hold buffers. The scan ports, timed on the fabric clock in the flow, also
pull the repair into scan paths that cross into the core domain (-528 ps,
path-delay group); sign-off does not time those paths in either mode.

Routing was started by hand from the tree's database, with the
Makefile's route and finish commands, since the tree stage had failed. Global routing took 15 minutes of extra iterations to reach no
overflow. The first attempt then stopped in detailed placement
(DPL-0036): repair had put 61 long-wire buffers over the partitions, where
there are no rows; the route stage now lets legalization reach 200 um.
The second attempt legalized, but its repair on global routes did not
converge. Setup repair left -500.9 ps in the path-delay group (scan ports
into chains that cross into the core domain) and stopped. Hold repair then
found 640 endpoints, worst -61.4 ps at ``u_frontend/vis_tdata[18]`` (the
visibility inputs go straight to the front end's FIFO flops, whose clock
arrives late against the top's fabric mean), and legalized every buffer
it added with a full detailed placement, about one a minute. It was
stopped after 35 minutes and 32 buffers. The top has no routed database
from this pass::

   Iter | Removed | Resized | Inserted |  WNS     |  StTNS   | Viol | Worst
      0 |       0 |       0 |        0 | -528.616 | -70353.1 |  384 | scan_out[8]
  final |      64 |     532 |       38 | -500.850 |  -9662.4 |   75 | u_frontend/scan_in[4]
  [INFO RSZ-0046] Found 640 endpoints with hold violations.
        0 |  -61.373 | -2319.714 | u_frontend/vis_tdata[18]

Fixes for the next pass
-----------------------

Committed after this pass and tried only on copies of its databases:
four pairs of M5 straps over each bank (tile drop 0.90% to 0.33% in a
grid-only analysis with sign-off's powers), a 30 um buffer distance, a
BUFx16f root and BUFx8 leaves in the tile's tree (worst estimated slew
inside the tree 114 to 46 ps at slow, skew 41.6 to 25.6 ps), and the front
end's fabric clock pin on its north edge, beside the top's fabric clock
mux. Still to do: an ECO stage on the routed database for the last hold
misses, hold repair in shift mode (the crossings' hold false paths hid the
front end's synchronizer inputs, -47 ps), the scan ports' budgets in the
flow, the top's fabric tree (AHB port registers 48 ps before the mean),
hold at the front end's visibility inputs, and the assertions that fire
before the first reset in gate-level runs from a random start.

Not done in this pass
---------------------

- The top was not routed, so its sign-off run, its targets, the flat timing
  across both levels, the IR split and the PLL pin timing with a built tree
  were not run.
- The top's scan shift, four-state run on the final netlist and the RTL
  freeze wait for the routed top.
