Sixth pass: the PLL configuration register, the top's tree below its taps, and shift crossings
==============================================================================================

The fifth pass left the top open on the PLL configuration bits' hold loops
(-35.4 ps), on hold in shift mode between the core and fabric trees
(-180.2 ps at SS), and on slew at nets that cross the channels (run record
"Fifth pass"). This pass changed the configuration register's RTL, the
top's tree below its taps, two test nets, the top's last global route and
its ECO stage. The partitions were not changed. Their route stage ran
twice more, because ``flow/route.tcl`` was edited and then restored, and
their LEF and Liberty views came out byte for byte as before. The top was
built at 8 threads; the ECO trials below ran on copies of the same routed
database at 6 and 8 threads. Figures are from the flow's own reports
unless a line names sign-off.

The PLL configuration register
------------------------------

The hold loops came from synthesis: the multiplexer that loads or holds
each configuration bit is the same function as the AHB read-back of the
register, so ABC kept one copy, and the placer put it with the AHB slave,
225 um from the flops beside the PLL. The register now loads through its
own clock gate, enabled by the commit of a staged write or by the reset of
both domains, and its flops have no hold path at all (commit 15bb367, a
report-driven RTL change). The top's bench, coverage and mutants passed on
the new RTL (``signoff run --only lock,design,bench,mutants,coverage``):
15 of 15 bench items, the same five surviving mutants as before, and the
throughput figure at 16.00 cycles. The synthesized top has 7,209 cells,
2,163 flops and 13 clock gates.

The tree below the taps
-----------------------

On the fifth pass's routed top one tap's branches lay up to 140 ps apart
(the register tree early, the gated trees late), which no tap delay could
mend. The clock tree stage now delays each branch (a clock gate, or a
buffer with only registers below it) to the latest branch of its tap
before the taps are balanced:

==============================  ===============  ================
Clock tree stage                Round 1 spread   Round 3 spread
==============================  ===============  ================
branches (23 in 10 taps)        152.0 ps         16.7 ps
core taps (9)                   390.3 ps         21.5 ps
fabric taps (7)                 345.8 ps         27.1 ps
==============================  ===============  ================

