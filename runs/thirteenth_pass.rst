Thirteenth pass: input ready at the start of a hold, and a new layout
=====================================================================

This pass mends one RTL fault at the visibility input, adds the bench runs
that show it, puts the four-state check into ``make signoff`` and removes a
race in ``make -j3 signoff``. The RTL change moves the front end and the
top, so every level was built again from committed files.

The fault
---------

``vis_tready`` is a flop. Its next value saw the crossing hold of the
current cycle, so after ``core_rst_n`` or ``lock`` fell it stayed 1 for the
cycle after the edge at which the reset controller entered HOLD (edge 3,
with the pin falling between edges 0 and 1). A beat shown then was taken at
edge 4 and dropped by the held FIFO. It still opened its subgrid, so the
``ctl_core_lost`` pulse of the same cycle started the discard of the rest,
and ``vis_lost`` was decided from flags registered before the beat. A whole
subgrid vanished with ``ERROR`` reading 0x0 (0x4 after a loss of lock). The
fabric reset had the same cause: ``vis_tready`` was still 1 in the first
cycle of the fabric domain's reset.

The reset controller now also gives its next state, and the fabric reset
synchronizer its next output. The top drives the front end's ``ctl_accept``
with the next cycle's accept and a new input ``ctl_fabric_reset_next``, so
``vis_tready`` falls at the very edge at which the crossing is held or the
fabric domain enters reset. The discard of an open subgrid after a loss
still starts at once.

The bench, written from the interface document, has a new run
``hold_entry`` and a tighter fabric-reset check (verification document,
Runs). On the RTL before the change both failed::

    BENCH FAIL hold entry, core_rst_n, 6-beat subgrid shown after edge 3: taken at edges 4 5 6 7 8 9,
      0 gridded, 6 discarded, 0 packets; ERROR reads 0x0; vis_lost is 0, expected 1
    BENCH FAIL vis_tready is 1 at edge 3 after fabric_rst_n fell, with the fabric domain in reset

The first failed the same way for a loss of lock (ERROR 0x4) and for a
one-beat subgrid, the second in the fabric_reset and reset_sweep runs. On
the changed RTL all eleven runs pass. With the change, first beats taken at
edges -1 to 3 after ``core_rst_n`` falls are lost with ``vis_lost`` set,
and later ones wait and are gridded after the recovery (edges -1 to 4 for
a loss of lock, which the PLL model drops 300 ps after a fabric edge).

The flow
--------

``make signoff`` and ``make ci`` now run the four-state check, with its
own line in the results. Under ``make -j3 signoff`` the top's build and the
tile's sign-off both ran ``make views LEVEL=gridder_tile``, and both wrote
and moved ``build/gridder_tile/tools.version.new``. Every stage and the
tool stamp now run under the level's lock, and the stamp and the hand-off
manifest are written through files of their own. Twelve makes of the tool
stamp at once gave eleven "mv: cannot stat" before and none after, and
four stage runs of one stamp at once ran it once.

The first clean-checkout run
----------------------------

``make -j3 signoff`` from a clean checkout of commit d029837 (the RTL
change and the bench runs) rebuilt the tile byte for byte as before, but
the front end failed sign-off::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.02356 ns (at least 0), u_issue.record[6]_reg/QN to
            u_taylor.g_weight_term[1].u_real.high_q[22]_reg/D; 12 of 6326 endpoints miss
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 11203 (at most 11139)
    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: ctl_tlast_taken_reg (fabric_clk) to scan_out[7] (core_clk)

The new port and the changed fabric-side logic moved the synthesized area
enough that the floorplan's width, derived from the utilization target,
came out 0.43 um wider than the frozen outline. The scan chains were
stitched anew and one of them now ends on a fabric register, and the
Taylor products missed setup at slow with every gate on their paths
already SLVT. About a third of such a path is the launching flop's
clock-to-output (115 ps for an RVT SDFHx1, about 90 ps in SLVT).

The front end now takes the frozen outline as a ceiling on its die, its
own ECO step swaps the flops at both ends of each setup path within 5 ps
to faster flavours together with the path's gates, and the ``scan_out``
crossing entry names both fabric-side chain ends. Probes on that run's
routed front end:

=====================================  =======  ================
ECO variant                            Swaps    Setup at SS
=====================================  =======  ================
before                                 0        -23.6 ps
registers on failing paths             34       -1.1 ps
registers and their paths' gates       60       0.0 ps
the same, paths within 5 ps (kept)     83       +5.5 ps
=====================================  =======  ================

The second clean-checkout run
-----------------------------

``make -j3 signoff`` from a clean checkout of commit c38677b gave the tile
SIGNOFF PASS again (setup +11.0 ps, hold +10.3 ps), and the front end
passed every check but two: its crossing entry named a register that no
longer ends a chain, and the record still held the old layout's figures.
Both were mended (commit 4bfd41a), and ``signoff run --record`` on that
build gave SIGNOFF PASS, 28 passed, setup +5.0 ps at SS, hold +8.1 ps at
FF, cell area 4169.3 um2. Two own checks of the front end failed in the
same run:

