Seventh pass: threshold swaps on the routed ECO, and clean-checkout runs
=========================================================================

The sixth pass left the top open on functional setup into the drain FIFOs'
read enables (-22.4 ps at SS), on shift hold at FF on three AHB address
inputs (-1.9 ps) and on slew where the channels cross (run record "Sixth
pass"). This pass changed only the top's ECO stage. The extraction of the
routed level in ``flow/eco.tcl`` became a procedure that the top's steps
call again, so the partitions' ECO stage reran, with the same commands.
Trials ran on the main build at 8 threads. ``make -j3 signoff`` then ran
twice from a clean checkout, each with ``build/`` an empty link.

Where the setup went
--------------------

On the sixth pass's routed top the worst path ran from ``drain_tready``
through eight hold buffers to ``u_drain_ram3.u_macro/ren_in``. Three of
them (``hold5124``, ``hold5125``, ``hold5126``) were new in the ECO: its
hold repair works on placement estimates, with the clock nets estimated as
well, and saw a miss there. On the extracted wires the same path had
+55.2 ps of functional hold at FF and +26.2 ps in shift::

    hold5124 BUFx2_ASAP7_75t_R setup_slow=-19.587776 hold_fast=55.182774
    hold5126 BUFx2_ASAP7_75t_R setup_slow=-19.587776 hold_fast=55.182831
    hold4865 BUFx2_ASAP7_75t_L setup_slow=-19.587776 hold_fast=64.870605

The same path also shows why the window is so narrow. The port budgets
count from the mean arrival at the fabric port registers, whose branch
carries 19 delay buffers, while the drain FIFOs' read clocks come along
the fabric trunk, whose delay is mostly wire. Cell delay scales with the
corner and wire delay does not, so the read clocks arrive 56 ps before the
reference at SS and 69 ps after it at FF. Setup at SS and hold at FF then
both lose on this path.

Swaps on the routed ECO
-----------------------

The ECO now writes its routed database, extracts it in a session of its
own, and swaps threshold flavours on the extracted wires, which needs no
new routing. Cells on setup misses take faster flavours. A swap is kept
only while the cell's own hold slack stays at 35 ps or more, the target
that the port paths need, since they have about 30 ps less hold in shift
than in function. Then every port endpoint under that target takes slower
flavours along its hold path while the cell's own setup slack stays at
8 ps or more. Each trial below ran the ECO and finish stages on the sixth
pass's routed top and then ``signoff run --only timing``:

=============================================  =========  ============  ============  =============
ECO trial                                       Swaps      Setup, SS     Hold, FF      Shift hold,
                                                (setup /   (sign-off)    func          FF
                                                hold)
=============================================  =========  ============  ============  =============
sixth pass (record run)                         none       -22.4 ps, 8   +4.0 ps       -1.9 ps, 3
hold checked before each swap (40 ps), setup    12 / 57    -1.3 ps, 3    +4.0 ps       +1.1 ps
swaps on paths below 0 ps
each swap kept only if its floor holds after    12 / 58    -1.3 ps, 3    +4.0 ps       +1.1 ps
+ setup swaps on paths below 5 ps               24 / 60    **+4.0 ps**   +4.0 ps       **+1.1 ps**
=============================================  =========  ============  ============  =============

Before the swaps, the ECO's own report read -18.7 ps of setup on the
extracted routed top. The miss left by the second trial was
``ahb_haddr[7]`` into ``u_control.u_slave.index_q[0]_reg``, which the
flow read at +1.6 ps and sign-off at -1.3 ps, so setup swaps now start
below 5 ps. With the last trial every setup and hold check of sign-off's
``slack`` group passes in both modes at every corner, and the top's
``slack`` row left ``signoff/pending`` (commit 0f9d95d). Sign-off's
TT and FF setup stayed at +117.7 and +173.1 ps. The slew figures did not
change (186 pins at SS).

A buffer at the scan clock's pin
--------------------------------

The top's own clock-slew target misses in shift at one pin,
``testtrunk_scan_clk_0/A`` (85.4 ps at slow, 69.3 ps at typical), since
the scan clock's port reaches its first trunk buffer over 80 um with only
the constraints' driving cell behind it. A trial put a trunk buffer at the
pin in the clock tree stage and rebuilt the top from there. The route came
out differently: the route stage's estimate after repair was -63.7 ps
(-5.5 ps before), the ECO started from -46.0 ps on the extracted wires and
ended at -15.7 ps, and sign-off read -20.8 ps at SS on 28 endpoints (the
AHB inputs into ``hrdata_q``). The change was dropped, and the trial's
clock slew was not measured.

Flat timing
-----------

With the last trial, flat timing passes in function (setup +7.3 ps at
slow, hold +1.3 ps at fast). Shift hold still misses by 4.6 ps at slow and
22.7 ps at fast, both on the same crossing inside the front end: its input
FIFO's entry registers (fabric side) into ``u_issue.record`` (core side).
The sixth pass's record put the slow figure on ``scan_en`` into the tiles,
which was the first path in the report but a setup path. In shift the top
delivers the scan clock to the front end's ``core_clk`` pin about 80 ps
after its ``fabric_clk`` pin. The front end's flow times the functional
mode only, where the FIFO's two sides are asynchronous, and its shift
constraints start both pins at the same instant, so neither sees the gap.
The fix belongs to the front end: its flow should time the shift mode
with the top's arrival difference between the two pins, so that its hold
repair pads the FIFO's data paths. That is a partition change and was not
made here.

Clean-checkout runs
-------------------

``make -j3 signoff`` first ran from a clean checkout of commit 6b18786,
the sixth pass's flow, in 138 minutes. It repeated the sixth pass
exactly: the partitions' LEF and Liberty views came out byte for byte as
on the main build, the top's route stage gave the same figures (-411.0 ps
before repair and -5.5 ps after it on global routes, 242,583 um, 117,367
vias), and the summary was the same (9 passed, 1 open, 3 failed; the top
SIGNOFF OPEN on slack and electrical, flat timing at -19.1, -4.6 and
-22.7 ps).

