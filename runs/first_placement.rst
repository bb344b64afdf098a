First placement of every level
==============================

The first full-size synthesis of the three levels (``TERMS`` = 3) was taken
through floorplan, power grid, scan insertion, global placement, scan
stitching, repair and detailed placement. The tile and the front end
missed setup badly on the core clock, and the top could not yet be timed
against real partition views.

Cause
-----

The front end's worst path started at the register of the current kernel
tap ``Cv[j]`` and went through ten buffers before reaching the row
multipliers::

   82.34   82.34 ^ u_rows.g_term[0].u_imag.b[6]_reg/QN (SDFHx1_ASAP7_75t_R)
   38.78  121.13 ^ _25842_/Y (BUFx3_ASAP7_75t_SL)
   ...
   66.13  602.59 ^ _27280_/Y (BUFx2_ASAP7_75t_SL)
   ...
 1167.22          data arrival time
 -360.93          slack (VIOLATED)

Synthesis had merged the six multipliers' identical operand registers into
one flop, which then drove about a hundred gates spread over the whole
row-product area. The tile's worst path was the first stage of its tap
multiplier (an 18x8 partial product with its own carry-propagate adder),
about 800 ps long, and the placement flow ran no timing repair at all.

Fix
---

- Each row multiplier gets its own copy of the current kernel tap, so one
  tap bit drives about 17 gates.
- ``flow/place.tcl`` runs ``repair_timing -setup`` with 20 ps of margin
  after ``repair_design``, and the placer's second pass is timing driven.
- A multiplier with four 4-bit slices in its first stage was tried in a
  scratch build and dropped: it grew the tile from 18,569 to 22,778 and the
  front end from 25,581 to 31,165 synthesized cells, and after repair it
  gained nothing over the two-slice form.

Result
------

===================  =================  ================  ===============
Level                Before (WNS, TNS)  After (WNS, TNS)  Cells placed
===================  =================  ================  ===============
gridder_tile         -125.5, -4218      +16.5, 0          19,278
gridder_frontend     -384.1, -57389     +15.5, 0          27,291
gridder_top (core)                      +100.0, 0         7,881
gridder_top (fabric)                    -18.6, -18.6
===================  =================  ================  ===============

The tile's SLVT share after repair is 18.2%, the front end's 21.6% and the
top's 1.3%, all under the 35% limit. Utilization is 52.3% in the tile and
52.8% in the front end, against targets of 52% and 54% with a tolerance of
2 points in the floorplan check. The 112,300 placed cells of the whole
subsystem are the basis of the ``TERMS`` decision in the specification
(Sizing).

Not checked
-----------

Hold is still negative by up to 14 ps with ideal clocks and waits for the
clock tree. No global route was run, so there is no overflow figure; the
placer's congestion estimate was 0.67 in the tile and about 1.0 in the
front end. The top's remaining fabric-clock miss is ``drain_tready``
fanning out to the 256-bit output register's enables through a chain of
buffers toward the south edge. The top's partition views come from the
placed partitions with ideal clocks, so the top's figures will move once
the partitions have clock trees. No IR-drop analysis has been run.
