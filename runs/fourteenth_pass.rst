Fourteenth pass: the slave's read data path, the ECO's pads and slew splits
============================================================================

This pass took on the top's three open items of the thirteenth pass:
setup at SS on fabric input ports, seven slew pins, and the record. It
changes one line of the AHB slave's RTL, three steps of the top's ECO, and
mends two faults that the new runs showed. The top is still not signed
off: the new top layout failed for other reasons, given below.

The misses
----------

The misses were those of the ECO of 139203a on the route of the
thirteenth pass's third clean-checkout run (sign-off's timing checks)::

    fail setup/func/SS: -0.029534 ns (at least 0), ahb_haddr[7] to
      u_control.u_slave.hrdata_q[1]_reg/D; 26 of 5662 endpoints miss, by 0.3518 ns in all
    slew/func/SS fail 7 pins over; worst g_bcast[1].u_bcast_stage.out_products[80]_reg/D 1.135 ns

A probe with sign-off's libraries, parasitics and constraints (one corner
and mode a session) read the same slacks and showed three causes.

* The slave's read data registers (22 endpoints, -4.3 to -29.5 ps). The
  register loaded ``(fault || hwrite) ? 0 : read_value``, so the decode of
  the whole address map (register space, tables, unmapped space, core
  service) lay ahead of its 32 bits: eleven gates and three buffers, 323 ps
  from the input buffer to the D pin. The budget leaves 1000 - 550 - 30 =
  420 ps, less the setup time (38 ps) and the derates on the two clock
  paths below the fabric trunk's split (the reference register at 607.2 ps
  late, the capture at 523.9 ps early), so about 300 ps. Every gate was
  already SLVT, and no larger drive of any of them gained 1 ps.
* The drain FIFOs' read enables on ``drain_tready`` (three macros, -20.6 to
  -27.1 ps). The ECO's hold pads had put three buffers ahead of the
  shared inverter, for the fourth macro, and three behind it, for the other
  three, in the same round. Each pin's setup slack paid only for its own
  three, so those three macros took six and kept 57.7 ps of hold in shift
  at FF, while the fourth had +69.5 ps of setup and +6.6 ps of shift hold.
* The slew pins. ``net3540``, a ``BUFx3`` from the front end into four
  broadcast stages, ran round the south channel in the route stage. At
  the ECO's start it read 1,167 ps at two loads with 16.8 ps of setup to
  spare, and the ECO kept it whole for setup, since a larger driver cost
  more than the guard. A larger driver would not have shortened the wire
  anyway.

The mends
---------

======================================  ===================================================================
Item                                    Change
======================================  ===================================================================
read data register (RTL)                ``(!word_access || hwrite) ? 0 : read_value``: ``read_value`` is
                                        zero outside the registers that answer at once, and there ``fault``
                                        is only the size and alignment check, so the function is the same
hold pads (ECO)                         an endpoint whose hold path passes a pin that another endpoint pads
                                        in the same round waits for the next round; four rounds, the last
                                        defers nothing
slew (ECO)                              a buffer with a load over 1.5 times the limit is split along its
                                        route, like a gate, instead of being enlarged or kept for setup
======================================  ===================================================================

The RTL change answers a sign-off report, as the specification's RTL
freeze asks. The top's bench, coverage and mutants passed on it (16 of
16, 3 of 3, mutants 2 of 2 with the same survivors as before).

Two more ECO steps were written and taken out before any run used them. A
late capture step would have clocked a register that captures a port
input below 20 ps of setup later, within 40 ps of the ports' mean. On the
route stage's timing it chose 145 registers, most of them the drain
output registers, which are most of the port registers and so move the
mean with them. A sizing step tried the larger drives of the gates on
such paths, and none sped the slave's decode by 1 ps.

The trial on the thirteenth pass's route
----------------------------------------

The changed ECO first stopped on that route with signal 11 in
``PathExpanded::expand``: the pad step read its path's points after slack
queries, which end the path. It now reads the pins at once. The second
trial (the old RTL, since the route was built from it) gave::

    eco: hold_pads round 1 endpoints_checked 741 pins 429 buffers 1070 left_for_setup 17 deferred 7
    eco: top_eco routed slew_pins_over_limit 1
    eco: top_eco routed_swaps slew 2 setup 586 hold 0 slew_pins_after 0

and sign-off's timing checks read:

=================================  ===========================  ===========================
Item                               ECO of 139203a               this pass's ECO
=================================  ===========================  ===========================
setup at SS                        -29.5 ps, 26 endpoints       -34.9 ps, 23 endpoints, all
                                                                of them read data registers
read enables, setup at SS          -27.1 ps                     met
read enables, shift hold at FF     +6.6 to +57.7 ps             +3.9 to +30.0 ps
hold, both modes                   +6.0 ps                      +3.7 ps
slew pins over the limit           7 (SS), 4 (TT, FF)           0
=================================  ===========================  ===========================

