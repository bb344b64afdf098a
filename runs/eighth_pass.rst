Eighth pass: the front end's FIFO in shift, and slew along the routed wires
===========================================================================

The seventh pass left the top open on slew (186 pins at SS on nets that
detour where the channels cross), flat timing missing hold in shift inside
the front end's input FIFO, and three own targets: the front end's clock
slew, and the top's register skew and shift clock slew (run record
"Seventh pass"). This pass changed the front end's flow overlay and clock
tree setting, and the top's ECO. The build cache of the seventh pass was
there at the start, so make rebuilt the front end and the top and kept
the tile. The front end ran at 7 threads, the top at 8; trials of the top's
ECO ran at 6 threads in a separate checkout on the seventh pass's routed
top.

Front end
---------

In shift mode the top drives the front end's ``core_clk`` pin later than
its ``fabric_clk`` pin: the flat timing report of the seventh pass has the
two partition taps at 407.3 and 443.0 ps at the fast corner and at 620.1
and 700.2 ps at the slow one. The front end's own shift constraints start
both pins together, and its flow times function only, so the FIFO's data
paths from its entry registers into ``u_issue.record`` were padded for the
front end's own trees alone. Alone, with both pins together, those paths
had 11.6 ps of hold at FF.

The front end's flow overlay now asks 40 ps more than its own trees need
on every fabric-to-core path (``set_min_delay 40`` in place of 0), the
fast corner's difference and a little more, since hold repair binds at
the fast corner. Its clock tree is now repaired to 60 ps at the slow
corner instead of 75. The column-tap gate's tree nets are wire-bound: built
to 75 ps at slow they read 71.5 ps at slow and 65.1 ps at typical, so the
typical limit binds at the slow corner as well.

=========================================  ==================  ==================
Front end (sign-off unless named)          Seventh pass        Eighth pass
=========================================  ==================  ==================
verdict                                    SIGNOFF PASS (29)   SIGNOFF PASS (28
                                                               with ``--record``)
setup at SS                                +4.6 ps             +1.1 ps
hold                                       +0.2 ps             +0.3 ps
FIFO paths into ``u_issue.record``, hold   +11.6 ps            +52.9 ps
at FF, both pins together (own script)
clock slew at typical (own target, 60 ps)  65.1 ps             55.3 ps
own targets                                13 of 17            17 of 17
cell area                                  4012.0 um2          4067.0 um2
IR drop, VDD / VSS                         0.351% / 0.439%     0.351% / 0.439%
scan shift                                 8 of 8              8 of 8
=========================================  ==================  ==================

The front end's clock-slew row left ``signoff/pending``.

Slew along the routed wires
---------------------------

The seventh pass's 186 pins over the slew limit sit on nets that cross a
row of tiles. Only M7 passes over a partition, so such a net goes round
the tiles, and where the channels are full the router takes the strip
between the north tiles and the die's edge or the tiles' own margins. On
the seventh pass's routed top, ``net3499`` (``place3499``, a ``BUFx3``,
into ``wire4854``) has its pins 84 um apart and was routed up the channel
between ``u_tile0`` and ``u_tile1``, east along the north edge, down over
``u_tile1``'s east margin and back west along the middle channel::

    net3499 M2 137.3 um, M3 172.4 um (309.7 um in all)
    wire4854/A    0.320000    0.911345   -0.591345 (VIOLATED)

Repair on estimates sees 84 um. The top's ECO now reads each slow net's
routed wire (``odb::dbWireDecoder``), walks it from the driver to the
farthest load, and puts a ``BUFx4`` every 80 um of wire at the first place
past each step where a cell can stand, or at the last place before a
stretch over a partition or the die's edge. Nets are taken from 288 ps at
SS, the libraries' 320 ps less the 10% that every other slew repair
keeps. A net whose loads are more than 20 um apart is not split; if its
driver is a buffer it takes the next size up. The router then wires the
pieces. Trials ran the ECO on the seventh pass's routed top, with the
seventh pass's partition views, followed by ``signoff run --only timing``:

==============================================  ==========  ============================  ===========
ECO trial                                       Pins over   Setup at SS (sign-off)        Hold
                                                slew, SS                                  (sign-off)
