Sixteenth pass: the visibility budget, the tile's output buffers, two top guards
================================================================================

This pass took on the misses that stood open after the fifteenth pass:
three slew pins at the top, a flat-timing setup miss at ``vis_tvalid``,
and the lack of a clean-checkout run of the top since the input mend.
Two clean-checkout runs of ``make -j3 signoff`` were made from an empty
build, each at 7 threads a level: run A of commit a441352 (the design as
the fifteenth pass left it), and run B of commit 67f715a, which holds the
changes below.

Run A: the top's clock tree stage stopped
-----------------------------------------

Run A signed off both partitions as before (SIGNOFF PASS, 29 passed each,
scan shift and own targets passed), and stopped in the top's clock tree
stage::

    [INFO RSZ-0032] Inserted 751 hold buffers.
    clear_of_blocks: 301 cells moved off macros and partitions
    [INFO DPL-0035]  input180
    [ERROR DPL-0036] Detailed placement failed.

``input180`` is the port buffer of ``vis_tvalid``. It stands in the rows
between the core's west edge and the front end, which are 20 sites long
and hold 16 free sites between their end taps. The clock tree stage's
setup repair had sized it up to a ``BUFx12f`` (18 sites), for which no row
within the legalizer's reach had room. It was sized up because the path
from ``vis_tvalid`` into the front end was short of setup at the top,
which is the flat-timing miss seen from the top's side.

A rerun of that stage on the same placement, with such buffers sized down
to fit (``BUFx10``), passed legalization and then failed the stage's own
clock slew check::

    cts: FAIL clock-pin slew 78.4 ps at u_control.u_core_reset.u_lock_sync.stage_q[0]_reg/CLK over 75 ps

That register sits between the north tiles, on the way from the PLL's
``lock`` pin to the reset controller, 96 um from the leaf buffer that the
tree builder gave it, while the other seven loads of that leaf read about
38 ps.

Causes and changes
------------------

**Flat timing at the visibility input.** On run A's front end, timed
alone, the path from ``vis_tvalid`` through the input buffer and three
levels of gates into the enable of ``u_fifo_write.g_entry[7].u_gate.u_icg``
read +43.8 ps against the 420 ps budget; flat timing on the fifteenth
pass's trial D read -6.3 ps on the same path. The gap is the derates on
the top's clock paths. The top counts the port's delay from its own port
registers, whose clock path of about 600 ps at SS is taken 5% late, while
its path to the front end's ``fabric_clk`` pin shares little of it and is
taken 5% early. Neither level's own check sees that, so the front end's
budget was 50 ps too loose. The budget of the visibility inputs and
``vis_tready`` is now 480 ps (400 ps at the top, 20 ps of wire, 60 ps of
derates, the same 60 ps that the top's ECO keeps on paths into the
partitions' other inputs). The front end closed at that budget in run B,
with the fabric clock's setup at +21.1 ps at SS (flow's final report),
against +41.2 ps at 420 ps in run A. The fabric paths therefore came
about 40 ps faster, which would take the flat miss of trial D to about
+34 ps; flat timing on run B was not run, since its top did not finish.
The same gap had driven the top's clock tree stage to size up
``vis_tvalid``'s port buffer in run A.

**Buffers in the west rows.** Before each legalization at the top,
``clear_of_blocks`` now sizes a buffer down to the widest of its flavour
that fits a row shorter than 5 um (``BUFx10`` in the rows west of the
front end). On run A's placement it sized ``input180`` down and the
stage legalized; in run B no buffer needed it.

**Far clock sinks.** The clock tree stage gives a register whose clock
pin is over 95% of the stage's slew limit a ``BUFx4`` of its own beside
it. On run A's placement the lock synchronizer got one and the stage's
worst clock pin read 58.8 ps; in run B no register needed it and the
worst read 57.3 ps.

**The tile's output buffers.** The fifteenth pass's worst slew pin was a
drain lane register at the top, driven from the nearest tile's pin over
115 um. The tile's port buffers had been the kit's smallest (``BUFx2``),
sized for the 4 fF of the constraints; the drain lanes and control
outputs now get ``BUFx6f``. The tile's view shows the change (rise
transition into 46 fF at SS 95.4 ps, from 270.2 ps), but at the top's
route stage the lane pins still read up to 407.8 ps, since on the longest
lanes the wire's own resistance makes most of the slew::

    run A's tile, rerun top route (4 threads):  256 lane loads, 45 over 240 ps, 27 over 320 ps, worst 432.3 ps
    run B's tile, run B's top route:            256 lane loads, 99 over 240 ps, 19 over 320 ps, worst 407.8 ps