The read data registers still missed there, since that route carries the
old decode.

The clean-checkout run
----------------------

A clean-checkout run of 8f799c2 (the thirteenth pass's last commit) was
started first, from an empty build. It built and signed off the tile and
the front end (SIGNOFF PASS, the same figures as the thirteenth pass's
third run) and was stopped in the top's route once the RTL change had
been made. ``make -j3 signoff`` from a clean checkout of commit 4660e02
then ran in a build that held those two levels. Their inputs are the same
by content, so make found every partition stage up to date, and it built
the top from synthesis. It took 88 minutes and ended "11 passed, 0 open,
3 failed".

=======================  ==================================================================
Step                     Result
=======================  ==================================================================
gridder_tile             SIGNOFF PASS (28 passed): setup +11.0 ps at SS, hold +10.3 ps at
                         FF, IR 0.492%; scan shift 9 of 9, targets passed
gridder_frontend         SIGNOFF PASS (28 passed): setup +5.5 ps at SS, hold +6.7 ps at
                         FF, IR 0.440%; scan shift 9 of 9, targets passed
gridder_top              SIGNOFF FAIL (26 passed; failed: clocks; open: slack,
                         electrical, record); scan shift 49 of 49, floorplan 21 of 21,
                         targets 21 of 28
four-state, IR split     9 of 9; VDD 1.977% across the levels
flat timing              fail: setup -368.7 ps, hold -437.9 ps
hand-off views           built, check 111 of 111
=======================  ==================================================================

No AHB input or FIFO read enable path is among the top's setup misses,
and its sign-off read::

    fail setup/func/SS: -0.36873 ns (at least 0), scan_lockup_5445/Q to
      g_bcast[1].u_bcast_stage.out_taps[59]_reg/SI; 29 of 5662 endpoints miss, by 1.026 ns in all
    fail hold/func/SS: -0.43788 ns (at least 0), g_bcast[2].u_bcast_stage.out_taps[36]_reg/QN to
      g_bcast[2].u_bcast_stage.out_taps[3]_reg/SI; 97 of 5703 endpoints miss, by 27.14 ns in all
    clocks slew/func/TT fail 1281.1 ps (at most 60), scan_lockup_5257/CLK; 96 of 2185 pins over
    electrical port_buffers fail 1 ports meet logic with no buffer or pad between: ahb_hwdata[0]

The route stage of this layout was already much worse than before. Its
global route read -1,022.5 ps of setup before repair and -313.6 ps after
it (-400.9 and -190.4 ps on the thirteenth pass's third run), and the ECO
started at -278.6 ps on the extracted wires (-59.2 ps before). The ECO
then moved three lock-up latches onto
``clknet_0_g_bcast[2].u_bcast_stage.data_clk``, whose 17 pins lay within
37 by 3 um of the middle channel. Its incremental global route wired that
net again from nothing and, with the channel full, sent its guides up to
the die's north edge (y 122 to 226 um). That broadcast stage's registers
then came 450 ps late (976 ps at slow against about 520 ps), which gives
the hold misses, the latch paths' setup misses, the clock slew, and the
own targets' core skew of 606.3 ps. The rest of the setup misses lie on
the drain lanes of ``u_tile0`` into the drain controller's registers
(-83.4 ps), where a ``BUFx2`` drives 340 ps of wire left by the route
stage, and on the drain step outputs into the same tile (-60.5 ps).

The missing port buffer came from the ECO: the route stage's repair had
taken out the input buffer of ``ahb_hwdata[0]``, a hold buffer stood in
for it, and the ECO's first step took that hold buffer out as one on a
setup path. The ECO now keeps a hold buffer on a port's own net; on the
same route it kept three (hold buffers removed 7 to 4) and the port
kept its buffer.

A trial on the same route let a lock-up latch join only a net whose pins
lie within 20 um of each other. The latches then went to the nets above
the broadcast stages' clock gates, and other clock nets detoured instead::

    eco: top_eco skew_swaps 11 core_clk skew 407.5 then 397.9 ps
    eco: top_eco routed setup_wns_ps -209.9 hold_wns_ps -267.9

It was taken out again. The ECO's incremental global route cannot keep a
net that gains a pin inside a full channel, and the route stage leaves the
channels full; that is the next work on the top.

What was not done
-----------------

No clean-checkout run of commit 0b4ddd5 (the kept port buffer) has been
made, and no top layout since Release 2.0 is signed off. The top's record
keeps the twelfth pass's figures. The partitions of the clean-checkout
run of 4660e02 came from a build of 8f799c2 with the same inputs, not
from an empty build of 4660e02.