``scan_clk`` and ``test_mode`` now reach the fabric mux on trunk buffers of
their own (5 each, every 80 um along the fabric trunk's channels), and the
two repair buffers that had carried ``scan_clk`` were removed. The scan
clock's match at the core mux fell from 14 delay buffers to 10. The worst
slew of the fifth pass, 1.303 ns on ``test_mode`` at the fabric mux, is
gone.

Layers by resistance
--------------------

Long nets in the channels were routed on M2 and M3. On the fifth pass's
clock tree database, a global route that assigns layers by resistance
(``global_route -resistance_aware``) changed the estimate before any
repair as follows:

==========================  ====================  ====================
Global route, before repair  Router's own layers   Layers by resistance
==========================  ====================  ====================
setup WNS                   -701.8 ps             -55.2 ps
setup TNS                   -45,640.7 ps          -2,874.1 ps
hold WNS (fast)             -159.2 ps             +1.1 ps
pins over the slew limit    677                   535
==========================  ====================  ====================

With that mode in the route stage's first global route, the first repair
stopped the router twice::

    [ERROR GRT-0183] Net drain_lanes\[145\]: heap underflow during 3D maze routing.

once with incremental routes and once with every repair step closed by a
full global route. The repairs now run on the router's own layers, as
before, and the last global route of the stage routes the whole top again
by resistance. The route stage then gave -411.0 ps before repair and
-5.5 ps after it on global-route estimates (fifth pass: -169.5 ps after
repair), hold +4.1 ps, and detailed routing ended with 0 violations after
14 minutes (242,583 um, 117,367 vias).

What this did not mend is slew on the nets that detour where the channels
cross. Their guides stay on M2 and M3, since the router lifts only nets
that it counts as critical: ``net3499``, 84 um between its pins, was
routed as 137 um of M2 and 172 um of M3 and reaches 911 ps at
``wire4854/A``. Sign-off counts 186 pins over the slew limit at SS, against
158 on the fifth pass. A probe also found the scan inputs into the front
end (``net106``, ``input106`` to ``u_frontend/scan_in[1]``, 482 um) at
1.6 ns at the partition pin, where neither the front end's view nor
sign-off's slew check holds a limit. It is listed as a weakness.

ECO on the routed top
---------------------

The first ECO, the fifth pass's script, left sign-off (``--only
parasitics,slack,clocks,electrical``) at setup -56.0 ps at SS (132
endpoints, ``drain_tready`` into the output register's enables through two
hold buffers), functional hold -7.9 ps at FF on one scan path, and shift
hold at -68.6 ps (SS), -40.7 ps (TT) and -67.0 ps (FF) on 128 to 272
endpoints. The routed tree was not the estimated one: the fabric taps lay
43 ps apart (the drain output registers' tap the earliest) and the core
taps 35 ps. Each change below was tried on copies of that routed database:

==============================================  ==============  ===================  ==================
ECO trial                                        Setup, flow     Shift hold, FF       Shift hold, SS
==============================================  ==============  ===================  ==================
fifth pass's steps                               -61.3 ps        -67.0 ps, 272 (s.o.) -68.6 ps, 128 (s.o.)
+ hold buffers out of setup misses, branches     -15.5 ps        -69.5 ps, 336 (s.o.) -71.1 ps, 133 (s.o.)
  and taps balanced again on extraction
+ crossings padded with HB4xp67 (scan delay      -15.5 ps        -13.0 ps, 56         not measured
  set by the worst crossings)
scan delay set by the trees' mean arrivals       -15.5 ps        -23.8 ps, 109        -9.6 ps, 4
scan delay left as built                         -15.5 ps        -13.8 ps, 65         met
+ fabric input ports padded (every endpoint)     -372.6 ps       -14.2 ps, 15         met
==============================================  ==============  ===================  ==================

(s.o.: sign-off's count; the other shift counts are our own report on
sign-off's shift constraints, which hold ``scan_en`` at 1.) The
re-balance took 3 branch and 8 tap delay buffers and brought the taps
within 14 ps again. What is left in shift after it is the derates: below
the split the two trees share no clock path, about 800 ps of it, and 5%
either way takes about 80 ps from a crossing whose data path is a
synchronizer's wire. The crossing inputs that missed got ``HB4xp67``
cells on their first input past the launching register. Setting the scan
clock's delay by the trees' mean arrivals, or at all in the ECO, only
lengthened the fabric tree's clock path, and the ports paid a tenth of it,
so the ECO now leaves the delay as the clock tree stage built it.

Those trials, and our own report, held ``scan_en`` at 1 as sign-off's
shift constraints do. OpenSTA then passes no clock edge through a clock
gate, so every gated register was left out, and they padded only 19
crossing inputs (32 cells). Sign-off times the gated registers, and on the
build with those 19 it found the bridge's crossings at -66.5 ps (SS, 141
endpoints), as flat timing did. With ``scan_en`` left free, as flat timing
leaves it, the ECO padded 158 crossing inputs with 304 cells, and its own
report then found shift hold met at SS and -14.1 ps at FF on 60 port
endpoints.

The input ports miss hold in shift at FF by up to 14 ps, with 15 ps to
spare in function: the scan clock's trunk across the die adds about 150 ps
of clock path, whose derates cost the ports about 30 ps. Buffers ahead of
every port endpoint with less than 35 ps of functional hold at FF, where
setup allowed, mended all but 15; but those at the front end's pins were
legalized tens of microns away from the crowded rows at its edge, and one
took ``vis_tdata[56]`` to -375.6 ps of setup (``port_hold_219``, 302.8 ps).
The padding now leaves partition pins out. The AHB address inputs into the
slave cannot take a buffer at all: their functional setup slack is 17 ps.

The setup miss that is left is ``drain_tready`` into the drain FIFOs' read
enables (``ren_in``), a path that the architecture leaves about 520 ps and
that the macros' 50 ps hold requirement fills with hold buffers at FF,
which cost twice their delay at SS.

Sign-off
--------

The ECO and finish were run by make on the routed top of commit 4bcde94
with the ECO script of commit 016aaf8 (158 crossing inputs padded with
304 ``HB4xp67``, 154 buffers at 130 port endpoints, 591 new cells, 959
nets rewired, 0 routing violations). The RTL change made both partitions'
earlier sign-off runs stale (the ``levels`` check reads every RTL file), so
both ran again and passed. The top's run with ``--record`` gave **SIGNOFF
OPEN** (28 passed; open slack and electrical), and ``runs/signoff.csv`` holds its figures.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           SIGNOFF PASS (29 passed)
gridder_frontend       SIGNOFF PASS (29 passed)
gridder_top            SIGNOFF OPEN with ``--record`` (28 passed; open slack and electrical), scan shift 48 of
                       48 chains, targets 23 of 28 (register skew, and the clock slew
                       at the scan clock's first trunk buffer in shift)
top floorplan check    21 of 21
flat timing            fail: func setup -19.1 ps (slow), func hold met (+18.0 ps slow,
                       +1.3 ps fast); shift hold -4.6 ps (slow, ``scan_en`` into the
                       tiles) and -22.7 ps (fast, the front end's own input FIFO from
                       its fabric to its core side); the PLL's cfg pins met, +593.5 ps
                       setup (slow), +10.8 ps hold (fast)
IR split               pass: VDD 1.977% across the levels (top 1.486% + tile 0.492%),
                       VDDA 0.116%
hand-off views, check  built; check 106 of 106
=====================  ==================================================================

The top, against the fifth pass's record run:

=======================================  ====================  ====================
Figure (sign-off unless named)           Fifth pass            Sixth pass
=======================================  ====================  ====================
functional setup, SS / TT / FF           -35.4 / +68.3 /       -22.4 / +115.3 /
                                         +99.6 ps              +173.2 ps
functional hold, SS / FF                 +18.2 / +1.4 ps       +24.0 / +4.0 ps
shift hold, SS / TT / FF                 -180.2 / -103.2 /     +26.4 / +14.9 /
                                         -74.4 ps              -1.9 ps
pins over the slew limit, SS             158                   186
register skew, core / fabric (targets)   206.0 / 188.7 ps      80.2 / 111.8 ps
clock slew at slow, func (target 75)     343.8 ps              65.6 ps
clock slew at slow, shift (target 75)    470.2 ps              85.4 ps
IR drop VDD                              1.486%                1.486%
cell area                                1592.8 um2            1613.8 um2
wire length                              235,540 um            243,199 um
=======================================  ====================  ====================

The functional setup miss is ``drain_tready`` into the drain FIFOs' read
enables (8 endpoints, -57.7 ps in all). The shift hold miss is
``ahb_haddr[13]`` and two more AHB address inputs into the slave's
address-phase registers at FF (-2.6 ps in all), which the port padding
left out for their 17 ps of functional setup slack. The worst slew is
``wire4854/A`` (911 ps), at the end of a net that detours on M2 and M3
where the channels cross. The clock-slew miss in shift is the scan
clock's first trunk buffer, whose input net also carries the port's own
buffer to the core mux. In flat timing the front end's input FIFO, whose
two clock pins the top's two trees drive in shift, misses hold by 22.7 ps
at fast: the same derates on the unshared clock path, inside a partition,
where the top's ECO cannot pad.

``make -j3 signoff`` then ran on the same build at commit 35340ae (every
stage up to date, so nothing was rebuilt) and ended with 9 passed, 1 open
and 3 failed: both partitions SIGNOFF PASS, the top SIGNOFF OPEN (29
passed, its ``record`` check now within 2% of the record run), every scan
shift, the top's floorplan check, the IR split and the hand-off views and
their check passed; the top's and the front end's own targets and flat
timing failed on the items above and the front end's clock-slew target.

Still open
----------

- Functional setup on ``drain_tready`` into the drain FIFOs' read
  enables. Moving the FIFOs' read clocks four buffers up their tree and
  taking the hold buffers out of the read pins' fan-in was tried in the
  ECO; the router stopped on a removed buffer's net (``GRT-0703``, no
  segment connects to the pin position), and the step was taken out.
- Hold in shift at FF on three AHB address inputs (-1.9 ps).
- Slew at 186 pins, now the fifth attempt, and the scan inputs' 1.6 ns at
  the front end's pins that sign-off does not count.
- Register skew of the top's trees against its own 60 ps target, and the
  scan clock's first trunk buffer against the clock-slew target in shift.
- Flat timing: the functional setup as at the top, and shift hold inside
  the front end and on ``scan_en`` into the tiles.
