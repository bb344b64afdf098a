Tenth pass: the top's ECO in rounds, and lock-up latches up the tree
=====================================================================

The ninth pass left the top open on setup (-6.3 ps at SS on
``drain_tready`` into the output register), on functional hold (-3.2 ps
at FF, a drain lane register into a FIFO macro), on shift hold (-28.6 ps
at FF on AHB address inputs) and on slew (18 pins at SS, 61 at FF), and
missed the top's register-skew target (115.0 ps core, 90.0 ps fabric) at
the lock-up latches (run record "Ninth pass"). This pass changed only the
top's ECO, plus a procedure that the clock tree stage and the ECO now
share. Every trial ran the ECO on the ninth pass's routed top, in a
separate checkout with the ninth pass's partition views, at 8 threads,
followed by ``finish.tcl`` and ``signoff run --only timing``.

What the ninth pass's reports showed
------------------------------------

Probes on the ninth pass's sign-off database, with sign-off's own
constraints and parasitics, read each port endpoint's hold in both modes
at FF and each lock-up latch's clock edges at SS.

* The AHB endpoints read the same hold in shift as in function less about
  35.5 ps at FF (``index_q[6]``: 6.9 ps in function, -28.6 ps in shift;
  ``pll_write_q``: 9.7 and -25.9 ps). The ECO's pads aim at 60 ps of
  functional hold, so the 35 ps would be covered, but ``index_q[6]`` had
  been padded only on one input of its decode gate (``_09295_/B``), and
  its worst path then ran through the other (``_09295_/A1``). The drain
  FIFOs' read enables (``ren_in``, 14.7 ps in function, -20.9 ps in shift)
  had 91 ps of setup at SS, too little for the four pads that the target
  asks for, so they got none.
* ``drain_tready``'s enable buffer is a ``BUFx24`` with 141 loads
  (92.7 fF). The gate after it took 221 ps at SS, and the ECO had read the
  path at +30 ps, so neither the clone step (failing paths only) nor the
  slew step (``BUFx16f`` only) touched it.
* Most slew pins sat on nets that the slew step had left whole for setup:
  at 60 ps a buffer, nets with 100 to 150 ps of slack and up to 555 ps of
  slew were kept, and a front-end broadcast pin reached its one load at
  754 ps with 19.8 ps to spare.
* A lock-up latch is clocked exactly with its launching flop
  (``scan_lockup_5774`` and ``write_pointer_gray[0]_reg`` both at
  567.1 ps), but it opens on the falling edge, and sign-off's register
  latency is taken at each register's active edge. At SS the falling edge
  reaches every leaf about 73 ps after the rising one (640.4 ps against
  567.1 ps at the same pin), so each latch counted 50 to 75 ps late::

      scan_lockup_5774 max rise {core_clk slow rise} 5.670885983022345e-10
      scan_lockup_5774 max fall {core_clk slow fall} 6.404381192037789e-10

The ECO changes
---------------

* Hold pads run in three rounds, each timing the endpoints again and
  padding the path that is now the worst. Where no pin on the path pays
  for every pad, the pin that pays for the most takes what it can. Macro
  pins aim at 30 ps instead of 15 ps.
* The clone step takes paths within 15 ps of a miss, not only failing
  ones. Before the slew step, every buffer with 24 loads or more and a
  load over 240 ps gets a twin; the ``BUFx16f`` and ``BUFx24`` of the slew
  step are cloned with no setup guard.
* A slew split costs 30 ps of setup a buffer instead of 60, and none
  where a load is over 480 ps.
* After the routed ECO is extracted, drivers of nets with a load over
  304 ps take faster flavours where their hold stays at 35 ps.
* Each lock-up latch moves to the net up the tree, driven by a clock
  buffer, whose falling edge at SS comes nearest its launching flop's
  rising edge.

Trials
------

=====================================================  ===================  ==========  ============  ===========================  ================
ECO trial on the ninth pass's route (sign-off timing)  Slew pins SS/TT/FF   Setup SS    Func hold FF  Shift hold FF                Register skew
=====================================================  ===================  ==========  ============  ===========================  ================
ninth pass (record run)                                18 / 41 / 61         -6.3 ps     -3.2 ps       -28.6 ps, 27 endpoints       115.0 / 90.0 ps
pad rounds, partial pads, clones within 15 ps, splits  32 / 25 / 26         +7.4 ps     +5.6 ps       -4.8 ps, 13                  64.4 / 54.8 ps
at 30 ps, latches to the nearest edge
+ latches on buffer nets only, ``BUFx16f`` and         73 / 70 / 70         +18.0 ps    +6.2 ps       -7.1 ps, 15                  not measured
``BUFx24`` cloned from 240 ps, routed slew swaps
+ every buffer of 24 loads cloned from 240 ps          6 / 5 / 4            +18.7 ps    +4.4 ps       -11.4 ps, 22                 64.0 / 44.9 ps
=====================================================  ===================  ==========  ============  ===========================  ================

