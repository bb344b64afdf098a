Fifteenth pass: detoured nets and a cloned clock tap in the top's ECO
=====================================================================

This pass took on the top's failures of the fourteenth pass's
clean-checkout run of 4660e02. Each change to the top's ECO was first run
on that run's route (make finish of the top's ECO stage alone, 7 threads,
on a copy of its build) and judged by sign-off's timing checks
(``signoff run --only timing``) on the result. The RTL, the constraints
and every stage before the top's ECO are unchanged.

The trials
----------

=======  ===========================================  ==============  ==========  =========  ==========  ==========
Trial    ECO                                          Setup at SS     Hold        Slew pins  Clock slew  Core skew
=======  ===========================================  ==============  ==========  =========  ==========  ==========
before   0b4ddd5 (the fourteenth pass's run)          -368.7 ps, 29   -437.9 ps   79         1281.1 ps   606.3 ps
A        guides over the pins' box, rewired nets      +5.4 ps         -1.1 ps     33         met         not run
B        A for every changed net, crossings to        -7.6 ps, 1      +2.4 ps     0          met         164.5 ps
         25 ps (commit cb4ea9d)
C        B, cloned tap balanced, detoured setup nets  stopped         not run     not run    not run     not run
         boxed
D        B, cloned tap balanced, detoured setup nets  +9.9 ps         +12.7 ps    3          met         44.7 ps
         split by ``BUFx12f`` (commit 899efb6)
=======  ===========================================  ==============  ==========  =========  ==========  ==========

Setup counts the endpoints that miss; hold is the worst of both modes at
both corners; slew pins are those over 320 ps at SS; clock slew and the
register skew are the top's own targets (60 ps at typical, 60 ps at
SS).

Trial A. The ECO's incremental global route wires every net that the ECO
changes again from nothing. With the middle channel full it had sent
``clknet_0_g_bcast[2].u_bcast_stage.data_clk`` (17 pins within 37 by 3 um)
up to the north edge. After that route the ECO now looks at each changed
net, and where the guides reach more than 20 um outside its pins' box
(with the box under 120 um of half perimeter at first), it replaces them
by one guide over the box, grown by 2 um, on each layer from M1 to M7.
The detailed router found tracks for all 28 such nets with no violation,
and the broadcast stage's registers came back into line::

    eco: top_eco boxed_nets 28
    eco: top_eco routing_violations 0

Sign-off then read 33 slew pins, all on ``net3712``, the scan enable of 19
registers of that broadcast stage within 32 by 3 um, whose new route went
98 um south (1.436 ns at SS). The slew step had given half of its loads
to a clone of the driver, so no cell on the net was new or moved, and the
step above, which took its nets from the changed cells, never saw it. The
hold miss was ``core_ready_reg`` into the fabric's ready synchronizer in
shift at FF (-1.1 ps), a crossing that read 15 ps or more in the ECO.

Trial B. A net counts as changed when its pins differ from the route
stage's, which takes in nets that lost loads or whose cells were
legalized (36 nets boxed, among them ``net3712`` and seven broadcast data
nets of 126 to 142 um, for which the box limit went to 200 um), and each
crossing in shift gets delay cells up to 25 ps of hold instead of 15 ps.
The last setup miss was::

    fail setup/func/SS: -0.007609 ns (at least 0), u_drain_ctrl.step_group[0]_reg/QN to
      u_tile0/drain_group[0]; 1 of 5662 endpoints miss

``net3216`` drives ``drain_group[0]`` of three tiles, whose pins lie
within 104 by 10 um, and the route stage had sent it round the north edge
(guides up to y 227 um). The slew step split it along that route, so five
buffers stood along the detour. The top's own targets read 27 of 28 on
this trial::

    targets: MISS clock_tree:func:core_clk:slow: insertion min 371.1 mean 487.9 max 535.6 ps,
      skew 164.5 ps (at most 60), 1275 sinks, 5 of them macro pins

