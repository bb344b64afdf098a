Seventeenth pass: the top's ECO route, and a late repair on the routed wires
============================================================================

This pass took on the top's ECO, whose detailed route had not converged
on the sixteenth pass, and the slew and setup misses that it left once
it did. Two clean-checkout runs of ``make -j3 signoff`` were made from an
empty build at 7 threads a level. Run C, of 3cff94a (the design and flow
of 67f715a), built its partitions and its top up to the route stage
once. The top's ECO was then changed four times and rerun on that route,
each time by a fast-forward of the checkout to the new commit and a new
``make -j3 signoff`` in the same build folder, which reran the ECO and
every later step (the stages are keyed on their inputs' content). Results
lines that killed makes had left in the results files were deleted by
hand before each rerun. The fifth attempt, at 38d7bd7, was started on a
copy of run C's build but ended in its ECO with the machine, and nothing
of it was read. Run D is a new clean checkout of 38d7bd7, built from an
empty build on a new machine.

Partitions and the top's route
------------------------------

Both partitions signed off as in the sixteenth pass, in both runs:

================  ===============================  ===============================
Level             Run C (3cff94a)                  Run D (38d7bd7)
================  ===============================  ===============================
gridder_tile      SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
                  setup +9.5 ps, hold +8.8 ps      setup +9.5 ps, hold +8.8 ps
                  21,059 placed cells              21,059 placed cells
gridder_frontend  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
                  setup +5.0 ps, hold +9.1 ps      setup +5.2 ps, hold +9.5 ps
                  33,083 placed cells              33,080 placed cells
================  ===============================  ===============================

Scan shift and the own targets passed on both partitions in both runs.
The front end's two layouts differ, since its placement does not repeat
exactly.

In run C the top's clock tree stage passed (worst clock pin 54.2 ps at SS). Its
tree came out different from run B's on the same inputs, as the top's
clock tree stage does not repeat at 7 threads, and the route stage ended
further from closure than run B's::

    global_route setup_wns_ps -672.6 tns_ps -67026.8 hold_wns_ps -149.0
    global_route_repaired setup_wns_ps -35.4 tns_ps -2373.2 hold_wns_ps -9.3
    eco: before setup -38.1 ps at slow, hold -8.8 ps at fast

The ECO's detailed route
------------------------

The ECO now stops its detailed route of the whole top at 20 iterations
and routes the nets of any violation left again, in up to three repair
rounds (ee934be). On run C's route the first attempt ended its 20
iterations at 226 violations, every one of them on four nets::

    top_eco boxed net net2672 pins 107 x 1 um
    top_eco boxed net net3153 pins 105 x 2 um
    top_eco boxed net net3577 pins 98 x 4 um
    top_eco boxed net net2684 pins 104 x 0 um
    Viol/Layer          M6     V6     M7
    Short              186      0      4
    CutSpcTbl            0     17      0
    Metal Spacing        1      0     15

Each is a long net in the middle channel, three of them pieces of a net
that the slew step had split along its route. The incremental global
route sent them round the tiles, so the ECO had replaced their guides by
a box over their pins, 2 um beyond them on every side. For a net of 100
um along the channel that box is a strip 4 to 8 um tall. It crossed the
tiles' edges, where M1 to M6 are blocked, and held too few tracks beside
the power straps, so the router shorted them there on every iteration.
The first repair round made it worse (1,668 violations at its first
iteration), since it routed the same nets in the same boxes, and the
run was stopped.

Fix (d802588): a boxed net keeps, beside its box, the route stage's
guides of itself, or of the net that a slew buffer split it from. Those
guides hold the tracks that the old wire gave up. The repair rounds add
their box to a net's guides instead of replacing them. The detailed route
then ended with no violation at its sixth iteration (5,114, 756, 555,
20, 4, 4, 0)::

    top_eco boxed net net2672 pins 107 x 1 um, 9 guides of net2672
    eco: top_eco routing_violations 0 after rounds 0

Slew and setup after the route
------------------------------

The top's sign-off on that ECO (attempt 2) passed every check but three::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 7 pins over; worst place3152/A 0.3513 ns (at most 0.32), _05904_/A 0.3449 ns
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.013287 ns (at least 0), ahb_haddr[9] to u_control.u_slave.hrdata_q[14]_reg/D; 12 of 5662 endpoints miss
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row gridder_top:routing: remove the row

DRC, LVS, IR drop, clocks, crossings, the bench and gate-level runs all
passed. Flat timing read the same setup path (-8.2 ps, func at SS). The
seven slew pins are on nets of about 100 um that the slew step had not
seen over its threshold: it reads the route stage's wires, and the ECO
routes the whole top again after it, so a net comes out longer than the
step saw (``net3153`` from a ``BUFx6f``, and ``_00493_``, a register's
output to a lock-up latch and a gate 102 um away). The setup miss is the
AHB address decode into the read data registers, all SLVT already, which
the ECO's threshold swaps cannot speed up further.

Fix (4fcfa96, 08e9f2d): a late repair on the routed wires. After the
whole-top route, the ECO extracts the top, splits every load still over
the split threshold (288 ps) along its final route, gives each cell on a
path under 20 ps a faster flavour or the next larger size of its kind
where its hold stays above the port paths' 35 ps target, and routes only
the nets of those cells again, by the incremental global and detailed
router. The first version cut every 80 um, which found no place on the
100-um nets, and sized from 10 ps; attempt 3 with it read::

    eco: top_eco late flavours 88 sizes 12 slew_splits 4 buffers 7 unsplit 31 nets_routed_again 168
    eco: top_eco late routing_violations 0 after rounds 0
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst _05904_/A 0.3449 ns (at most 0.32), scan_lockup_5743/D 0.3427 ns
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.003153 ns (at least 0), ahb_haddr[9] to u_control.u_slave.hrdata_q[14]_reg/D; 2 of 5662 endpoints miss

The late step now cuts every 40 um and sizes from 20 ps, in four rounds.

On run C's route, attempt 4 (08e9f2d) read::

    eco: top_eco late flavours 175 sizes 23 slew_splits 14 buffers 24 unsplit 21 nets_routed_again 347
    eco: top_eco late routing_violations 0 after rounds 0
    eco: top_eco late setup_wns_ps -8.0 hold_wns_ps 13.5
    eco: top_eco late slew_pins_over_limit 0

and its sign-off passed every check but two::

    PASS  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row gridder_top:electrical: remove the row
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.006488 ns (at least 0), ahb_haddr[9] to u_control.u_slave.hrdata_q[14]_reg/D; 5 of 5662 endpoints miss

(The electrical row had left ``signoff/pending`` in 86c9a59, a commit
that the checkout took only after the top's sign-off had started.) DRC,
LVS, IR drop, routing, levels and goals passed. The setup path is the
AHB address decode into the read data registers, ten gates from the
port buffer, every one of them SLVT and most of them already at the
size that the late step would give. The register itself has room on its
other side: 51.6 ps of functional hold at FF (32.8 ps in shift) and 236
ps of setup on the output path that it launches.

Fix (38d7bd7): a port register whose setup still misses after the late
sizing takes one clock delay buffer at its own clock pin, where its hold
stays above the port paths' 35 ps target with the buffer's fast-corner
share added, and where the paths that it launches keep two buffer delays
and the setup guard. The port registers' skew is judged by sign-off
after the ECO.

Run D: the clean-checkout run of 38d7bd7
----------------------------------------

Run D's top came out nearer closure than run C's at the route stage,
again with a different clock tree from the same inputs, and its ECO ran
through in 50 minutes without a repair round::

    global_route_repaired setup_wns_ps -14.0 tns_ps -748.3 hold_wns_ps -4.8
    eco: before setup -31.9 ps at slow, hold 2.5 ps at fast
    eco: top_eco routing_violations 0 after rounds 0
    eco: top_eco routed setup_wns_ps -44.8 hold_wns_ps 14.1
    eco: top_eco routed slew_pins_over_limit 3
    eco: top_eco late flavours 269 sizes 29 skew_buffers 0 slew_splits 14 buffers 34 unsplit 1 nets_routed_again 465
    eco: top_eco late routing_violations 0 after rounds 0
    eco: top_eco late setup_wns_ps 2.1 hold_wns_ps 14.4
    eco: top_eco late slew_pins_over_limit 0

The late sizing alone took setup from -44.8 to +2.1 ps on the routed
wires, so no port register needed the clock delay buffer of 38d7bd7,
and that step is untried on a layout.

The top's sign-off in run D passed every check but the record::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           3 of 3 items passed
    PASS  lvs          7 of 7 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 5068 s
    OPEN  record       17 of 18 items passed
          fail cell_area_um2: 1755.5, recorded as 1836.5 (within 36.7)
    SIGNOFF OPEN gridder_top (not signed off): 31 passed; open: record

Setup is +8.6 ps in func at SS (the worst setup group is a crossing
path), and hold +14.4 ps in func at FF and +12.8 ps in shift at SS. The
AHB address decode path into the read data registers no longer misses.

Before and after
----------------

=====================================  ==============  ==============  ==============
Top figure                             Run C, att. 2   Run C, att. 4   Run D
=====================================  ==============  ==============  ==============
ECO detailed route, violations left    0               0               0
slew pins over 320 ps at SS            7               0               0
setup at SS, func (sign-off)           -13.3 ps        -6.5 ps         +8.6 ps
setup endpoints missing                12              5               0
hold, worst mode (sign-off)            met             met             +12.8 ps
=====================================  ==============  ==============  ==============

What failed or went unchecked
-----------------------------

Run C's ECO figures come from reruns in one build folder after
fast-forwards of its checkout, not from clean runs, and their results
files were edited by hand to drop lines that stopped makes had left. The
fifth attempt ended with its machine, unread. The clock delay buffer of
38d7bd7 was not needed on run D's top, so that step has not run on a
layout. The top's clock tree stage does not repeat at 7 threads: run C
and run D built different trees from the same inputs, whose routes read
-35.4 and -14.0 ps after the route stage's repair. The front end's two
layouts differ by three placed cells.

The top's figures in the record file were those of the twelfth pass, so
the record check could only fail on run D, and the make's top sign-off is
OPEN on its pending row at best. To renew the figures, a second full run of the top's sign-off, ``signoff run
signoff/gridder_top.toml --record``, was started beside the make's own on the
same build from a second checkout of 38d7bd7 whose pending list had lost
the record row.

The top's scan shift (49 of 49) and floorplan check passed. Its own
targets missed at one clock pin, at typical and fast::

    targets: MISS clock_slew:func:typical: 3456 clock network pins, worst 63.4 ps at wire3684/A (at most 60, typical target), 1 over
    targets: MISS clock_slew:func:fast: 3456 clock network pins, worst 60.0 ps at wire3684/A (at most 60, fast target), 1 over

The record run ended with SIGNOFF PASS (31 passed; record written, not
compared). The four-state check passed (9 of 9). When these files were
written the make's last checks (the bench at two and four terms, flat timing, IR split and
hand-off views) had not ended, so the make's exit status is not known,
and it would not be 0, since the top's sign-off in it was OPEN on the
record row and its targets missed.