Register skew is the own target's core and fabric figure at slow in
function. In the first trial the bridge's latch went behind its clock
gate's output, an ``ICGx1``, and read 95.5 ps of clock slew at slow, so
latches now take buffer nets only. In the second, the scan enable's tree
went over the limit at 68 pins: its buffer of 98 loads was a ``BUFx10``
when the clone pass looked (fourteen of the tree's buffers drive 40 to 104
loads with loads over 240 ps) and was then enlarged to a ``BUFx16f``,
which left its pins at 380 to 400 ps. Cloning every such buffer first
brought the slew pins to 6 at SS. The third trial's ECO was kept.

The latches
-----------

In the third trial the ECO moved all 22 latches: the broadcast stages'
seven to their clock gate's first buffer net (their falling edge 16 to
18 ps after their flops' rising edge), the drain lanes' to the lane
gate's first nets (-24 to +15 ps), the others -16 to +9 ps from their
flops. The top's core skew is now set by flops: the drain lane registers
behind their gate at 481 ps and the drain controller's write pointers at
545 ps (a latch at 545.9 ps). The fabric skew met (44.9 ps).

Clock slew at typical, met on the ninth pass (54.2 ps), read 64.4 ps at
``clktrunk_fabric_clk_3/A`` and 63.2 ps at ``clktrunk_core_clk_3/A`` on
the third trial. Both are trunk nets that the ECO does not change, but it
routes every wire again, and their routes came out slower.

The clean-checkout run
----------------------

``make -j3 signoff`` then ran from a clean checkout of commit 9baf9e2,
with ``build/`` an empty link, in 189 minutes. The tile's and the
front end's LEF and Liberty views came out byte for byte as on the kept
build, the top's placement, routed database and final netlist as in the
record run, and sign-off's ``record`` check found the top's figures equal
to ``runs/signoff.csv`` (18 of 18). The checkout had no copy of the locked
limits beside it, so sign-off's ``lock`` check did not apply there; on the
main checkout it passed in the record run.

=====================  ==================================================================
Step                   Result
=====================  ==================================================================
gridder_tile           SIGNOFF PASS (28 passed), scan shift 8 of 8, targets 14 of 14
gridder_frontend       SIGNOFF PASS (28 passed), scan shift 8 of 8, targets 17 of 17
gridder_top            SIGNOFF OPEN (28 passed, open: slack, electrical): setup +18.7 ps at
                       SS, functional hold +4.4 ps at FF, shift hold -11.4 ps at FF on the
                       AHB address inputs (22 endpoints); 6 pins over the slew limit at SS
top scan shift         48 of 48 chains
top targets            23 of 28: core register skew 64.0 ps, clock slew at typical and fast
                       at two trunk nets (64.4 and 63.0 ps)
top floorplan check    pass, 21 of 21
flat timing            fail, as on the kept build: func setup -2.9 ps (slow), func hold
                       +2.3 ps (fast), shift hold +9.1 ps (slow) and -29.3 ps (fast); the
                       PLL's cfg pins met (+539.5 ps setup, +32.8 ps hold)
IR split               pass: VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116%
hand-off views, check  built; check 108 of 108
=====================  ==================================================================

The summary ended "10 passed, 1 open, 2 failed" (the top's sign-off open,
its targets and flat timing failed), each miss as listed in
``signoff/pending``.

What is left
------------

The AHB address inputs into the slave's address-phase registers: in shift
they have about 35 ps less hold at FF than in function, and the same
decode cone is the top's setup limit at SS (``pll_write_q`` +7.4 ps of
setup and -4.8 ps of shift hold on the first trial). A pad there costs
about twice at SS what it gains at FF, so the pads stop where setup runs
out, and what is missed moves by several picoseconds with each route.

The slew pins left are on nets that the ECO read under 288 ps on the
ninth pass's wires and whose new routes came out slower (``net2794``, a
``BUFx6f`` with two loads, 374 ps at SS), and one net left whole for
setup (``net3051``, 72.7 ps of slack against the 75 ps that two cuts
need).

Not run in this pass: any change to the partitions, a trial of the
second latch rule (the first net up the tree within 10 ps, which took the
broadcast latches 50 ps ahead of their flops on a probe) in an ECO run,
and an ECO that routes only the changed nets.