* Scan shift: "scan flops: 3031 in the netlist, 3052 in
  build/gridder_frontend/scan_chains.txt". The check counted RVT scan
  flops only, and the new ECO step had swapped 21 of them to faster
  flavours. It now counts every flavour.
* Targets: "clock_slew:func:fast: worst 60.0 ps at
  clkbuf_3_7__f_u_issue.issue_clk/A (at most 60)". The issue clock's
  first net runs past eight BUFx12f leaf buffers, and the farthest read
  60.04 ps at FF on the routed layout, before any ECO swap. The ECO now
  gives leaf buffers whose input reads over 60 ps the LVT flavour, which
  has 4% less input capacitance. It swapped the two farthest, which then
  read 59.3 ps at FF and 58.1 ps at typical.

On that build with the two changes, the front end's sign-off passed (28,
setup +5.0 ps, hold +8.1 ps), scan shift passed 9 of 9 and its targets
17 of 17.

The top's ECO on the new layout
-------------------------------

In the second clean-checkout run the top's route ended at -44.5 ps of
setup and -6.2 ps of hold, as on earlier passes, but its ECO made it far
worse::

    top_eco routed setup_wns_ps -938.1 hold_wns_ps -322.2
    top_eco routed slew_pins_over_limit 130
    top_eco skew_swaps 0 core_clk skew 379.8 then 379.8 ps

Sign-off then read setup -711.2 ps (``u_drain_ctrl.step_group[1]_reg`` to
``u_tile2/drain_group[1]``), hold -322.2 ps and 114 slew pins over the
limit. The worst paths ran through nets that the ECO had wired again and
that now went round the tiles. The broadcast stages' first clock net
(``clknet_0_g_bcast[0].u_bcast_stage.data_clk``), which gained a lock-up
latch in the ECO, went from 46.5 um of wire to 406.2 um, and its leaf
buffer came 369 ps late. The drain step net ``step_group[1]`` went from
125.8 um to 444.9 um, and the two buffers that the slew step put on it
drove 396 um and 361 um to pins 30 um away. Their global routes climbed
out of the middle channel, ran along the die's north edge and came back
down.

The route stage's global route had needed extra iterations to remove
overflow, so it left the middle channel at its capacity less the layers'
adjustment of 0.15. The ECO's incremental global route started from that
state, so every net that it wired again found the channel full. A probe
ran the ECO up to its incremental global route on the same routed top and
counted the rewired nets whose guides reach more than 20 um outside their
pins' box:

=========================================  ===========  ===========  ============
ECO's global route                         Rewired      Over 20 um   Clock nets
=========================================  ===========  ===========  ============
adjustment 0.15, as built                  3,523        78           1
adjustment 0                               3,523        15           0
a full global route after the edits        3,523        25           0
=========================================  ===========  ===========  ============

The ECO's global route now uses no adjustment. The detailed route of
the whole top still starts from the route stage's guides for every net
whose pins did not move. On the same route, at 7 threads, the changed ECO
gave::

    top_eco routing_violations 0
    top_eco routed setup_wns_ps -229.6 hold_wns_ps 10.2
    top_eco skew_swaps 0 core_clk skew 54.2 then 54.2 ps