The two routes differ, so this is no controlled comparison. The ECO's
slew step takes these nets on: on the rerun route it put a ``BUFx8``
beside 61 partition pins and buffers along 294 nets.

**The ECO's slew step.** The step was rerun with a print at each of its
decisions on the route above. Every net over its threshold was taken on:
294 split, 40 drivers enlarged, 8 cloned, none kept for setup or skipped,
and no partition pin's buffer left unplaced. 45 loads whose own stretch
of route had no place for a buffer (no cut within the step of 80 um) were
left as they were; their drivers are gates or flops, which the step does
not enlarge. Why the three pins of trial D were passed over was
therefore not found: its route is gone, and on this route the step
missed none of the nets that it reads over its thresholds. The ECO then
routes the whole top again, so a net's slew after the ECO is not the one
that the step read, and a net that detours in that route can end over
the limit without the step having seen it.

Run B: clean checkout of 67f715a
--------------------------------

``make -j3 signoff`` from a clean checkout of 67f715a, with ``build/`` an
empty link, was started at 16:12. Both partitions signed off:

================  ===================================  ===================================
Level             Run A (a441352)                      Run B (67f715a)
================  ===================================  ===================================
gridder_tile      SIGNOFF PASS (29 passed); scan       SIGNOFF PASS (29 passed): setup
                  shift 9 of 9; targets passed         +9.5 ps at SS, hold +8.8 ps at FF,
                                                       cell area 2711.5 um2, 21,059 placed
                                                       cells, SLVT 22.9%, IR 0.391%; scan
                                                       shift 9 of 9; targets 14 of 14
gridder_frontend  SIGNOFF PASS (29 passed); scan       SIGNOFF PASS (29 passed): setup
                  shift 9 of 9; targets passed         +5.2 ps at SS, hold +9.6 ps at FF,
                                                       cell area 4160.7 um2, 33,080 placed
                                                       cells, SLVT 23.3%, IR 0.398%; scan
                                                       shift 9 of 9; targets 17 of 17
gridder_top       stopped in the clock tree stage      clock tree passed (worst clock pin
                  (DPL-0036)                           57.3 ps); route; ECO's detailed
                                                       route did not converge
================  ===================================  ===================================

The top's route stage came out far better than on the earlier clean
runs (-313.6 and -444.6 ps after repair)::

    global_route setup_wns_ps -406.7 tns_ps -68135.2 hold_wns_ps -153.3
    global_route_repaired setup_wns_ps -4.0 tns_ps -4.0 hold_wns_ps -3.1
    eco: before setup -31.0 ps at slow, hold 2.5 ps at fast

The ECO's detailed route of the whole top went from 5,885 violations to
2 by its seventh iteration (5,885, 1,082, 754, 90, 3, 3, 2), and then
stayed at two shorts on M6 through every
further iteration (about 3.7 minutes each)::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M6
    Short                2

The ECO stops with an error when the router ends with any violation, so
the top has no final database from this run, and its sign-off, scan
shift, targets, floorplan check, flat timing, IR split and hand-off views
could not run. Where the two shorts lie was not read: the router writes
its report only when it ends.

A rerun of the top's ECO on the rerun route of run A's placement (old
front end, 4 threads) was stopped at 175 violations after its 19th
iteration, still between 168 and 219 for several iterations.

``.ci/run`` on a clean clone of 6baf95f (the documents of this pass on
67f715a), with an empty ``build/`` and a fresh home, ended "6 passed, 0
failed" in 741 s. The ECO's detailed route of run B was still at two
shorts after its 40th iteration when this record was written.

What failed or went unchecked
-----------------------------

* The top is not signed off. No top layout with the input mend has a
  final database; the fifteenth pass's trial D stays the best top, with
  its three slew pins and its flat-timing miss.
* Flat timing with the new front-end budget was not run; the expected
  gain (about 40 ps on the visibility paths) rests on the front end's
  own figures.
* The top's slew with the tile's new output buffers was not measured
  after an ECO. At the route stage the lanes still read up to 407.8 ps.
* Why trial D's three slew pins were passed over by the ECO's slew step
  was not found. The ECO's full detailed route, which moves every net's
  slew after the step has read it and which failed to converge on both
  routes of this pass, is the main weakness of the top's flow.
* The guards for short rows and far clock sinks were each seen to act
  once, on run A's placement; neither acted in run B.
