Verification
============

The design is checked by one self-checking testbench at the top level,
written from the specification and the interface document, with a
bit-exact reference model (``model/gridder_model.sv``) as its scoreboard.
Everything is judged at the top's ports: every output packet beat against
the model, the AHB-Lite and AXI4-Stream protocols throughout, and the
registers over AHB. The partitions are tested where they stand in the top.
Each level's RTL also carries the SVA assertions of its latency share.
They start at the first reset of their clock domain, because a gate-level
run from a random start state runs the core domain from that state until
the synchronized reset acts.

Runs
----

The runs are the ``plusargs`` entries of ``design.json``. All eleven take
about 5 s of Verilator time together.

==================  ===========================================================================
Run                 What it covers
==================  ===========================================================================
workload            sustained input with back-to-back hits on one grid point and AHB table
                    traffic; prints ``core_cycles_per_visibility`` (16.00), the fill time and
                    the drain length
subgrids            subgrids back to back across TLAST, TLAST footprints that miss tiles
edges               footprints over every edge and corner, ``DROPPED`` and ``VISIBILITIES``
tables              kernel staging, table write and read-back at full rate, register map,
                    ERROR responses, AHB-Lite sequences
backpressure        ``drain_tready`` low for 1,000 cycles, toggling every cycle, random, high
fabric_reset        ``fabric_rst_n`` alone at minimum length in every input and drain state,
                    and once with beats shown back to back across the fall: ``vis_tready``
                    is 0 from the edge at which the fabric domain enters reset (checked in
                    every run)
core_reset          ``core_rst_n`` alone in mid-subgrid, mid-drain and during an AHB wait; the
                    input takes nothing while the grid clears
lock_loss           loss of lock in the same places, and a two-cycle loss during a drain
both_resets         both resets from a random start and from traffic, with a transfer in the
                    first cycle after the fabric domain leaves reset
reset_sweep         each reset at every offset across a core-side AHB transfer and an input
                    FIFO transfer
hold_entry          from an idle input, the first beat of a 6-beat and of a 1-beat subgrid
                    shown at each fabric cycle from 2 before to 8 after ``core_rst_n`` or
                    ``lock`` falls: every beat taken reaches a packet or sets ``vis_lost``, a
                    subgrid whose beats all waited is gridded after the recovery, and
                    ``vis_tready`` is 0 from the fifth edge until the core is back in
                    service, apart from the discard
==================  ===========================================================================

Other sizes of TERMS
--------------------

The design is built with three Taylor terms, so sign-off's checks never
elaborate the code that only two or four terms switch on, such as the
front end's fourth Taylor sample. ``make bench-terms`` runs sign-off's
design and bench checks at two and at four terms. It writes a copy of
``gridder_pkg.sv`` with the other size and a copy of ``design.json`` that
reads it under ``build/terms/``, and passes the copy to sign-off as the
``design_file`` variable of the top's configuration. A size passes when
its run ends with the bench passed and the workload run reports that size.
Nothing else in the copy differs, and the bench and the reference model
take their sizes from the package.

The top's configuration plants one fault for this test: the real half of
the fourth Taylor sample left undriven. In sign-off's faults check of
commit f178f19, all eleven runs at four terms failed with it, each at the
first beat of term 3 in which the model's real words are not all zero,
where the design's read zero (beat 768 in the workload run). ``make ci``
runs the test and the faults check.

Mutants
-------

Sign-off's mutant check passes, with 28 of 30 mutants caught over all
modules and 17 of 20 in control logic. The check runs the bench on a
flattened copy of the design in which only the top's ports keep their names,
and the bench may not look inside the design, so a mutant can be caught only
at the ports. Five mutants survive. For each of them we made the mutant by
hand in a copy of the RTL and compared every output port with the design's,
cycle by cycle, over all ten runs from a start of zeros and of all ones, and
over short losses of lock and core resets at 24 phases. Only the fourth
changed an output, and only where the interface document leaves the outcome
open.

==========================================================  ===================================================
Mutant                                                      Why it survives
==========================================================  ===================================================
``last_c2`` inverted in one tile's decode                   The drain starts only when all four tiles have
                                                            reported done, and they report in the same cycle,
                                                            so a tile that reports all the time changes nothing
                                                            at the top. Its ``ctl_last_done`` becomes a level
                                                            instead of a pulse, but that port is inside the
                                                            design.
``core_rst_n`` stuck in the bridge core half's clear        With ``test_mode`` at 0 the core reset is the
                                                            inverse of ``core_down``, which ``core_hold``
                                                            already contains, so the clear is the same signal.
                                                            Only in test mode does the pin reset the half
                                                            directly, and no run uses test mode.
reset stuck off in one drain-pointer synchronizer           The core side clears its write pointer while it
                                                            holds, and no beat can be written between the
                                                            release of the core side and that of the fabric
                                                            side. The bit that keeps running is therefore 0
                                                            again before the fabric side leaves its hold, and
                                                            while held the read side is flushed.
core-side ``core_rst_n`` test stuck off in ``core_down``    The fabric side sees the pin too and requests the
                                                            core reset, so the core goes down about three
                                                            fabric cycles late, while the fabric side closes
                                                            every crossing at the usual time. The only change
                                                            at the ports was whether a weight write waiting at
                                                            the reset reached its table, which may go either
                                                            way for a write that ends with ERROR.