A second run, from commit 0f9d95d, was stopped after 40 minutes, once it
was clear that its top would fail sign-off's ``record`` check:
``runs/signoff.csv`` still held the sixth pass's slack figures, and the
check wants the run's figures within 2% of it. A trial also showed that a
``signoff/pending`` row under which nothing fails is itself a failure::

    FAIL  parasitics   3 of 4 items passed, 100 s
            fail pending/*: nothing fails under the pending row gridder_top:parasitics: remove the row

The top's run with ``--record`` on the main build (the last trial's
database) then gave **SIGNOFF OPEN** with 29 passed and only
``electrical`` open, and wrote its figures (``setup_slack_ns=0.003965
hold_slack_ns=0.001102 power_mw=303.16``) into ``runs/signoff.csv``
(commit 279463c).

The release run
---------------

``make -j3 signoff`` then ran from a clean checkout of commit 279463c. Its
run took 172 minutes and ended 9 passed, 1 open and 3 failed, as listed
in ``signoff/pending``. The partitions' LEF and
Liberty views came out byte for byte as in the run from 6b18786, and the
top's netlist as on the main build.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           SIGNOFF PASS (29 passed), scan shift 8 of 8, targets pass
gridder_frontend       SIGNOFF PASS (29 passed), scan shift 8 of 8, targets 13 of 17
                       (the listed clock-slew miss, 65.1 ps at typical)
gridder_top            SIGNOFF OPEN (30 passed, open: electrical, 186 pins over the slew
                       limit at SS); setup +4.0 ps at SS, hold +1.1 ps (shift, FF); the
                       netlist byte for byte that of the record run
flat timing            fail (the same figures in the run and in a run of ours beside it):
                       func setup +7.3 ps (slow), func hold +1.3 ps (fast); shift hold
                       -4.6 ps (slow) and -22.7 ps (fast), inside the front end's input
                       FIFO; the PLL's cfg pins met (+593.5 ps setup, +10.8 ps hold)
top scan shift         48 of 48 chains
top targets            23 of 28 (the listed register skew and shift clock slew)
top floorplan check    pass
IR split               pass: VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116%
hand-off views, check  built; check 106 of 106
=====================  ==================================================================

``signoff run --release`` on the same build, each level in a run of its
own: ``gridder_tile`` SIGNOFF PASS (29 passed), ``gridder_frontend``
SIGNOFF PASS (29 passed), ``gridder_top`` SIGNOFF FAIL (30 passed;
failed: electrical, the open slew item, which the release bars count as
failed).

Not run or not measured in this pass: the clock slew of the trial with a
buffer at the scan clock's pin, any change aimed at the front end's FIFO
crossing in shift, and any new attempt at the top's slew.