The earliest sinks were the drain controller's lane registers, about 380
ps against 530 ps for the latest. Their clock gate hangs on
``clone_1_clktap_register_core_clk_3``, which the timing repair after the
tree (``repair_timing -setup`` in the clock tree stage, "Cloned 1
instances") made for that gate, 110 um south of the tap. The clone takes
the tap's input ahead of the tap's delay buffers, and the tap balancing
finds taps by name, so no stage balanced it. The clock tree stage of the
thirteenth pass's third run left no clone of a tap in its database.

Trial C renamed such a clone as a tap of its own ahead of the balancing,
and left the four nets that detoured in the route stage with less than
15 ps of setup at a load (``net3216`` among them, -75.8 ps on the
route's parasitics) unsplit, with guides over their pins' boxes. The
clone tap then came into line::

    clock_trunks: eco round 1 core_clk clktap_register_core_clk_3_clone_1 latency 419.4 ps, 134.2 ps early
    clock_trunks: eco round 3 core_clk clktap_register_core_clk_3_clone_1 latency 560.5 ps, 2.1 ps early

but the detailed router still had 98 violations after 30 passes, since
those boxes lie across the full middle channel, and the trial was
stopped. Trial D keeps the clone step and splits such nets along their
route as before, by ``BUFx12f`` buffers instead of ``BUFx4``.

Trial D is commit 899efb6. Its ECO took 48 minutes, most of them in the
detailed router, which read 98 to 113 violations for several passes
before it ended at none::

    eco: top_eco cloned_taps 1
    eco: tap_delay_buffers eco 12
    eco: top_eco detoured_nets 4
    eco: top_eco boxed_nets 36
    eco: top_eco routing_violations 0
    eco: top_eco skew_swaps 0 core_clk skew 44.7 then 44.7 ps

Sign-off's timing checks on it read setup +9.9 ps at SS and hold +12.7
ps, with every clock item passing, and three pins over the slew limit at
SS in both modes::

    fail slew/func/SS: 3 pins over; worst u_drain_ctrl.write_data[232]_reg/D 0.3311 ns (at most 0.32),
      g_bcast[3].u_bcast_stage.out_products[82]_reg/D 0.3251 ns (at most 0.32)

``write_data[232]`` hangs on ``u_tile3/drain_lane[40]``, a partition pin
that drives 115 um of wire to the south with 490 ps of setup to spare;
the two broadcast pins hang on ``place3512``, a ``BUFx6f`` (SLVT already)
of five loads with 456 ps to spare. Neither net was split or enlarged
before the route, although a probe of the route stage's database with
the ECO's parasitics (both corners loaded) read them at 331.1 and 382.5
ps, over the slew step's thresholds. Why that step passed them over was
not found. On the routed wires the ECO read four pins over and its
flavour swaps mended one, but a swap is all that the routed step does,
and these drivers have no faster flavour. The top's own targets passed
28 of 28 on this trial (core register skew 44.7 ps, fabric 53.7 ps, clock
slew at most 61.1 ps at slow).

Flat timing on trial D read one setup miss in function at slow, inside
the front end, and met every other group (hold +7.7 ps at fast in
function, +6.2 ps in shift) and the PLL pins (hold +44.6 ps at fast)::

    group fabric_clk   setup_wns_ps -6.3 tns_ps -6.3 violations 1 hold_wns_ps 52.3 ths_ps 0.0 violations 0
    flat_timing: func slow setup_wns_ps -6.3 tns_ps -6.3 hold_wns_ps 31.0 pll_cfg setup_ps 512.7 hold_ps 151.6

The path runs from the ``vis_tvalid`` port through the front end's input
buffer and an ``AND3x1`` to the enable of the FIFO's entry gate
``u_fifo_write.g_entry[7].u_gate.u_icg``. The top's port budget counts
from the fabric port registers' mean clock arrival (about 600 ps at slow),
and the front end's own flow met that input against its view.

The clean-checkout run of cb4ea9d
---------------------------------

``make -j3 signoff`` from a clean checkout of commit cb4ea9d (trial B)
was started from an empty build while trials C and D ran. It signed off
both partitions with the same figures as the fourteenth pass:

================  ======================================================
Level             Result
================  ======================================================
gridder_tile      SIGNOFF PASS (28 passed): setup +11.0 ps at SS, hold
                  +10.3 ps at FF, cell area 2723.7 um2, IR 0.497%; scan
                  shift and targets passed
gridder_frontend  SIGNOFF PASS (28 passed): setup +5.5 ps at SS, hold
                  +6.7 ps at FF, cell area 4163.4 um2, IR 0.440%; scan
                  shift and targets passed
gridder_top       stopped in the ECO's detailed route
================  ======================================================

The top's stages up to placement had the same inputs by content as the
fourteenth pass's run, but its clock tree stage's database differed, so
the top's clock tree stage does not repeat at 7 threads. Its route was
worse than the fourteenth pass's::

    global_route setup_wns_ps -928.8 tns_ps -63772.2 hold_wns_ps -209.5
    global_route_repaired setup_wns_ps -444.6 tns_ps -7664.1 hold_wns_ps -16.6
    eco: before setup -431.7 ps at slow, hold -3.9 ps at fast

and the ECO's detailed router still read 205 violations after 47 passes
(10 nets boxed). The run was stopped there, since its commit was by then
behind trial D and its top could not finish in the time left.

A whole sign-off run on trial D (its own folder, the trial's copy of
``signoff/pending``) ended::

    SIGNOFF FAIL gridder_top (not signed off): 26 passed; failed: slack, electrical, levels; open: record

The slack checks passed; the item failed only because that copy still
carried the slack row of trial B. ``levels`` failed because the folder
held no runs of the partitions' own GDS, which lay in the fourteenth
pass's build. Electrical is the three slew pins above. DRC, LVS, IR,
routing and the bench passed, and the cell area is 1851.1 um2.

What was not done
-----------------

No clean-checkout run of commit 899efb6 has been made, so no top layout
since Release 2.0 is signed off, and the top's record keeps the twelfth
pass's figures. Trial D ran sign-off, the own targets and flat timing,
but not the scan shift, the IR split or the hand-off views. The three slew pins and the flat-timing miss at ``vis_tvalid``
have no mend yet. The route stage of the top remains the main weakness:
two runs of the same placement gave -313.6 and -444.6 ps after repair,
and the ECO took from 20 to 48 minutes on the trials, most of it in the
detailed router.
