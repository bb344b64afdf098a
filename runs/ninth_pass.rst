Ninth pass: the front end's crossings both ways, and the top's ECO by path
===========================================================================

The eighth pass left the top open on setup (-23.1 ps at SS on
``drain_tready`` into the output register), on hold in shift (-4.4 ps at
FF on ``vis_tvalid`` into the front end) and on slew (33 pins), flat
timing missing hold in shift inside the front end's FIFO because the
rebuilt top drove the front end's two clock pins in the other order, and
the top's clock-slew and register-skew targets (run record "Eighth
pass"). This pass changed the front end's flow overlay, the top's clock
trunks and the top's ECO. The build cache of the eighth pass was there at
the start, so make rebuilt the front end and the top and kept the tile.
The front end ran at 7 threads and the top at 8. ECO trials ran first on
the eighth pass's routed top in a separate checkout, with the eighth
pass's partition views, each followed by ``signoff run --only timing``.

Front end
---------

The front end's flow overlay now holds its crossings in both directions:
fabric to core 40 ps longer than its own trees need, as before, and core
to fabric (the read pointer into the fabric-side synchronizer) 100 ps
longer, since the top drove ``fabric_clk`` 87.6 ps after ``core_clk`` at
FF on the eighth pass. The visibility inputs are padded as if their
minimum budget were -25 ps, because the top's shift timing counts them from
a core-tree register and missed hold into them by 4.4 ps. The front end
was rebuilt from its floorplan.

=========================================  ==================  ==================
Front end (sign-off unless named)          Eighth pass         Ninth pass
=========================================  ==================  ==================
verdict                                    SIGNOFF PASS (28    SIGNOFF PASS (28
                                           with ``--record``)  with ``--record``)
setup at SS                                +1.1 ps             +0.9 ps
hold                                       +0.3 ps             +1.2 ps
cell area                                  4067.0 um2          4078.2 um2
power                                      18.01 mW            18.03 mW
own targets                                17 of 17            17 of 17
scan shift                                 8 of 8              8 of 8
=========================================  ==================  ==================

At the top, the shift hold into the front end's visibility pins cleared
(sign-off's shift hold at FF no longer names them).

ECO trials on the eighth pass's routed top
------------------------------------------

The eighth pass traced its setup miss to ``place2832``, a ``BUFx12f``
driving 72 output-register data gates (53 fF, 115 ps). The ECO now clones
a buffer on a failing path that drives 24 loads or more: the twin takes the
same input and the half of the loads on one side. With that, the misses
moved to the AHB address inputs into the slave's read data register, each
through a ``BUFx2`` hold buffer at the port (34 ps at SS). Hold buffers on
setup paths are now taken out by hand (loads joined to the buffer's input
net, the buffer and its net destroyed), which the incremental router took
without the ``GRT-0703`` of the eighth pass's ``remove_buffers``.

The slew step gained three things: a cut may stand up to 6 um beside the
wire (the nets between the west control block and the east strip run
200 um along the north edge above the tiles, and the only place for a
buffer is the gap between the two north tiles, 1 um below the wire), a
driver of spread loads that is no buffer gets a chain to each slow load,
and a ``BUFx16f`` with many loads is cloned.

======================================================  ==========  =============================  =============================
ECO trial (sign-off timing only)                        Pins over   Setup at SS                    Worst hold
                                                        slew, SS
======================================================  ==========  =============================  =============================
eighth pass (record run)                                33          -23.1 ps, 51 endpoints         -4.4 ps (shift, FF), 43
clone, hold buffers out within 15 ps of a miss          31          -14.8 ps, 7 (``ahb_haddr[9]``  -5.3 ps (shift, FF), 44
                                                                    through ``hold4849``)
+ slew step: beside the wire, chains to each load       43          -11.9 ps, 5                    -14.3 ps (shift, FF), 80
+ hold buffers out within 50 ps                          24          -15.8 ps, 6                    -16.7 ps (shift, FF), 86
(6 threads)
+ every net within 50 ps held from hold repair          flow only   -86.0 ps (flow, routed)        -17.1 ps (flow, func FF)
(6 threads)
======================================================  ==========  =============================  =============================

The trial's ``hold4849`` was put in by the ECO's own hold repair, on the
port's net, which the 15 ps guard did not hold. Holding every net of a
path within 50 ps made the repair go round them with buffers that took
setup to -86 ps, so only the input ports' own nets and their port
buffers' nets are held at 50 ps; the other nets keep the 15 ps guard.

The rebuilt top
---------------

The new front-end views made the top rebuild from its floorplan, with two
changes to its trunks. A trunk buffer now stands where the fabric trunk
splits, since the south branch used to leave from the buffer 40 um past
the split, which then drove 179 um of wire (64.7 ps of slew at typical at
``clktrunk_fabric_clk_3/A``). The scan clock's first trunk buffer stands
40 um from its pin instead of 80 (65.5 ps at typical in shift).

The route stage read -593.8 ps before repair and -349.6 ps after it on
global-route estimates (``u_drain_output.packet_closed_reg/D``), but the
extracted routed top read -42.4 ps at the ECO's start (eighth pass:
-53.9 ps), so the estimate was off, not the route.

The ECO then ran four times on the same routed top:

======================================================  ==========  =============================  =============================
Top ECO (sign-off timing only)                          Pins over   Setup at SS                    Worst hold
                                                        slew, SS
======================================================  ==========  =============================  =============================
trial steps above                                       33          +15.2 ps                       -34.9 ps (shift, FF), 39;
                                                                                                   func FF -12.5 ps, 8
