Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each fault shown with a concrete failing case. A second reading added
DR-14 to DR-17. The top's clock trees and power grid, planned after the
second full pass, were read the same way (CR-01 to CR-13). Every row has been fixed in the specification, and each is
covered by the testbench run, assertion or flow check named. Runs are the
top-level testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Visibility A with TLAST issues at cycle 0 and B of the next subgrid
       issues at 16. B writes the banks while A's drain reads and zeroes the
       same rows, so B's taps leave in A's packet.
     - After a TLAST visibility the front end issues nothing until the drain
       and clear are done in every tile (``ctl_drain_done``).
     - ``subgrids``: two subgrids back to back with the input never empty,
       B at v_origin 10 and 0, both packets against the model.
   * - DR-02
     - high
     - The TLAST visibility has u_origin 29, so tile 0 owns no column of it,
       never writes, and the drain never starts.
     - ``bcast_last`` travels down every tile's pipeline whatever the drop
       decision, and ``ctl_last_done`` follows it out of the write stage.
     - ``subgrids`` and ``edges``: TLAST at u_origin 29, v_origin 25 and a
       corner overhang, 768 beats, DROPPED right.
   * - DR-03
     - medium
     - The next visibility's column taps and origin land while this one is
       still on the bus, so up to 20 of its 64 taps use the wrong tap or
       column.
     - Column taps, origins and TLAST are copied into a broadcast register
       when row 0 goes on the bus.
     - ``workload`` (back-to-back visibilities against the model).
   * - DR-04
     - medium
     - An AHB write to one word of a kernel entry overwrites the other 96
       bits, because the kernel macro has no write mask.
     - 128-bit staging register in the AHB slave. The word-3 write commits
       the entry in one table slot.
     - ``tables``: all four words written and read back while visibilities
       run at full rate, grid unchanged.
   * - DR-05
     - medium
     - A throughput figure taken from reset includes the clear and the
       drain and reads 16.08 to 16.43 cycles.
     - The figure is measured at the input port inside one subgrid with the
       FIFO full, over at least 1,000 intervals. Fill, drain and clear are
       reported apart.
     - ``workload`` prints ``FIGURE core_cycles_per_visibility``.
   * - DR-06
     - high
     - A fabric reset alone returns the input FIFO's write pointer to 0
       while the read side keeps its pointer, so old visibilities are
       gridded again.
     - Every crossing is reset by a handshake through the reset controller.
       Both halves are held and cleared before either is released. A fabric
       reset abandons the open subgrid.
     - ``fabric_reset``, ``core_reset``, ``reset_sweep``.
   * - DR-07
     - high
     - A core reset or lock loss at beat 300 of a packet drops TVALID
       without a handshake and the packet runs into the next one.
     - The output's fabric side holds the presented beat, then closes the
       packet to 768 beats with zero data and TLAST and sets
       ``drain_closed``. A fabric reset starts the next packet at beat 0.
     - ``core_reset``, ``lock_loss``, ``fabric_reset`` with the AXI4-Stream
       checker.
   * - DR-08
     - high
     - A core-side AHB access waits on the bridge when lock falls, and
       either completes with reset data or waits forever.
     - The slave is outside the core reset. A waiting access ends with
       ERROR within 8 fabric cycles, and the core side discards requests
       raised before its release.
     - ``core_reset``, ``lock_loss``, ``reset_sweep``.
   * - DR-09
     - medium
     - A fabric reset alone returns ``PLL_CONFIG`` to its default, so the
       PLL retunes and the core loses its subgrid.
     - ``PLL_CONFIG`` resets only when both resets are asserted together.
     - ``fabric_reset`` with a non-default setting, ``both_resets``.
   * - DR-10
     - high
     - The grid cut over the PLL leaves its shared VSS pins unconnected.
     - Only VDD is cut. VSS stays whole and reaches the PLL through its own
       via stack.
     - Floorplan check in CI, placement (unconnected supply), sign-off
       ``grid`` and ``lvs``.
   * - DR-11
     - high
     - With one source point per bump the top's IR drop reads about 2.5%,
       over its 1.5% share.
     - Each bump is modelled as its pad area on the M9 straps, with a VDD
       bump on each side of the PLL ring.
     - Sign-off ``ir`` at each level.
   * - DR-12
     - high
     - With every budgeted port registered behind its pin, HREADYOUT and
       TREADY can't follow the protocol at full rate.
     - The AHB address phase decodes into the first flops and HREADYOUT's
       next value (about 420 ps). ``drain_tready`` drives the output and
       read enables (about 520 ps). Outputs stay registered.
     - ``tables`` (AHB-Lite checker), ``backpressure`` (TREADY toggling
       every cycle), port timing in sign-off.
   * - DR-13
     - medium
     - An extra register in the front end makes the latency 15 cycles, and
       a check at the tile's ports alone still passes.
     - Each level asserts its own share in its RTL: front end 6, top 1,
       tile 7.
     - The three SVA assertions, active on every run.
   * - DR-14
     - high
     - A core reset in mid-subgrid clears the banks, the stream engine sends
       the rest of the subgrid, and a 768-beat packet holding only part of
       it goes out as good.
     - The input's fabric side tracks the open subgrid. After a loss of core
       service it discards beats through the subgrid's TLAST and sets
       ``vis_lost`` whenever accepted visibilities are lost.
     - ``core_reset``, ``lock_loss``.
   * - DR-15
     - high
     - A two-cycle loss of lock resets the core for less than the crossing
       handshake needs, so stale beats in the output FIFO start the next
       packet.
     - The core's reset flag stays set until it has seen the controller's
       hold rise and fall, and the controller goes round HOLD and RELEASE on
       any core event, so every loss of lock resets every crossing.
     - ``lock_loss`` (short loss during a drain with about 40 beats queued).
   * - DR-16
     - high
     - A fabric reset just after a TLAST visibility was issued lets the
       ``last`` flag reach the write stage, and the drain controller sends a
       packet of cleared data after the reset.
     - On a fabric reset the core stops issue, discards done reports for 48
       cycles while the issued visibilities leave the tiles, and then
       clears the tiles.
     - ``fabric_reset`` (reset right after a TLAST beat is taken).
   * - DR-17
     - medium
     - The fabric clock mux in the east strip sends the fabric clock across
       the die and back to the AHB slave, eating the 420 ps output budget.
     - The fabric clock mux is placed beside the ``fabric_clk`` pin on the
       west edge.
     - Floorplan check item ``fabric_clock_mux`` (seen to fail with a
       tighter limit), and sign-off's port timing and ``clocks`` check,
       whose budgets count from the mean clock arrival at the registers
       and so include the insertion delay.
   * - CR-01
     - high
     - Every fabric tap is delayed to the latest (about 360 ps at slow), the AHB slave's too, so an AHB output counted from the ideal edge misses its 420 ps by about 24 ps.
     - Port delays count from the mean clock arrival at the level's registers (sign-off's reference), which the specification now states under Budgets; the timing views carry the latency to the chip.
     - Sign-off ``slack`` on the top's AHB ports; ``make handoff-check`` (Liberty against timing at the ports).
   * - CR-02
     - high
     - The plan gave no measured drop for the new grid and no base voltage, and the old grid's figures add to 29 mV against 10.5 mV.
     - The Power section states the analysis at 0.7 V, the limit in mV and the measured figure of the new grid on the second pass's routed top (1.49% VDD, 1.43% VSS).
     - Sign-off ``ir`` on the top and ``make ir-split``.
   * - CR-03
     - high
     - No budget for hold at the partition boundary: a broadcast register that clocks 28 ps before its tile's input register at the fast corner needs about 65 ps of data delay against 23 ps.
     - The top's flow repairs hold on its side of every boundary path against the partitions' views, with 12 ps of margin after the tree and 18 ps on global routes; the taps are balanced so that launch and capture differ by the tap spread only.
     - Sign-off ``slack`` (hold, fast corner) on the top and flat timing in both modes.
   * - CR-04
     - medium
     - The 355 ps budget on each side of a partition port names no clock reference, so partition sign-off and flat timing could differ by the partition's insertion delay.
     - Budgets now states the reference: the mean clock arrival at the level's own registers, on both sides.
     - Flat timing across both levels.
   * - CR-05
     - medium
     - Taps balanced at the slow corner drift 24 to 46 ps apart at the fast corner, where buffer chains scale and wires do not.
     - The spread is a target at both corners. The flow balances and ``flow/checks/clock_taps.tcl`` measures at the slow corner only so far, so the fast corner rests on hold repair.
     - Hold at the fast corner in sign-off on the top; a fast-corner tap report is still to be written.
   * - CR-06
     - medium
     - In shift mode scan_clk reaches the core mux beside its pin and the fabric mux across the die, so the fabric flops clock about 100 ps (estimated 378 ps on the placed top) after the core flops and every crossing misses hold.
     - The flow delays the early mux's scan input until the flops of both clocks see the scan clock together, keeps that path from later repair; the match leaves at most one delay step between the two clocks' flops. The top's chains never cross between the clocks, and a lock-up latch stands where a chain changes clock branch.
     - Sign-off ``slack`` in shift mode, flat timing in shift mode, scan shift on the final netlist.
   * - CR-07
     - medium
     - The drop analysis draws a partition's current at one point per M6 pin, and the grid's middle strap pair answers that model rather than the chip.
     - None in the design: the pair is ordinary grid metal and lowers the real drop as well. The Power section states the model and what the pair is for.
     - Sign-off ``ir`` on the top.
   * - CR-08
     - medium
     - The top's grid below M7 was not stated, so the drain FIFOs' straps seemed to have no path to M7.
     - The Power section lists the top's M1 and M2 rails and its M5 (vertical) and M6 (horizontal) straps; the FIFOs' M5 pairs join the M6 straps.
     - Sign-off ``grid`` and ``macros`` on the top.
   * - CR-09
     - medium
     - The PLL's VSS pins, the VDDA feed point and the bumps near the ring were not placed in the plan.
     - The Power section states the VSS stack inside the ring, the VDDA feed point over the PLL and the array bumps left out of the ring.
     - CI floorplan check (VSS joined, no VDD in the keep-out, VDDA only at the PLL) and sign-off ``ir`` on VDDA.
   * - CR-10
     - low
     - Front-end utilization was 54% in Budgets and 52.8% in Floorplan.
     - Floorplan gives the target with its tolerance (2 points) and the placed figure of the current run.
     - ``make targets``.
   * - CR-11
     - low
     - The stated top outline, 345.60 x 231.12 um, is not 3:2.
     - The outline is 343.44 x 228.96 um, exactly 3:2 on the 2.16 um grid.
     - Floorplan check (aspect ratio).
   * - CR-12
     - low
     - No clock-slew limit, no front-end fabric insertion delay and no scan port delays were stated.
     - Clock trees and Budgets state them: 60 ps at typical (75 ps at slow in the tree), the views' insertion delays, and scan ports at 40% of the shift period.
     - ``make targets`` (clock slew at every pin of the tree).
   * - CR-13
     - low
     - The first cell count added to 112,284, not 112,300.
     - The Sizing figures were corrected.
     - None needed.