and sign-off's timing checks read setup -43.5 ps at SS (25 endpoints,
``u_tile0/drain_lane[45]`` into ``u_drain_ctrl.write_data[45]_reg``),
shift hold -26.6 ps at FF at ``core_rst_n``, 30 slew pins over the limit
and one clock pin at 64.2 ps at typical. Those paths cross the vertical
channel between the tile columns, where the drain lanes of the north tiles
run down to the drain controller's registers beside the FIFO macros, and
their nets still detour there: ``net3403`` (a lane buffer into the slew
step's first buffer, 81 um apart) had 174.7 um of wire after the route
stage and 341.1 um after the ECO.

A trial of the route stage with no adjustment on the same clock tree
(4 threads) cut the global route's wire length from 263,159 um to
234,407 um and the nets mended by repair_design from 248 to 131, but its
detailed route converged far more slowly: 5,808, 1,578, 1,421, 578 and
499 violations after the first five iterations, against 3,841, 680, 415,
23 and 6 with 0.15. It was stopped, and the route stage keeps 0.15.

The third clean-checkout run
----------------------------

``make -j3 signoff`` from a clean checkout of commit 74eee4a (every level
at 7 threads) took 163 minutes and ended "11 passed, 0 open, 3 failed".

=======================  ==================================================================
Step                     Result
=======================  ==================================================================
gridder_tile             SIGNOFF PASS (28 passed): setup +11.0 ps at SS, hold +10.3 ps at
                         FF; scan shift and targets passed (byte for byte the earlier tile)
gridder_frontend         SIGNOFF PASS (28 passed): setup +5.5 ps at SS, hold +6.7 ps at
                         FF, IR 0.440%; scan shift 9 of 9, targets 17 of 17
gridder_top              SIGNOFF FAIL (26 passed; failed: slack, clocks, electrical,
                         record): setup -31.9 ps at SS, functional hold +13.6 ps and
                         shift hold -32.7 ps at FF, 8 slew pins, clock slew 75.9 ps at
                         typical; DRC, LVS, IR (VDD 1.486%) and the rest passed
top scan shift           48 of 48 chains
top targets              22 of 28: core skew 46.3 ps, fabric 46.4 ps at slow; clock slew
                         missed at every corner at two lock-up latches (85.3 ps at slow)
top floorplan check      21 of 21
four-state check         9 of 9
flat timing              fail: func setup -31.1 ps at slow, shift hold -17.8 ps at slow
                         and -24.6 ps at fast; func hold +7.7 ps; PLL pins met
IR split                 pass: VDD 1.978% (top 1.486% + tile 0.492%), VDDA 0.116%
hand-off views           built, check 108 of 108
=======================  ==================================================================

The front end's placement did not repeat the second run's, although its
inputs were the same file for file: the only difference in the
placement log is the wire length after ``optimize_mirroring``
(129,868.6 um against 129,868.7 um), and from there the layouts went
apart (57 register swaps in the second run's ECO, 18 in this one's, and
no clock-slew swap needed here). The top was therefore a third layout.
Its route read -59.2 ps of setup and -10.5 ps of hold at the ECO's start,
and the ECO, with the mended global route, ended::

    top_eco routing_violations 0
    top_eco routed setup_wns_ps -97.2 hold_wns_ps 13.6
    top_eco skew_swaps 0 core_clk skew 46.3 then 46.3 ps
    top_eco routed_swaps slew 8 setup 626 hold 0 slew_pins_after 8

The misses that remain:

* Setup on the AHB address inputs into the slave's read data registers
  (26 endpoints, -31.9 ps at ``ahb_haddr[7]`` into ``hrdata_q[1]``).
  Sign-off times these inputs from the late clock arrival at
  ``u_drain_output.stage_data[158]_reg`` (606.8 ps at SS) and captures
  them at the early arrival of the read data registers (524.4 ps). A
  session with the flow's constraints on the final database reads the
  same two figures, and 593.8 ps for the read data registers' late
  arrival, so about 70 ps of the 82 ps is the 5% derate on each side of
  some 560 ps of clock path. The data path itself is 331 ps behind the
  550 ps input budget.
* Shift hold on ``core_rst_n`` into its pin synchronizer, -32.7 ps at FF,
  where the synchronizer's clock arrives 71 ps after the reference. In
  function ``core_rst_n`` has only a maximum delay (1,776 ps, with
  1,218 ps of slack at SS) and no hold check, so the ECO's hold pads,
  which read functional hold, never see this path.
* Slew on the nets from the front end's broadcast pins to the broadcast
  stages (1.142 ns at ``g_bcast[1].u_bcast_stage.out_products[80]_reg/D``),
  which the ECO wired again round the full channel.
* Clock slew at two lock-up latches (``scan_lockup_5661`` and
  ``scan_lockup_5669``), which the ECO's latch step moved up the drain
  lane gate's tree to a net whose wire reaches them from far away.

Two mends on the third run's route
----------------------------------

Two of the four misses had a cause that the ECO could act on. The ECO's
latch step now places a lock-up latch beside the nearest pin of the net
that it moves to when that pin is more than 20 um away (scan_lockup_5661
had been 52.7 um from its new net, scan_lockup_5669 27.6 um, and the
latches within 22 um met the clock slew target). Each register endpoint
of a reset pin that has no functional hold figure takes the port target's
pads where its setup pays for them. The ECO with both ran on the third
run's routed top (``make finish`` on a copy of that build, 7 threads)::

    top_eco lockup_latches_moved 22 placed_beside_net 4
    reset_pads buffers 20
    top_eco routing_violations 0
    top_eco routed_swaps slew 4 setup 700 hold 0 slew_pins_after 7

==============================  ==========================  ==========================
Check                           Third run                   With the two mends
==============================  ==========================  ==========================
setup at SS (sign-off)          -31.9 ps, 26 endpoints      -29.5 ps, 26 endpoints
functional hold at FF           +13.6 ps                    +15.5 ps
shift hold at FF                -32.7 ps                    +6.0 ps
slew pins over 320 ps (SS)      8                           7
clock slew (sign-off, TT)       75.9 ps, 2 pins             met
own targets                     22 of 28                    28 of 28 (core skew 44.6
                                                            ps, clock slew 56.4 ps at
                                                            typical)
==============================  ==========================  ==========================

What was not done
-----------------

The top is not signed off. Setup on the fabric input ports (-29.5 ps at
SS on the AHB read data paths, -27.1 ps on ``drain_tready`` into the drain
FIFOs' read enables), the 7 slew pins and flat timing's setup (-29.4 ps)
stand in ``signoff/pending`` with the figures of the mended ECO on the
third run's route. No clean-checkout run of the mended ECO was made, and
the top's record was not renewed. The front end's and tile's records were
not renewed either: the front end's figures lie within the record's
tolerance. The route stage keeps its adjustment of 0.15; the trial with
none was stopped in detailed routing. The front end's non-repeating
placement is listed as a weakness and not mended.