``hold_seen_q`` stuck at 1                                  Only a loss of lock that the core sees and the
                                                            fabric does not would show it. The PLL model reads
                                                            its stimulus only at ``cfg_clk`` rises and changes
                                                            ``lock`` 300 ps after one, so every loss lasts past
                                                            a fabric edge, and no change to the stimulus
                                                            package alone can shorten it. With a copy of the model that
                                                            could pull ``lock`` low for 0.9 ns between fabric
                                                            edges, STATUS.ready came back within 127 fabric
                                                            cycles on the design and 42 to 54 cycles later on
                                                            the mutant, which also dropped STATUS.in_service
                                                            up to three times for one glitch.
==========================================================  ===================================================

The front end's own mutant check passes with 29 of 30 mutants caught over
all modules and 18 of 20 in control logic (twelfth and thirteenth passes). Its three
survivors were made by hand in copies of the RTL and run through all ten
runs from a start of zeros and of all ones, with every output port of the
top compared cycle by cycle against the design's, the same way as above.

==========================================================  ===================================================
Mutant                                                      Why it survives
==========================================================  ===================================================
reset value of ``bcast_first`` stuck at 1                   No run differed at the ports. ``bcast_first`` and
                                                            ``bcast_valid`` share one register block and its
                                                            reset, the broadcast stages carry them as a pair,
                                                            and a tile takes ``bcast_first`` only together
                                                            with ``bcast_valid``, which is 0 in reset.
``done_q`` stuck at 0 in the table access                   No run differed at the ports. ``done_q`` keeps one
                                                            request from being taken twice, but the bridge
                                                            drops ``tbl_req`` in the cycle after ``tbl_ack``,
                                                            so the request is never high while ``done_q``
                                                            would be.
a pending table request dropped after one cycle             Three runs (workload, tables, reset_sweep)
                                                            differed: some AHB table transfers ended one
                                                            fabric cycle later. The bridge holds its request,
                                                            so the dropped request is taken again in the next
                                                            cycle and served with the right data, within the
                                                            2-cycle wait for a free slot and the transfer's
                                                            bound. The exact number of wait states is not
                                                            specified, so no check at the ports can tell them
                                                            apart.
==========================================================  ===================================================

Known weaknesses
----------------

- The front end's table access is not checked for taking a pending
  request in the first free cycle. Only an assertion inside the front end
  could see it, and the RTL has none, so the third survivor above stands.
- Every reset pin changes 0.1 ns after a fabric edge, so the synchronizers'
  extra cycle for a pin that changes right at an edge is never run.
- The hold_entry run starts each loss 0.1 ns after a fabric edge, from an
  idle input with the FIFO empty, and does not cover ``fabric_rst_n``.
  Its ``vis_tready`` check starts at the fifth edge, which the interface
  allows, so a beat taken at the fourth edge and lost is caught only by
  the ``vis_lost`` check.
- At two and four terms only the bench runs. Mutants, coverage, the
  gate-level runs, synthesis and layout are at three terms only.
- The 32-bit counters are not run to their wrap, ``drain_tvalid`` between
  packets is checked only by the AXI4-Stream checker, and nothing measures
  the PLL's output period in the testbench (the throughput figure uses the
  nominal 888.9 ps).
- Scan shift and the four-state start-up are checked by scripts of their
  own, not by this testbench (below).

Own checks
----------

``make scan-shift LEVEL=...`` writes the level's netlist from its placed
database, shifts a pseudo-random pattern through every chain at once in
Icarus with the kit's cell models, and compares each ``scan_out`` with the
pattern delayed by the chain's length and inverted by its parity. It
passed on the tile and the front end (8 chains each) and on the top with
both partition netlists linked (48 chains). It failed, as it should, on
copies of the tile netlist with two chain links swapped and with one scan
input tied off. The LVT and SLVT cells are simulated as their RVT twins,
because the kit ships Verilog models for RVT only.

``make four-state`` runs the RTL in Icarus from an all-X start, applies
both resets until the PLL locks and checks the top's control outputs for
4,000 fabric cycles (run record "Four-state start-up of the RTL"). The
data outputs are checked only while their qualifiers are high, and in this
idle run they never are. ``make signoff`` and ``make ci`` both run it.

``make targets LEVEL=...`` measures on the final layout what sign-off does
not: partition utilization (judged on the placed database, which the core
is sized for, within 2 points of 52% for the tile and 54% for the front
end), the SLVT share (at most 35% of the cells), insertion delay and skew
of every clock at each corner, with a skew limit of 60 ps at the slow
corner, the slew at every pin of the clock network in both modes at every
corner (75 ps at slow, 60 ps at typical and fast), and at the top the PLL
keep-out ring, its routing blockage on M1 to M7 and VDDA reaching only the
PLL. ``make ir-split`` reads the three sign-off reports and holds each
partition's drop to 0.5% and the top's to 1.5%, on VDD and VDDA, with their
sum at most 2%. ``tests/targets_fail.sh`` shows every one of these items
failing on a bad input (tightened limits, a cell and a wire moved into the
keep-out, a tap on VDDA, reports with a drop too high or a figure missing).

``make flat-timing`` times the top flat in OpenSTA with both partitions'
routed netlists linked in place of their views, and each level's extracted
parasitics read onto its instances, in both modes at the slow and fast
corners, one session each. It fails on any negative slack, an unannotated
net, an unconstrained endpoint, or a PLL ``cfg`` pin without its setup and
hold check against the fabric clock. In shift mode the scan enable is freed
of its case analysis, because OpenSTA passes no clock edge through an ICG
whose test enable is held at 1; shift and capture paths are then both timed
at the shift clock. ``tests/flat_timing_fails.sh`` shows it failing on a
missing SPEF, tightened clocks, an unknown cell, a dropped net and missing
output delays.

The scripts that read final layouts are not part of CI, which stops at
placement; ``make signoff`` runs them, and the four-state check as well.
