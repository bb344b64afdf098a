Twelfth pass: core register skew trimmed on the routed tree
===========================================================

The eleventh pass left every level at SIGNOFF PASS and one own target
missed, the top's core register skew at slow: 60.2 ps against 60 ps (run
record "Eleventh pass"). This pass changed only the top's ECO script. The
build folder was the tenth pass's clean-checkout build with the eleventh
pass's ECO, so the partitions and the top's route were kept, and
``make finish`` ran the new ECO on that route at 8 threads.

What the eleventh pass's tree showed
------------------------------------

A probe listed every core register's clock arrival at SS on the eleventh
pass's final database and its extracted parasitics, with the partitions'
insertion delays from their views, the same measure as the own target,
grouped by the clock buffer that drives each register.

* The 143 earliest registers were drain lane registers
  (``u_drain_ctrl.write_data``) on leaves 7 to 15 of the lane gate's tree,
  485.2 to 494.3 ps. The gate drives 256 registers on 17 leaves and four
  lock-up latches. Leaves 8 to 15 hang below
  ``clkbuf_1_1__f_u_drain_ctrl.lane_clk``, the other half below
  ``clkbuf_1_0__f``, and leaves 0 to 6 came out at 500 to 504 ps, up to
  15 ps behind.
* The latest were the drain controller's write pointers (539.0 to
  541.1 ps) on ``clkbuf_2_1__f_clktap_register_core_clk_1_net``, and the
  lock-up latch ``scan_lockup_5774`` (545.4 ps at its active edge). The
  write pointers' leaf hangs behind ``wire3966``, the repeater on the
  wire that the pointers share with the four FIFO macros' write clocks, and
  behind their clock gate, so no leaf move can make them earlier.
* After those leaves, the next earliest arrivals were a lock-up latch on
  the same gate (``scan_lockup_6316``, 496.0 ps) and the broadcast stage
  leaves (496.8 ps and later). So the lane gate's early half alone set
  the skew: lifted by about 11 ps, it would leave 49.4 ps.

Swapping ``clkbuf_1_1__f_u_drain_ctrl.lane_clk`` and leaf 7's buffer to a
slower flavour in an STA session on the same database gave (clock slew at
the loads of ``clkbuf_1_1__f``):

===================  ===========  ================================  =================
Flavour (two cells)  Skew (SS)    Setup into ``scan_lockup_5664``   Clock slew (TT)
===================  ===========  ================================  =================
SLVT (as built)      60.2 ps      35.5 ps                           30.1 ps
LVT                  53.4 ps      28.1 ps                           32.1 ps
RVT                  49.4 ps      15.7 ps                           35.5 ps
===================  ===========  ================================  =================

The path into ``scan_lockup_5664`` is the half-cycle path from the lane
register ``write_data[74]_reg`` (leaf 8) into the lock-up latch that
follows it in its scan chain, which opens on the falling edge.

The ECO change
--------------

Between the routed setup swaps and the hold swaps, the ECO trims the core
tree to 50 ps at SS: the clock buffers between the earliest register and
its clock gate take the next slower flavour, the highest first. A swap is
kept if the skew does not grow, the subtree's earliest register arrives
later, the subtree's registers keep 20 ps of setup from their outputs and
10 ps of hold into their inputs (or lose nothing where they had less),
and the clock slew at the buffer's loads stays under 60 ps. Swaps keep the
layout, so nothing is routed again.

The step was tried in a session on the eleventh pass's final database
before it went into the ECO:

============================================  ======  ===========  =======================
Variant                                       Swaps   Skew (SS)    Worst setup kept
============================================  ======  ===========  =======================
each swap must cut the skew by 0.5 ps         2       56.0 ps      20.9 ps
only leaves (a dummy clock load stopped the   12      49.8 ps      16.8 ps
walk up the tree), setup floor 15 ps
setup floor 15 ps                             3       49.8 ps      15.7 ps
setup floor 20 ps (kept)                      4       49.7 ps      20.9 ps
============================================  ======  ===========  =======================

In the first variant the next earliest leaves lay within 0.5 ps of each
other, so lifting one left the skew where it was, and the step stopped.
The kept one swaps ``clkbuf_1_1__f_u_drain_ctrl.lane_clk`` and the leaves
7, 8 and 9 of the lane gate's tree to LVT::

    top_eco skew_swap clkbuf_1_1__f_u_drain_ctrl.lane_clk BUFx8_ASAP7_75t_L skew 56.0 setup 28.1 hold 18.0
    top_eco skew_swap clkbuf_leaf_7_u_drain_ctrl.lane_clk BUFx8_ASAP7_75t_L skew 53.4 setup 235.6 hold 22.3
    top_eco skew_swap clkbuf_leaf_8_u_drain_ctrl.lane_clk BUFx8_ASAP7_75t_L skew 51.2 setup 20.9 hold 22.6
    top_eco skew_swap clkbuf_leaf_9_u_drain_ctrl.lane_clk BUFx8_ASAP7_75t_L skew 49.7 setup 262.2 hold 17.6
    top_eco skew_swaps 4 core_clk skew 60.2 then 49.7 ps

Apart from these lines and the SLVT share (9.1% to 9.0%), the ECO's report
is line for line that of the eleventh pass: the steps before the new one
are unchanged, and the hold swaps after it made the same 14 swaps.

