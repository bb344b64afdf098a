Eleventh pass: the scan clock at FF, global routes kept, and routed hold swaps
==============================================================================

The tenth pass left the top SIGNOFF OPEN on hold in shift (-11.4 ps at FF
on the AHB address inputs, 22 endpoints) and on slew (6 pins at SS), flat
timing failing (func setup -2.9 ps at slow, shift hold -29.3 ps at fast),
and the top's own targets short on core register skew (64.0 ps) and on
clock slew at typical at two trunk nets (64.4 ps) (run record "Tenth
pass"). This pass changed only the top's ECO script. The build folder was
the clean-checkout build of commit 9baf9e2, whose partitions and routed top
are those of the tenth pass. Every trial ran the ECO on that routed top in
a separate checkout with the same partition views, at 8 threads, followed
by ``finish.tcl`` and ``signoff run --only timing``, and for most trials
flat timing and the own targets.

What the tenth pass's reports showed
------------------------------------

Probes on the tenth pass's sign-off database read the shift mode's clock
arrivals at FF, per register, and each port's slack in both modes.

* In shift every register gets ``scan_clk``, and the port budgets count
  from the mean arrival over all of them. At FF the core flops' mean was
  487.4 ps and the fabric flops' 522.7 ps: the tree stage had matched the
  two scan paths at the slow corner, and the fabric side's path, mostly
  trunk wire across the die, gains less from the fast corner than the core
  side's buffers. The AHB slave's registers (514.8 ps) sat 12.6 ps behind
  the mean (502.3 ps), and the derates on their 500 ps of clock path took
  another 62 ps, which the 77 ps decode path could not cover. With 35 ps
  added on the core mux's scan input in a probe (``set_assigned_delay``),
  every AHB input gained 19.9 ps of hold in shift at FF, the scan inputs
  into core chains lost 16.7 ps, and the crossings from fabric to core
  lost about 32 ps, which the ECO's crossing pads make up.
* The slew pins and the trunk nets were nets that no ECO step had touched:
  their pins were where they had been, but the ECO's incremental global
  route had routed them again and put them lower (``net2794``: M6 150 um
  and M7 82 um before, M2 93 um and M3 92 um after, 374 ps of slew;
  ``clktrunk_fabric_clk_2_net``: M6 and M7 before, M4 63 um and M5 80 um
  after).
* The flat func setup miss went through the front end's ``core_rst_n``,
  which read +32.5 ps at the top and -2.9 ps flat. The front end's view
  has a 238.8 ps setup arc there; flat, the same check needs 274.2 ps.
  ``write_timing_model`` leaves the derates out, and 5% of the 300 ps
  behind the pin and of the 100 ps of the front end's clock path is about
  20 ps of that.

The ECO changes
---------------

* Before the crossings are padded, the core and fabric flops' mean scan
  arrivals are measured at FF, and the core mux's scan input gets delay
  buffers until they lie within half a buffer (two buffers: 487.8 and
  512.3 ps, then 513.7 ps).
* Every net's pins and global routes are kept at the start; after the
  incremental global route, a net whose pins are where they were gets its
  old routes back (267 to 537 nets in the trials).
* An ``HB4xp67`` stands between the ``scan_en`` port and its tree.
* Slew: a net whose slack pays for fewer buffers than its route needs
  takes as many as it pays for; a buffer whose slack pays for none takes
  the next size; nets whose loads have 100 ps of setup slack or more are
  mended from 240 ps; a partition input counts its slack less 60 ps.
* Paths from registers into partition inputs take faster flavours up to
  60 ps of setup slack at SS.
* Macro pins are padded to 50 ps of hold (30 ps before), and after the
  routed ECO is extracted every endpoint under 10 ps of hold takes slower
  flavours along its path where setup allows (port endpoints only before).

Trials
------

===================================================  =================  ==========  ============  ============  ===================================  ==============
ECO trial on the tenth pass's route                  Slew pins SS       Setup SS    Func hold FF  Shift hold FF  Flat timing (func slow, shift fast)  Core skew
===================================================  =================  ==========  ============  ============  ===================================  ==============
tenth pass (record run)                              6                  +18.7 ps    +4.4 ps       -11.4 ps      -2.9 ps, -29.3 ps                    64.0 ps
A: scan clock at FF, global routes kept              1                  +15.2 ps    +6.3 ps       +6.2 ps       +4.6 ps, -0.4 ps                     61.4 ps
B: A, partition inputs to 40 ps                      as A (no swap; the same database)
C: B, ``scan_en`` delay, partial splits              3                  +15.6 ps    +8.6 ps       +1.2 ps       +2.1 ps, +1.2 ps                     60.1 ps
D: C, layers by resistance in the ECO's route,       0                  -2.0 ps     +13.3 ps      -12.1 ps      not run                              not run
partition inputs to 60 ps
E: C, partition inputs to 60 ps, mending from        1                  +14.9 ps    -6.7 ps       -6.7 ps       -7.2 ps, -6.7 ps                     not run
240 ps on slack
F: E, upsizing where no split is paid for,           0                  +14.9 ps    -4.5 ps       -4.5 ps       -7.2 ps, -4.5 ps                     61.3 ps
routed hold swaps on every endpoint
H: F, partition margin in the slew step's slack,     0                  +15.6 ps    +15.5 ps      +6.3 ps       +4.6 ps, +2.3 ps                     60.2 ps
macro pins padded to 50 ps
===================================================  =================  ==========  ============  ============  ===================================  ==============

Core skew is the own target's register skew at slow in function. Trial
C's trunk net came out with 7 um of M2 in its M6 route and read 65.9 ps
of clock slew at typical; in A, F and H every clock pin met 60 ps. In D the
incremental global route chose layers by resistance, as the route stage's
last global route does: every slew pin passed, but the rerouted nets got
faster, and a crossing from the drain controller's write pointers into
the fabric synchronizers missed hold in shift by 12.1 ps, so the flag was
left out again. In E the slew step put two buffers on the 290 um net into
the front end's ``ctl_core_hold`` (+14.9 ps at the top, -7.2 ps flat), so
partition inputs now count their slack less the partition margin there
too, and a drain lane register into a FIFO macro's write data read 30 ps
of hold on the ECO's estimates and -6.7 ps routed, so macro pins aim at
50 ps (their write data have 278 ps of setup at SS or more). Trials C, E and
F also moved late registers up the tree towards a skew goal; the latest
core flops, the drain controller's write pointers, sit behind their clock
gate, which no move may pass, so nothing moved and the step was dropped.
Trial H's ECO was kept.

The record run
--------------

The kept ECO script was committed (9da2f08) and ``make finish`` ran it on
the build folder's routed top: its ECO database and final netlist came
out byte for byte as trial H's. Sign-off with ``--record`` then gave
**SIGNOFF PASS** on the top, 30 checks passed and four not applicable
(frozen, antenna, faults, record). Our own checks ran on the same build.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_top sign-off   SIGNOFF PASS (30 passed): setup +15.6 ps at SS (+98.3 TT, +137.4
                       FF), functional hold +15.5 ps at FF, shift hold +6.3 ps at FF, no
                       pin over the slew or capacitance limit, DRC and LVS clean, IR VDD
                       1.486%, power 303.21 mW, cell area 1836.5 um2
top scan shift         48 of 48 chains
top targets            27 of 28: core register skew 60.2 ps at slow (60 ps); fabric 45.4
                       ps; clock slew at typical 53.1 ps, at fast 51.8 ps
top floorplan check    pass, 21 of 21
flat timing            pass: func setup +4.6 ps (slow), func hold +2.3 ps (fast), shift
                       hold +38.4 ps (slow) and +2.3 ps (fast); the PLL's cfg pins met
                       (+499.0 ps setup, +43.0 ps hold beyond their 150 and 40 ps)
IR split               pass: VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116%
hand-off views, check  built; check 108 of 108
=====================  ==================================================================

The partitions were not built again: their sign-off (both SIGNOFF PASS)
and own checks stand as in the tenth pass's clean-checkout run.

The clean-checkout run
----------------------

``make -j3 signoff`` then ran from a clean checkout of commit a131695,
with ``build/`` an empty link. The partitions' LEF and Liberty views and
final netlists came out byte for byte as in the tenth pass's
clean-checkout run, and the top's routed database, ECO database and final
netlist as in this pass's record run. Sign-off gave:

================  ==================================================================
Level             Verdict
================  ==================================================================
gridder_tile      SIGNOFF PASS (28 passed), scan shift and targets passed
gridder_frontend  SIGNOFF PASS (28 passed), scan shift and targets passed
gridder_top       SIGNOFF PASS (30 passed; lock, frozen, antenna and faults not
                  applicable, since no locked copy lies beside that checkout)
================  ==================================================================

On that build the top's scan shift, floorplan check, flat timing, IR
split and hand-off views with their check passed, and its own targets
missed only the core register skew (60.2 ps, as on the kept build). The
run took 118 minutes, and its summary ended "12 passed, 0 open, 1
failed", the one failure the top's targets, as listed in
``signoff/pending``.

What is left
-------------

The top's core register skew is 0.2 ps over its own 60 ps target at
slow. The earliest core registers are the drain lane registers behind
their clock gate (485.2 ps), the latest the drain controller's write
pointers behind theirs and a lock-up latch beside them (545.4 ps). On
the ECO's estimates the same spread read 48 ps, so the route widens it;
no register can move up the tree past its gate, and a delay on the lane
gate's branch was not tried.

A probe of the partitions' input pins on trial H, which sign-off's slew
check does not judge, found 1 of 1,094 over 320 ps at SS: 346.6 ps at
``u_frontend/ctl_core_hold``, at the end of a 290 um net from a
``BUFx12f`` (enlarged from a ``BUFx6f`` by this pass's slew step), whose
path has 24.7 ps of setup less the partition margin, too little for a
buffer.

Not run in this pass: any change to the partitions, a delay on the lane
gate's branch for the skew, and an ECO that routes only the changed
nets.