+ hold pads for every endpoint under 15 ps, ahead of    118         +16.6 ps                       -24.9 ps (shift, FF), 26;
the nearest pin with setup room; partition pins get                                                func FF -4.2 ps, 2
a ``BUFx8``
+ no pads ahead of a driver of more than 8 loads;       18          -6.3 ps, 33 (``drain_tready``) -28.6 ps (shift, FF), 27;
port pads aimed at 60 ps                                                                           func FF -3.2 ps, 1
port pads aimed at 35 ps again                          64          -9.0 ps, 34 (``drain_tready``) -23.4 ps (shift, FF), 20;
                                                                                                   func FF -8.6 ps, 4
port pads aimed at 60 ps (the third run, repeated)      18          -6.3 ps, 33                    -28.6 ps (shift, FF), 27;
                                                                                                   func FF -3.2 ps, 1
======================================================  ==========  =============================  =============================

Every run routes the whole top again, so a change of one setting moves
misses by several picoseconds either way. The second run's 118 pins came
from pads put ahead of the scan enable's ``BUFx16f`` buffers (setup slack
at the 3 ns bound) and of a bridge select with 104 loads; pads now skip
any pin whose cell drives more than 8 loads. The third and fourth runs
differ only in the ports' pad target. The third had fewer slew pins, less
setup and functional hold missed, and 7 ps more of shift hold missed, and
it was kept: the ECO was run once more with its settings and gave the
same figures to the picosecond (8 threads).

Why the AHB inputs miss hold in shift
-------------------------------------

The shift misses are all AHB-Lite address inputs into the slave's
address-phase registers. Sign-off counts each input's delay from the
register nearest the mean clock arrival of the port registers, picked for
each mode and corner alone. In function at FF that is
``u_control.u_slave.hrdata_q[24]_reg``; in shift at FF it is
``u_control.u_bridge_fabric.wdata_q[124]_reg``, behind the bridge's
payload clock gate, clocked at 468.3 ps, while the slave's
``index_q[6]_reg`` is clocked at 545.2 ps::

    0.4683 ^ u_control.u_bridge_fabric.wdata_q[124]_reg/CLK (SDFHx1_ASAP7_75t_R)
    0.5301 v u_control.u_slave.index_q[6]_reg/D (SDFHx1_ASAP7_75t_R)
    0.5452 ^ u_control.u_slave.index_q[6]_reg/CLK (SDFHx1_ASAP7_75t_R)
                              -0.0286   slack (VIOLATED)

So an address input has about 77 ps less hold in shift at FF than its
capture register's own clock would give. On the flow's extraction the two
registers are only 15 ps apart in function, at the slow and the fast
corner alike. The rest comes from the 5% derates on both clock paths,
whose common part sign-off does not credit to an input delay's
reference, and from the scan clock's longer way to the fabric tree in
shift (its trunk across the die, 228 ps at SS). The ECO pads port
endpoints to 60 ps of functional hold on the extracted wires as they
stand before the re-route, and five endpoints were left for setup. How
much of the functional 60 ps survived the re-route at these registers
was not measured in this pass, and the cause was not traced further.

The kept top
------------

The record run of commit 1463166, with the own checks on the same build:

==================================================  ========================  ========================
Top (sign-off unless named)                         Eighth pass (609bb24)     Ninth pass (1463166)
==================================================  ========================  ========================
verdict                                             SIGNOFF OPEN (28)         SIGNOFF OPEN (28)
setup at SS                                         -23.1 ps, 51 endpoints    -6.3 ps, 33 endpoints
functional hold at FF                               +6.9 ps                   -3.2 ps, 1 endpoint
shift hold at FF                                    -4.4 ps, 43 endpoints     -28.6 ps, 27 endpoints
pins over the slew limit, SS / FF                   33 / not read             18 / 61
cell area                                           1629 um2                  1713 um2
power                                               303.1 mW                  303.0 mW
IR drop, VDD / VSS / VDDA                           1.486% / 1.427% / 0.116%  1.486% / 1.427% / 0.116%
DRC, LVS                                            clean                     clean
scan shift (own script)                             48 of 48                  48 of 48
own targets                                         21 of 28                  26 of 28
clock slew at typical, function / shift (own)       64.7 / 65.5 ps            54.2 / 57.7 ps
register skew at slow, core / fabric (own)          75.5 / 107.3 ps           115.0 / 90.0 ps
flat timing: func setup, func hold, shift hold      -23.7, +1.4, -15.8 ps     -4.8, -3.2, -26.3 ps
PLL ``cfg`` pins, setup at SS / hold at FF (flat)   +598.6 / +11.2 ps         +584.2 / +17.1 ps
hand-off check (own)                                106 of 106                106 of 106
==================================================  ========================  ========================

Flat timing no longer misses inside the front end's input FIFO in shift;
its misses are the top's three paths. A probe of the partitions' input
pins, which sign-off's slew check does not judge, found one over 320 ps
at SS (347 ps at ``u_frontend/ctl_core_hold``; eighth pass: four, the worst
551 ps).

What was not done
-----------------

No clean-checkout ``make signoff`` ran in this pass; every figure comes
from the kept build folder. The four ECO runs on the rebuilt top were
judged by sign-off's timing checks alone, and only the kept one went
through the full sign-off. The tile was not rebuilt. The register-skew
target was not worked on. The core clock's skew rose from 75.5 to
115.0 ps with the rebuilt tree; a probe after the record run found its
latest sinks to be lock-up latches (``scan_lockup_5774`` at 600.0 ps at
slow, the fabric clock's ``scan_lockup_6268`` at 624.2 ps) and its earliest
the drain lane registers behind their clock gate (484.9 ps). Without the
22 latches the skew reads 48.5 ps (core) and 50.1 ps (fabric). The cause of the AHB
inputs' shift hold was read from one path, as described above, and the
change it points to was not tried.