On the kept build
-----------------

``make finish`` with the new ECO (commit 827a6ca, 863 s for the ECO), then
``signoff run --only timing``, the own targets and flat timing on that
build:

========================  ========================  ========================
Check                     Eleventh pass             This pass
========================  ========================  ========================
core register skew (SS)   60.2 ps (miss)            49.7 ps
min, max arrival (SS)     485.2, 545.4 ps           495.6, 545.4 ps
own targets               27 of 28                  28 of 28
setup at SS (sign-off)    +15.6 ps                  +15.6 ps
shift hold at FF          +6.3 ps                   +6.3 ps
clock slew (TT)           53.1 ps                   53.1 ps
flat timing               pass, +4.6 / +2.3 ps      pass, +4.6 / +2.3 ps
========================  ========================  ========================

The flow's own final report read core setup +21.0 ps (+28.1 ps before),
the lock-up latch path above; sign-off's worst setup path is elsewhere.

The clean-checkout run
----------------------

``make -j3 signoff`` then ran from a clean checkout of commit 827a6ca,
with ``build/`` an empty link (partitions at 7 threads, the top at 8). It
took 116 minutes and ended "13 passed, 0 open, 0 failed". The partitions'
LEF and Liberty views and final netlists came out byte for byte as in the
eleventh pass's clean-checkout run, and the top's routed database, ECO
database and final netlist as on the kept build above.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           SIGNOFF PASS (28 passed): setup +11.0 ps at SS, hold +10.3 ps at
                       FF, IR 0.497%; scan shift and targets passed
gridder_frontend       SIGNOFF PASS (28 passed): setup +0.9 ps at SS, hold +1.2 ps at
                       FF, IR 0.439%; scan shift and targets passed
gridder_top            SIGNOFF PASS (30 passed; lock, frozen, antenna and faults not
                       applicable, since no locked copy lies beside that checkout):
                       setup +15.6 ps at SS (+89.7 TT, +132.7 FF), functional hold
                       +15.5 ps at FF, shift hold +6.3 ps at FF, no pin over the slew or
                       capacitance limit, DRC and LVS clean, IR VDD 1.486%, power
                       303.21 mW, cell area 1836.5 um2
top scan shift         48 of 48 chains
top targets            28 of 28: core register skew 49.7 ps, fabric 45.4 ps at slow;
                       clock slew 53.1 ps at typical; SLVT 8.9%
top floorplan check    pass, 21 of 21
flat timing            pass: func setup +4.6 ps (slow), func hold +2.3 ps (fast), shift
                       hold +38.4 ps (slow) and +2.3 ps (fast); the PLL's cfg pins met
                       (+499.0 ps setup, +43.0 ps hold beyond their 150 and 40 ps)
IR split               pass: VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116%
hand-off views, check  built; check 108 of 108
=====================  ==================================================================

The top's setup at typical fell from +98.3 to +89.7 ps and at fast from
+137.4 to +132.7 ps: the half-cycle path into ``scan_lockup_5664`` above
now sets both. Every other figure is that of the eleventh pass.

The release runs
----------------

``signoff run --release`` then ran on the same build, each level in a run
of its own, from the main checkout, where the locked limits are compared:
``gridder_tile`` SIGNOFF PASS (29 passed), ``gridder_frontend`` SIGNOFF
PASS (29 passed), ``gridder_top`` SIGNOFF PASS (31 passed; frozen,
antenna and faults not applicable). The three ran side by side and took
27 minutes in all.

The front end's mutant survivors
--------------------------------

The front end's mutant check passes (29 of 30 caught, 18 of 20 in control
logic), and its three survivors had not been traced. Each was made by
hand in a copy of the RTL, and the bench, built with sign-off's own
commands, ran all ten runs from a start of zeros and of all ones, with
every top output port compared cycle by cycle against the design's.

=====================================================  ======================================  ==========================
Mutant                                                 Runs that differed at the ports         Verdict
=====================================================  ======================================  ==========================
reset value of ``bcast_first`` stuck at 1              none of 20 (nor 42 more runs)           equivalent at the ports
``done_q`` stuck at 0                                  none of 20 (nor 42 more runs)           equivalent at the ports
pending table request dropped after one cycle          workload, tables, reset_sweep: an AHB   not told apart within the
                                                       table transfer ends one fabric cycle    specification
                                                       later
=====================================================  ======================================  ==========================

The third mutant takes a request that met a visibility's table read again
in the next cycle, since the bridge holds its request. Every transfer
then completes with the right data and within the specified waits, and
only the number of wait states moves, which the specification leaves
open. The
reasons are in the verification document (Mutants). No bench change can
catch it at the ports, and an assertion inside the front end would be an
RTL change, so none was made.

What is left
------------

Nothing in ``signoff/pending``. The weaknesses listed in the README stand:
every ECO routes the whole top again, the shift-mode margins at FF are 2
to 6 ps, one partition input pin reads 346.6 ps of slew at SS, which
sign-off does not judge and flat timing passes, and the partitions'
timing views carry no on-chip variation on the partitions' own paths.

``make ci`` ran on a clean clone of commit 787f719 with an empty ``HOME``
and ``build/`` an empty link: 4 passed, 0 failed, in 8 minutes.

Not run in this pass: any change to the partitions and any new trial of
the ECO on another route.