==============================================  ==========  ============================  ===========
seventh pass (record run)                       186         +4.0 ps                       +1.1 ps
split along the route (313 buffers, 180 nets)   64          -5.9 ps, 18 endpoints         +2.3 ps
+ setup swaps from 15 ps (was 5)                63          -2.6 ps, 11 endpoints         +2.3 ps
+ next size up for spread loads, slew held      14          -2.6 ps, 13 endpoints         +1.8 ps
on hold swaps (6 threads)
+ hold repair kept off paths within 15 ps       14          -2.6 ps, 13 endpoints         +2.0 ps
of a miss (6 threads)
==============================================  ==========  ============================  ===========

The 14 pins left are seven legs that run over a partition's margin or the
north edge for about 200 um, where no cell can stand, and the broadcast
taps from the front end's pins to the three branch stages.

The setup misses are all AHB-Lite address inputs into the slave's read
data register, and their data paths are the same as on the seventh pass
to the picosecond (``ahb_haddr[7]`` to ``hrdata_q[13]``: 305.3 ps from the
pin, every logic cell already SLVT). What moved is the reference of the
port budget. Sign-off counts the input delay from the register nearest
the mean clock arrival, picked at each corner alone. On the seventh pass
that was ``hrdata_q[25]_reg`` at 639.7 ps; on the trials it was
``g_staging[2].staging_q[0]_reg`` at 646.4 ps, so every AHB input arrived
6.7 ps later. The flow reads the same constraints with both corners
loaded and may pick another register, which is why setup swaps now start
15 ps from a miss. A first try at the same guard for the hold repair's
buffer removal stopped the incremental router::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so buffers still come out only on paths that miss, and the guard keeps
the hold repair off the other nets.

The top's ECO routes the whole top again
----------------------------------------

On the top rebuilt with the new front-end views, the ECO's detailed route
of the changed nets stopped in its third iteration on a pin that no change
had touched::

    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_drain_ctrl.write_data\[72\]_reg/SE does not have access point

The seventh pass's ECO (no slew step) on the same routed top stopped the
same way at ``u_control.u_slave.g_staging[1].staging_q[1]_reg/SI``, so the
stop belongs to this route, not to the new step. In a fresh session on the
stopped database the router stopped at the same pin; with that flop's
nets unrouted it stopped at the next one (``staging_q[1]_reg/SI``). With
every signal wire removed and the guides kept, the whole top routed with
0 violations in 636 s at 8 threads. The ECO now does that after its
incremental global route.

The rebuilt top
---------------

The new front-end views made the top rebuild from its floorplan. Its route
stage came out worse than the seventh pass's: -476.8 ps before repair and
-52.6 ps after it on global-route estimates (seventh pass: -411.0 and
-5.5 ps), 237,032 um of wire, 0 routing violations. The ECO (commit
609bb24) then split 157 slow nets with 278 buffers, enlarged 21 buffers,
left 16 nets whole because their paths had no setup to spare, routed the
whole top again with 0 violations and swapped 28 cells faster and 110
slower on the extracted wires. Its own count of pins over the slew limit
after routing was 39.

On the same routed top the seventh pass's ECO, without the slew step, read
-22.7 ps of setup after its swaps against -18.0 ps with it, so the setup
miss below is the route's. The worst path runs from ``drain_tready``
through the output register's enable tree into its data gates::

    115.01 1375.82 v place2832/Y (BUFx12f_ASAP7_75t_SL)
    152.39 1528.21 v _07891_/Y (OA211x2_ASAP7_75t_SL)
           1528.27 v u_drain_output.drain_tdata[164]_reg/D

``place2832`` drives 72 of the output register's data gates, 53 fF at SS
(24.6 fF of it wire), from the south-east corner. The ECO's routed swaps
only change flavours, and these cells are SLVT already.

A last trial, after the record run, cloned every buffer with 24 or more
loads on a path that missed setup in the ECO's first reading: the twin
takes the buffer's input and the half of its loads on the wider side, so
no stage is added. On the same routed top it cloned one buffer
(``place2832``), and ``signoff run --only timing`` then read:

=====================================  ====================  ====================
Top, sign-off timing                   Record run            With the clone
=====================================  ====================  ====================
setup at SS                            -23.1 ps, 51          -12.1 ps, 5
                                       endpoints (-637 ps)   endpoints (-21 ps),
                                                             ``ahb_haddr[8]``
shift hold at FF                       -4.4 ps, 43           -6.9 ps, 49
                                       endpoints             endpoints
pins over the slew limit, SS           33                    30
=====================================  ====================  ====================

The clone took ``drain_tready`` off the list; what misses setup is the
AHB address paths again, as in the trials on the seventh pass's route.
The step was not put into the flow in this pass, for lack of time to
sign it off again, and is the first thing to add next.

Sign-off with ``--record`` on this build, and our own checks:

=========================================  ===================  =======================
Top (sign-off unless named)                Seventh pass         Eighth pass
=========================================  ===================  =======================
pins over the slew limit, SS               186 (worst 911 ps)   33 (worst 933 ps)
setup at SS                                +4.0 ps              -23.1 ps, 51 endpoints
                                                                (``drain_tready``)
hold, func at FF / shift at FF             +4.0 / +1.1 ps       +6.9 / -4.4 ps, 43
                                                                endpoints (``vis_tvalid``
                                                                into the front end)
register skew, core / fabric (own target)  80.2 / 111.8 ps      75.5 / 107.3 ps
clock slew at typical (own target)         met in func, 69.3    64.7 ps at
                                           ps in shift          ``clktrunk_fabric_clk_3/A``,
                                                                65.5 ps in shift
own targets                                23 of 28             21 of 28
scan shift                                 48 of 48             48 of 48
floorplan check                            21 of 21             21 of 21
hand-off views, check                      106 of 106           106 of 106
=========================================  ===================  =======================

The top's verdict with ``--record`` was **SIGNOFF OPEN** with 28 passed
and ``slack`` and ``electrical`` open, both listed. DRC, LVS and the
floorplan check pass, IR drop is 1.486% on VDD, 1.427% on VSS and 0.116%
on VDDA at the top (1.977% on VDD across the levels), and power is
303.1 mW at the typical corner.

Flat timing
-----------

=====  ======  ==============  ==============  ============================================
Mode   Corner  Setup (ps)      Hold (ps)       Worst path
=====  ======  ==============  ==============  ============================================
func   slow    -23.7           +34.3           ``drain_tready`` into the output register
func   fast    +130.9          +1.4
shift  slow    +4,382.8        +8.0
shift  fast    +4,688.8        -15.8           front end: FIFO read pointer into its
                                               fabric-side synchronizer
=====  ======  ==============  ==============  ============================================

The PLL's configuration pins are met (+598.6 ps of setup at slow, +11.2 ps
of hold at fast). The FIFO data paths that missed on the seventh pass
(-22.7 ps) are clear. The shift miss moved to the other direction of the
same FIFO: the rebuilt top drives the front end's ``fabric_clk`` pin
87.6 ps after its ``core_clk`` pin at the fast corner (taps at 471.9 and
384.3 ps), where the seventh pass's top drove it 35.7 ps before. The
top's tree balances each partition pin against its own clock's taps with
the partitions' insertion delays, and the front end's new tree changed
those, so the order of the two pins in shift follows from the balancing
and is not held by anything. A lasting fix needs either the front end's
flow to hold both directions of its crossings to a stated bound, or the
top to keep the two pins within that bound in shift; neither was made in
this pass.

Not done
--------

- No clean-checkout ``make -j3 signoff`` ran in this pass: each level was
  built by make on the kept build folder and signed off on it, and the
  top's and the front end's sign-off ran with ``--record``.
- Sign-off's slew check does not judge the partitions' input pins. A
  probe of ours on the final top found 4 of them over 320 ps at SS, the
  worst 551 ps at ``u_tile1/bcast_last``.
- The top's setup miss on ``drain_tready`` had one trial (the clone
  above), not in the flow. No change was aimed at its shift hold miss on
  ``vis_tvalid``, whose endpoint is the front end's pin, which the ECO's
  port hold step leaves to the partition, nor at its register skew or its
  clock slew.
- The slew step's trials on the seventh pass's route ran at 6 threads for
  the last two rows, so those rows do not repeat at the flow's 8 threads.
