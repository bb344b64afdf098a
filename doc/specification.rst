Lakeshore-GRD specification
===========================

Lakeshore-GRD is the visibility gridder of a radio-telescope imaging
processor. It takes calibrated visibilities, spreads each one over an 8x8
footprint with a separable anti-aliasing kernel, and adds it into a 32x32
subgrid for each Taylor term of a multi-frequency synthesis. Term ``t`` is
weighted by the ``t``-th power of the channel's fractional frequency offset.
When a subgrid is complete it is sent out and cleared in the same pass. The
chip carries 16 of these subsystems, each at one visibility per 16 cycles
of a 1.125 GHz core clock, so the chip grids 1.125 G visibilities/s.

The subsystem is built in ASAP7 as one top level, ``gridder_top``, with two
kinds of hardened partition: the front end ``gridder_frontend``, placed
once, and the accumulator tile ``gridder_tile``, placed four times. The
number of Taylor terms, ``TERMS``, is the sizing parameter (2 to 4). What is
seen at the ports and registers is in the interface document, which this
one does not repeat.

Data flow
---------

A visibility enters on the 128-bit AXI4-Stream input in the fabric clock
domain and crosses into the core domain through an 8-entry asynchronous
FIFO in the front end. The front end issues one visibility every 16 core
cycles. For each, it reads the Taylor weights of the channel and the kernel
entries of the u and v phases, forms the Taylor samples ``V_t``, then the
eight row products ``P_t[j] = V_t * Cv[j]`` of each term, and broadcasts
them with the column taps over 16 cycles to the four tiles.

Tile ``k`` owns the grid columns ``u`` with ``u mod 4 = k``, which is 8
columns by 32 rows. In every visibility it does 16 taps, one per cycle: the
two footprint columns that it owns, each over the 8 rows. Each tap multiplies
the row products of every term by one column tap and adds them into the grid
point. The grid of each term lives in two 128x64 register-file banks per
tile.

When the last visibility of a subgrid has passed every tile, the top's
drain controller steps the four tiles in lockstep through all points. Each
step reads one point per tile, sends the four points as one 256-bit beat,
and writes zero back. The beats cross to the fabric clock through four
64x64 two-clock register files and leave on the 256-bit AXI4-Stream output.

The AHB-Lite slave on the fabric clock holds the control and status
registers and carries table and counter accesses to the core clock.

Number formats
--------------

The arithmetic is fixed in the interface document (Gridding). The widths
follow from the operands: a Q1.15 weight or kernel tap has a magnitude of at
most 1.0, so

- ``V_t`` has a magnitude of at most 2^15 and fits 17 bits,
- ``P_t[j]`` is scaled by 2^1 (shift 14) and fits 18 bits, and
- each tap ``A_t`` is at most 2^19 in magnitude, so a grid point can take
  4095 positive or 4096 negative full-scale taps before it wraps at 32
  bits.

Every shift rounds toward minus infinity. The reference model
(``model/gridder_model.sv``) computes the same values.

Front end
---------

Input FIFO
~~~~~~~~~~

The FIFO holds 8 records of 73 bits (the 72 record bits and TLAST) in flops
written on the fabric clock. Its write and read pointers are 4-bit Gray
counts, each synchronized into the other domain by two flops. The storage
flops are the input registers behind the visibility pins. ``vis_tready``
is a flop. Its next value is 1 when the FIFO will have a free entry in the
next cycle and ``ctl_accept`` is 1, or when the input is discarding, and
never while ``ctl_fabric_reset_next`` is 1. The top drives both inputs from
the next cycle's state of the reset controller and the fabric reset
synchronizer, so ``vis_tready`` falls at the same edge at which the
crossing is held or the fabric domain enters reset.

Issue
~~~~~

A 16-cycle slot counter runs in the core domain. A visibility is popped
into the issue register (stage ``s0``) when the counter is at 0, the FIFO is
not empty, ``ctl_stop`` is 0, ``ctl_tiles_ready`` is 1 and no drain is
awaited. After popping a record with TLAST the front end awaits
``ctl_drain_done`` before it pops again. The counter then free-runs, so
issue cycles are 16 apart as long as records are available.

Pipeline
~~~~~~~~

The weight entry is read ahead of the kernel entries, so that the Taylor
products are ready when the kernel taps arrive. Every multiplier is split
into two stages: two 8-bit partial products of the 16-bit operand in the
first, their sum in the second.

=======  ===================  =============================================================
Stage    Kernel cycle         Work
=======  ===================  =============================================================
s0                            pop the FIFO into the issue register
s1                            weight table read at ``channel``
s2                            weight data registered (``w1``, ``w2``)
s3                            ``V*w1``, ``V*w2`` and ``w1*w2``, first stage
s4       K0                   second stage: ``V_1``, ``V_2``, ``T_3`` registered; kernel read at ``u_phase``
s5       K1                   ``V*T_3`` first stage; kernel read at ``v_phase``; ``Cu`` registered
s6       K2                   ``V_3`` registered; ``Cv`` registered
s7       K3                   ``V_t * Cv[0]`` first stage
s8       K4                   ``P_t[0]`` written to the row-product file
s9       K5                   row 0 loaded into the bus output register
s10      K6                   ``c = 0`` on ``bcast_*``
=======  ===================  =============================================================

Row ``j`` follows row 0 by ``j`` cycles, and rows 0 to 7 are put on the bus
again for slot 1 in cycles 8 to 15. The row-product file holds 8 rows for
every term. Row ``j`` of the next visibility is written 16 cycles after
row ``j`` of this one, later than its second use, so the file needs no
second copy.

``Cu``, ``u_origin``, the row origin and TLAST are copied into a broadcast
register when row 0 is loaded into the output register. The issue register
of the next visibility changes in the meantime, and the broadcast register
keeps the bus consistent for all 16 cycles.

Tables
~~~~~~

The kernel table is one ``fakeram_256x128`` and the weight table one
``fakeram7_256x32``, both single-port on the core clock. A visibility uses
the kernel table in K0 and K1 and the weight table in ``s1``. In every
other cycle a table request from the bridge is served, so a request waits
at most 2 cycles and a visibility never waits for one. The read data is
registered and acknowledged on ``tbl_ack``.

The front end also counts dropped taps and issued visibilities. The
dropped count of a visibility is ``64 - columns_in_range * rows_in_range``.

Tile
----

Ownership
~~~~~~~~~

Tile ``k`` handles column ``u = u_origin + i_k + 4*s`` in slot ``s`` with
``i_k = (k - u_origin) mod 4``. Within the tile a column is known by
``u[4:2]``. The point ``(row, u)`` of term ``t`` sits in bank ``2*t + u[2]``
at address ``{row[4:0], u[4:3]}``. Slot 0 and slot 1 of one visibility
differ in ``u[2]``, so they use different banks.

Pipeline
~~~~~~~~

Cycle ``c0`` is the cycle in which a broadcast cycle is at the tile's ports.

=======  =============================================================================
Stage    Work
=======  =============================================================================
c0       input register
c1       column, range check, bank and address; select ``Cu[4*s + i_k]``
c2       tap multiply, first stage (two 18x8 partial products per part and term)
c3       tap multiply, second stage: ``A_t`` registered
c4       bank read at the tap's address
c5       read data registered; forwarding compare
c6       add: ``sum <= (forward ? forwarded : read) + A_t`` for each of the ``2*TERMS`` lanes
c7       bank write of ``sum``
c8       history
=======  =============================================================================

A tap that is out of range, or that arrives while the bus is idle, flows
down the pipeline as a bubble: it reads and writes nothing and matches
nothing.

Accumulate loop
~~~~~~~~~~~~~~~

The add in ``c6`` is the one-cycle loop: a 32-bit adder and a 4-input
forwarding mux, flop to flop, repeated for every lane. The bank is read in
``c4`` and written in ``c7``, so three taps can be between the read and the
write of one point. A tap in ``c5`` is compared with the taps in ``c6``,
``c7`` and ``c8``, on bank and address, and the result is registered:

============================  =====================================  ===============================
Match in ``c5`` against       Distance of the earlier tap            Operand taken in ``c6``
============================  =====================================  ===============================
tap in ``c6``                 1 cycle                                sum register
tap in ``c7``                 2 cycles                               sum, delayed by 1
tap in ``c8``                 3 cycles                               sum, delayed by 2
none                                                                 registered bank read data
============================  =====================================  ===============================

The nearest match wins. A tap 4 or more cycles behind reads the bank after
the earlier write has landed. Since the tap in ``c8`` was written in the
same edge as the later tap's read, the bank's read-during-write behaviour
is never relied on. The taps flow every cycle, so the history empties by
itself when the bus is idle, as it is during a drain.

Drain and clear
~~~~~~~~~~~~~~~

A drain step at the ports in cycle ``d0`` is registered, reads its bank in
``d1``, registers the read data into ``drain_lane`` in ``d2`` while writing
zero to the same point, and shows ``drain_lane_valid`` in ``d3``. A clear
writes zero to every address of every bank at once, one address per cycle,
in 128 cycles.

``ctl_last_done`` is raised in the cycle after the TLAST cycle leaves
``c7``, whether or not its tap was dropped, so a footprint that misses the
tile entirely still ends the subgrid.

Top
---

Broadcast and drain distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top adds one register stage on each of the four broadcast branches,
placed in the middle channel, so that all tiles see a broadcast cycle
together. Drain steps get one register stage on the way out, and the lanes
one on the way back, so a step's beat reaches the FIFO write 5 cycles after
the step leaves the controller. The lane registers stand in the drain
channel under the column of the tile that drives them, so the lanes leave
the tiles' pins in the middle channel straight down over the south tiles
on M7, and run east to the FIFOs in the drain channel.

Drain controller
~~~~~~~~~~~~~~~~

The controller keeps a done flag per tile. When all four are set it clears
them and issues steps 0 to 767 in term, row, column group order, one per
cycle while credits allow. A step is issued only while the FIFO entries in
use, as seen through the synchronized read pointer, plus the steps in
flight are under 64. When the last lane has been written it pulses
``ctl_drain_done`` to the front end.

Output
~~~~~~

Lane ``k`` of each beat is written to drain FIFO macro ``k`` at the write
pointer. The fabric side reads all four macros at the read pointer into a
staging register and then into the 256-bit output register. ``drain_tready``
drives the output register's load enable and the read enable of the macros
directly, which leaves it about 520 ps. The beat count (0 to 767) runs on
the fabric side and makes ``drain_tlast``.

AHB slave and bridge
~~~~~~~~~~~~~~~~~~~~

The address-phase inputs decode into the first flops and into the next
value of ``ahb_hreadyout``, which leaves them about 420 ps. Fabric-side
registers answer with no wait state. The read data register loads the
addressed register's value, gated only by the size and alignment check and
by ``ahb_hwrite``. That value is zero everywhere but at the registers that
answer at once, so the decode of the rest of the address map (tables,
unmapped space, core service) stays off its 32 bits. For a core-side access the slave
raises a request level with held address, data and select. The bridge's
core half synchronizes it, presents it on ``tbl_*`` and, after ``tbl_ack``,
raises an acknowledge level with held read data. The fabric half
synchronizes that, ends the transfer and drops the request, and the core
half then drops the acknowledge. The slave and the bridge's fabric half
are reset by the fabric reset only.

Reset controller
~~~~~~~~~~~~~~~~

A controller in the fabric domain runs the reset handshake of every
crossing. It has three states:

=========  ===================================================================  ========================================
State      Outputs                                                              Leaves to
=========  ===================================================================  ========================================
HOLD       crossings held in both domains; core reset requested if a core       RELEASE when the fabric reset has ended,
           event (``core_rst_n`` or ``lock`` low) was seen during this HOLD     ``core_rst_n`` and ``lock`` are high and
                                                                                the core acknowledges the hold
RELEASE    core-side hold and core reset request dropped; fabric side held      RUN when the core's acknowledge falls;
                                                                                HOLD on any event
RUN        nothing held                                                         HOLD on a fabric reset, ``core_rst_n``
                                                                                or ``lock`` low, or a core acknowledge
=========  ===================================================================  ========================================

The fabric reset puts it in HOLD. In the core domain, a flag ``core_down``
is set by the synchronized ``core_rst_n`` or ``lock`` being low, or by the
controller's reset request, and it is cleared only after the core has seen
the hold rise and fall again. ``core_down`` is the core domain's reset. The
core's acknowledge is ``core_down`` or the synchronized hold, registered.
This closes the loop in every case: a short glitch of ``lock`` that only
the core sees still sets ``core_down``, which the controller sees as an
acknowledge in RUN, so it goes round HOLD and RELEASE and lets the core go
only when both halves of every crossing have been cleared.

When the core domain sees the hold without ``core_down`` (a fabric reset
alone), it abandons the subgrid: ``ctl_stop`` stops issue, the drain is
stopped, done reports are discarded for 48 cycles while the issued
visibilities leave the tiles, then ``ctl_clear`` clears every tile and
``ctl_drain_done`` releases the front end.

Clocks
------

=============  ========================================  =========  ===========================================
Clock          Source                                    Period     Reaches
=============  ========================================  =========  ===========================================
core_clk       ``u_pll/clk_out`` through the core mux    888.8 ps   front end core side, tiles, drain write side,
                                                                    bridge core half
fabric_clk     port, through the fabric mux              1000 ps    FIFO write side, AHB slave, PLL control,
                                                                    drain read side, output
ref_clk        port                                      10 ns      ``u_pll`` only
scan_clk       port                                      10 ns      every register when ``test_mode`` is 1
=============  ========================================  =========  ===========================================

Core and fabric clocks are asynchronous. The crossings are the two FIFOs,
the bridge handshake, the reset-state and reset synchronizers, and the
lock synchronizer. The fabric clock mux sits beside the ``fabric_clk`` pin
on the west edge, so that the AHB slave and the input FIFO get a short tree
and the output budgets are not eaten by a trip across the die. The core mux
sits beside the PLL.

The PLL's ``cfg[15:0]`` pins need 150 ps setup and 40 ps hold against the
fabric clock at its ``cfg_clk`` pin, and ``lock`` is valid 300 ps after that
edge. ``PLL_CONFIG`` is placed beside the PLL and drives the pins from
flops. A write is staged beside the AHB slave in its data phase and reaches
the register, and the pins, one fabric cycle later, so that no path runs
from the AHB pins across the die within a cycle; a read in that cycle
returns the staged value. The register loads through a clock gate whose
enable is the commit of a staged write or the reset of both domains, so its
flops have no load-or-hold path. A load-or-hold mux would share its logic
with the read-back in synthesis, and each bit would then cross the die
twice within a fabric cycle.

Clock trees
-----------

Inside the partitions the tree builder balances each clock from the clock
pin, with the macros' clock pins taken off its macro tree and hung on the
nearest register leaf, so that a table or bank is clocked at the depth of
the flops around it. Each partition's view gives the latency from its clock
pin to its flops (``max_clock_tree_path``), about 190 ps in the tile and
210 ps (core) and 140 ps (fabric) in the front end at the slow corner.
The views carry no on-chip variation on the partition's own paths, since
``write_timing_model`` leaves the derates out, so the top reads a setup
check at a partition input more loosely than flat timing does: 35 to
48 ps at the front end's ``core_rst_n`` pin, behind which 300 ps of the
front end's logic run to a clock gate. The top's ECO therefore gives
paths from its registers into partition inputs faster threshold flavours
up to 60 ps of setup slack at SS, on cells with 20 ps of hold to spare,
and its slew step counts a partition input's setup slack less those
60 ps.

At the top a tree built on straight-line estimates does not survive
routing. Only vertical M7 crosses a partition, so every horizontal stretch
of a clock net must run in a channel, and routed trunks end up with
hundreds of picoseconds more skew than the tree builder plans. The top
therefore builds its own trunks along the channels, and the tree
builder grows only the registers' leaves below them:

* **Core clock.** From ``u_pll/clk_out`` through the core clock mux beside
  the PLL, a trunk of ``BUFx16f`` buffers every 80 um runs down the east
  strip to the middle channel, west along it past the two pairs of tile
  clock pins (each pair faces the channel at one x position), and up the
  channel between the front end and the tiles to the strip above the front
  end, over the bridge's core half and the front end's ``core_clk`` pin.
* **Fabric clock.** From the fabric clock mux beside ``fabric_clk``, a
  trunk passes the AHB slave, the bridge's fabric half and the front end's
  ``fabric_clk`` pin, turns down the channel west of the tiles and splits:
  one branch runs east along the middle channel and up the east strip to
  the PLL configuration register and ``u_pll/cfg_clk``, the other east
  along the south strip to the drain FIFOs and the output register. A
  trunk buffer stands at the split itself, because a branch taken from
  the next buffer along would load that buffer with the other branch's
  wire and push the buffer after it over the clock slew limit.

Every sink hangs on a tap at its nearest trunk buffer. The partitions' clock
pins get tap buffers of their own. The top's registers get one tap buffer
per trunk buffer, and below it the tree builder grows their leaves
(clusters of 20 within 40 um), clock gates and gated nets included. The
drain FIFOs' write and read clocks and the PLL's ``cfg_clk`` hang on the
nearest register leaf of their own clock, so they sit at the depth of the
registers that talk to them.

Below a register tap the tree builder grows one tree for the registers, one
for the clock gates, and one below each gate, without balancing them
against each other. After routing the branches of one tap can lie up to
about 140 ps apart, the register tree early and the gated trees late. Each
branch (a clock gate, or a buffer with only registers below it) is
therefore first delayed to the latest branch of its own tap by a chain of
``BUFx4`` buffers ahead of it, in two rounds. Each tap is then delayed to
the latest tap of its clock by a chain of ``BUFx4`` buffers ahead of its
tap buffer, in two rounds. The timing repair after the tree can clone a
register tap for a clock gate far from it, and the clone takes the tap's
input ahead of the tap's delay chain, so every register below the clone
would arrive early by the length of that chain. The ECO therefore renames
such a clone as a tap of its own before it balances the taps. A register
tap's latency is the mean arrival at its clock pins; a partition tap's is
the arrival at the pin plus the view's insertion delay, so that a
partition's launch and the top's capture on the broadcast, drain lanes,
table access and control line up. The tap latencies must lie within 25 ps
of each other per clock after the tree is built and within 50 ps after
routing.

A register that the tree builder leaves at the end of a long leaf wire,
with more than 95% of the clock slew limit at its clock pin, gets a
``BUFx4`` of its own beside it before the last legalization. The core
reset's lock synchronizer is such a register: placement puts it between
the north tiles, on the way from the PLL's ``lock`` pin to the reset
controller, about 100 um from any register tap.

Clock nets at the top are routed on M4 to M7, and the tree is built on
estimates with M5's resistance and capacitance. The routed tree matches the
timed one only where the trunks find room in the channels. The broadcast
and the drain lanes together would put about 500 horizontal wires in the
10 um middle channel, and the global router would then send clock nets
round the tiles. The lanes therefore run in the drain channel, which leaves
the middle channel about 200. The clock slew limit is 60 ps at every pin of
the tree at the typical corner; the tree is built to 75 ps at the slow
corner. The tap spread is a target at the slow and the fast corner alike,
since buffer chains and wires scale differently.

In shift mode ``scan_clk`` reaches the core mux beside the scan pins and
the fabric mux across the die. ``scan_clk`` and ``test_mode`` get trunk
buffers of their own every 80 um along the fabric trunk's channels to the
fabric mux, since repair buffers alone leave these wires on M2 and M3
far over the slew limit. The first of them stands 40 um from the pin,
because the pin's own driver can't hold the clock slew limit over a whole
80 um step. Since every tap of a clock is balanced to
its latest, the flow delays the early mux's scan input until the flops of
both clocks see the scan clock together, and keeps that path from later
repair. The match leaves at most one delay step (about 20 ps) between the
two clocks' flops in shift mode at the slow corner. At the fast corner the
fabric side, mostly trunk wire, gains less than the core side's buffers,
and the core flops end up tens of picoseconds ahead of the fabric flops.
The input ports' budgets count from the mean over both, so that offset
would make the AHB inputs into the slave miss hold in shift. The ECO
therefore matches the two means again at FF on the extracted parasitics,
with delay buffers on the core mux's scan input, which only shift mode
uses.

The routed tree is not quite the estimated one, since routing moves the
taps apart again. The ECO stage therefore balances the branches and then
the taps again on the extracted parasitics. In shift mode the two trees
share no clock path below the scan clock's split, about 800 ps of it at the
slow corner, so the 5% derates alone take about 80 ps from the hold slack
of every crossing between them, more than a synchronizer's short data path
has. Each crossing with less than 25 ps of hold gets ``HB4xp67`` delay
cells on its first input after the launching register, which carries only
paths from that register. The 25 ps threshold leaves room for the rest of
the ECO, which moves the trees after this step. The fabric mux's scan input
gets no delay, since every picosecond added to the fabric tree's clock path
costs the input ports a tenth of one in hold. Sign-off holds ``scan_en`` at
1 in shift, so only flat timing times its hold, from the mean over the
flops of both levels, and the drain output registers, late on the fabric
tree, would miss it by about 30 ps at FF. An ``HB4xp67`` therefore stands
between the ``scan_en`` port and its tree, where the shift budget's 4 ns
leaves setup to spare. The input ports lose about 30 ps of hold slack in
shift against function for the same reason, so each register or macro
endpoint of a fabric or scan input with less than 60 ps of functional hold
slack at FF gets buffers. Every other macro pin with less than 50 ps, and
every other endpoint with less than 15 ps, at FF on the extracted wires
gets them too, since the ECO's hold repair works on placement estimates,
and a macro pin can read up to about 35 ps less hold in sign-off than here.
The buffers go ahead of the pin nearest the endpoint along its hold path
whose own setup slack at SS pays for them (25 ps a ``BUFx2`` and 20 ps to
spare), since the AHB address-phase registers are also ends of long decode
paths and take none at their D pins. Where no pin pays for them all, the
pin that pays for the most takes what it can. Each of four rounds times the
endpoints again and pads the path that is now the worst, because an
endpoint reached by several short paths still has the others short once one
is padded (``index_q[6]``, for example, is reached through both inputs of
its decode gate). An endpoint whose hold path passes a pin that another
endpoint pads in the same round waits for the next round, except in the
last, since each pin's setup slack pays only for its own buffers. Without
this rule the drain FIFOs' read enables, which share an inverter, could
take buffers both ahead of it and behind it in one round and spend the same
setup slack twice. Partition pins are left out, since the port buffers fill
the rows along the front end's edge.

Hold buffers from earlier repair can sit where a setup path shares the
wire. At the start of the ECO, every hold buffer on a path within 50 ps of
a setup miss at SS is taken out and its loads joined to its input net
(a ``BUFx2`` on an AHB address input, for example, costs the paths into
the slave's read data register about 34 ps). A hold buffer on an input port's
own net stays, since the route stage's repair can have taken out the
port's input buffer, and sign-off wants a buffer at every port. The ECO's
hold repair must then
delay the short paths on their own branches, so it may not touch the nets
of paths within 15 ps of a miss, nor the input ports' nets and their port
buffers' nets on paths within 50 ps, since a buffer there delays every
branch of the port. A buffer on a setup path within 15 ps of a miss that drives 24 loads
or more gets a twin beside the half of its loads on one side, with the
same input (``drain_tready``'s enable buffer into the 72 data gates of the
output register is such a buffer).

The ECO's hold repair works on placement estimates, the clock nets
included, and can put buffers on a path that has hold to spare once it is
extracted. The routed ECO is therefore extracted once more, and threshold
flavours are swapped on the extracted wires, which needs no new routing.
The driver of a net with a load still over 304 ps (95% of the limit) takes
a faster flavour, which drives harder in the same layout, if its own hold
slack stays at 35 ps or more. A cell on a path with less than 15 ps of
setup slack at SS takes a faster flavour on the same condition. Then a port
endpoint under 35 ps takes slower flavours along
its hold path while each cell keeps 8 ps of setup slack and its output
slew stays under 288 ps, and so does every other endpoint under 10 ps,
macro pins included, since a path can lose more than 30 ps of hold
between the ECO's estimates and the routed wires. The 15 ps guard covers
the picoseconds by which sign-off reads port paths below the flow. The
port budgets count from the register nearest the mean clock arrival,
which sign-off picks at each corner alone and the flow with both corners
loaded, and the two readings of one AHB address path can differ by more
than 10 ps.

Once the ECO's cells are placed, every signal wire is taken off and the
detailed router wires the whole top again on the global routes, since a
router given only the changed nets can stop on pins that no change has
touched. After the incremental global route, every net whose pins are
where they were gets its old global route back, since that route also
moves untouched nets down to M2 to M4, where clock trunk nets break the
60 ps clock slew target at typical and long signal nets go over the slew
limit. The nets that the ECO changed are routed with the stock layer
assignment, because layers by resistance would make the rerouted
crossings faster and cost them their hold in shift.

The incremental global route wires every changed net again from nothing,
and where the route stage left a channel full it sends the net round the
tiles, even when its pins lie close together. A broadcast stage's clock net
with 17 pins within 37 by 3 um of the middle channel can go up to the north
edge and make that stage's registers hundreds of picoseconds late. A net
whose pins are not those of the route stage, whose pins lie within 200 um
(half the perimeter of their box) and whose new global route reaches more
than 20 um outside their box therefore gets one guide over the box, grown
by 2 um, on each layer from M1 to M7, and the detailed router finds its
tracks there.

Between the setup and the hold swaps, the routed core tree is trimmed to
50 ps of register skew at SS, 10 ps inside its 60 ps target, so that the
hold swaps see the new clock arrivals. The latest core registers can sit
behind a long clock wire that no swap can make shorter, as the drain
controller's write pointers do behind the wire that they share with the
FIFO macros' clocks, so the trim delays the earliest registers instead.
Each buffer between the earliest
register and its clock gate is a candidate, the highest first, so that a
whole subtree moves together, and it takes the next slower flavour. The
swap is kept if the skew does not grow, the subtree's earliest register
arrives later, the subtree's registers keep 20 ps of setup from their
outputs and 10 ps of hold into their inputs (or lose none where they had
less), and the clock slew at its loads stays under 60 ps at SS. Otherwise
the next candidate down is tried, and the step ends when none is kept.

The script
``flow/checks/clock_taps.tcl`` reports every tap's latency, the skew and
insertion delay at the registers and the worst clock slew, on placement
estimates, global routes or extracted parasitics, and the run records keep
the planned tree beside the routed one.

Test
----

Every functional flop is a scan flop (``SDFHx1_ASAP7_75t_R``), stitched by
placement into chains of at most 500 flops within one level. The level's
chain count is 8, so each level can hold 4,000 flops. Clock gates are
``gridder_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` with the test
enable on ``scan_en``. Synchronizer flops are kept out of the chains, and
the reset synchronizers are bypassed when ``test_mode`` is 1.

At the top each clock domain has its own chains (core 0 to 4, fabric 5 to
7), and where a chain passes from one branch of its clock tree to another
(a clock gate's tree and the register tree) a ``DLLx1`` lock-up latch,
open while the launching clock is low, holds the bit for half a cycle. The
latch stands beside the flop that launches into it, so that it shares that
flop's leaf of the tree. It opens on the falling edge, which reaches the
leaves about 70 ps after the rising one at SS, so beside its flop it would
open up to about 115 ps after the earliest registers' rising edge. After
routing, the ECO therefore hangs each latch on the net up the tree, driven
by a clock buffer, whose falling edge comes nearest its launching flop's
rising edge. An earlier latch still closes before the flop's next bit
arrives, and its half-cycle path into the next chain gains the time. In
functional mode each scan data port is timed
against the clock of its chain's flops (port budgets document).

Memories
--------

==================  ========================  ==================  ====================  ===========================
Use                 Macro                     Count               Clocks                Wrapper
==================  ========================  ==================  ====================  ===========================
kernel table        ``fakeram_256x128``       1                   core                  ``gridder_kernel_ram``
weight table        ``fakeram7_256x32``       1                   core                  ``gridder_weight_ram``
grid banks          ``fakeregfile_128x64``    2 x TERMS per tile  core on both ports    ``gridder_bank_ram``
drain FIFO          ``fakeregfile_64x64``     4                   write core, read      ``gridder_drain_ram``
                                                                  fabric
==================  ========================  ==================  ====================  ===========================

The kit's views of these macros are typical only, so they get a 10% derate
and every figure that rests on them is an estimate. Their read data is
taken to be valid only in the cycle after a read, so every read is
registered.

Latency budget
--------------

Kernel-table read to grid write in the farthest tile:

=====================================  ======
Step                                   Cycles
=====================================  ======
kernel reads (u, v)                    2
row product, two stages                2
row-product file to output register    1
front-end output register              1
top register stage                     1
tile input register                    1
column select and tap multiply         3
bank read to add                       2
write                                  1
total                                  14
=====================================  ======

Each level asserts its own share in its RTL (front end 6, top 1, tile 7).

Throughput
----------

The front end issues every 16 cycles and nothing in the pipeline stalls, so
the rate is one visibility per 16 core cycles for any coordinates and any
table traffic. Only a drain and a clear pause the input. The testbench
measures ``core_cycles_per_visibility`` at the input port inside one
subgrid, once the FIFO is full, over at least 1,000 intervals.

Sizing
------

``TERMS`` was set from the cell counts of the first full-size synthesis and
placement (run record "First placement of every level"). With three terms
the subsystem placed 112,284 cells there (tile 19,278 four times, front end
27,291, top 7,881, taps not counted). The other sizes were synthesized
once, with an earlier four-slice multiplier: 90,045 cells for two terms and
170,996 for four, against 129,397 for three. Scaled to the placed count of
three terms, two terms give about 78,000 placed cells and four about
148,000. Three is the nearest to the 118,000 of the requirements, so
``TERMS`` stays at 3, with 30 macros, a broadcast of 190 bits and a drain of
768 beats.

The routed levels of the seventeenth pass's clean-checkout run of
38d7bd7 (run record "Seventeenth pass", run D) place 129,837 cells, taps,
fillers and macros not counted: tile 21,059 four times, front end 33,080
and top 12,521. That is 16% over the first count and 10% over the 118,000
of the requirements. The first count
was taken at placement, before the clock trees and hold repair. In the
second full pass, whose routed databases held 127,367 cells, the hold
buffers alone came to 2,565 cells in a tile, 2,972 in the front end and
2,495 at the top, and the clock-tree buffers to 255, 499 and 361, about
17,600 cells in all, more than the whole growth of 15,083 up to then.

Floorplan
---------

Every size below is derived by the floorplan scripts from the synthesized
area and the utilization target, so these figures are the current run's.

========================  ====================  ===========  ============================================
Level                     Die (um)              Utilization  Placement
========================  ====================  ===========  ============================================
gridder_tile              94.18 x 95.04         52.3%        six banks in facing pairs along the south
                                                             edge, pin edges toward a 10 um channel;
                                                             every signal pin on the north edge
gridder_frontend          74.74 x 149.04        52.8%        kernel and weight RAMs facing the logic;
                                                             visibility pins west, broadcast east
gridder_top               343.44 x 228.96                    3:2 outline, see below
========================  ====================  ===========  ============================================

Utilization counts cells, taps and macros over the core, as sign-off does.
The floorplan scripts size each partition's core for its target within 2
points (tiles 52%, front end 54%), and the table gives the placed figure.
The partitions' outlines are fixed.
At the top, the front end stands 2.16 um in from the core's west edge,
with the AHB slave above it. The strip of rows between the edge and the
front end takes the visibility ports' buffers beside their pins. Its rows
hold 16 free sites between their end taps, so a buffer that timing repair
sizes up there is sized down again to the widest that fits (``BUFx10``)
before each legalization. The four tiles form a quad with 10 um channels, the north row
mirrored about the x axis so that every tile's pins face the middle
channel, which carries the broadcast. The drain channel under the quad
(23.8 um) holds the drain lane registers, fenced in its upper 8 um under
each tile column, with the fabric trunk along its middle. The east strip
holds the PLL in the north-east corner inside its 4 um keep-out ring, the
core clock mux and the PLL configuration register fenced beside the PLL's
pins, and the four drain FIFO macros and the output register in the
south-east, over the drain pins, which take the south edge under the east
strip. The fabric clock mux is fenced beside the ``fabric_clk``
pin on the west edge. Scan pins are on the east edge below the PLL, and
``ref_clk`` on the north edge above it.

The keep-out ring has a placement blockage, cut rows and routing blockages
on M1 to M7, with corridors only at the PLL's own pins.

The top routes signals on M2 to M7, and its global router assigns layers
by resistance, so that the long nets in the channels take M4 to M7. With
the default assignment, nets that cross the channels run on M2 and M3 and
end over the slew limit.

A net that runs across a row of tiles must go round them, since only M7
passes over a partition. Where the channels are full the router takes the
strip between the north tiles and the die's edge, or the tiles' own
margins, and such a net is routed at two to four times its pins' distance
on M2 and M3, far over the slew limit. Repair on estimates does not see the
detour. The ECO therefore reads each net's routed wire, and a net with load
pins over 288 ps at SS (the libraries' 320 ps less 10%) whose loads stand
within 20 um of one another gets a ``BUFx4`` every 80 um of its own route,
at the first place past each step where a cell can stand, on the wire or up
to 6 um beside it. Where the route runs on over a partition or the die's
edge, the buffer goes at the last place before it. Nets between the west
control block and the east strip run 200 um along the strip above the north
tiles, where the one place for a buffer is the gap between the two tiles,
1 um below the wire. Before any of that, every buffer with 24 loads or more
and a load over 240 ps (three quarters of the limit) gets a twin as above,
which adds no stage. A buffer that drives loads spread further apart takes
the next size up, and a ``BUFx16f`` or ``BUFx24`` with 24 loads or more
gets a twin. Any other driver of spread loads (a partition pin, a gate, or
a buffer with a load over 1.5 times the limit, whose long wire a larger
driver does not shorten) gets a chain along the route to each load that is
over, which takes that load alone. A partition pin whose net is over also
gets a ``BUFx8`` beside it that takes every load left on the net, since
partition pins, such as the front end's broadcast pins, drive weakly. All
of these cost their paths time, so a load is split off only where it has
15 ps and 30 ps a buffer of setup slack at SS (a higher price per buffer
would leave long nets with over 100 ps of slack unmended), and a buffer is
enlarged only where its loads and its input have 15 and 20 ps. A net whose
slack pays for fewer buffers than its route needs takes as many as it pays
for, spread along the route, and a buffer whose slack pays for none takes
the next size, which speeds its wire as well. A net whose route reaches
more than 20 um outside its pins' box with less than 15 ps of setup slack
at a load is split by ``BUFx12f`` buffers instead of ``BUFx4``, since a
chain of ``BUFx4`` along such a detour costs the path more than it has.
Guides that pull the net back over its pins' box are not used, because the
channel there is full and the detailed router can't clear the violations
they cause. A net whose loads have 100 ps of setup slack or more is mended
from 240 ps (three quarters of the limit), since the route after the ECO
can move a net's slew by up to a tenth. A load over 480 ps (1.5 times the
limit) is split off whatever its slack, since the wire that a split
shortens costs it more than the buffers add. The router then wires the
pieces again.

Power
-----

Partitions have M1 and M2 rails, M5 straps (3.24 um pitch in the tile,
5.4 um in the front end) and M6 straps at 5.4 um, and carry their supply
pins on M6. The top reaches those pins from M7 and feeds
M7 from an M8 and M9 mesh under the bumps. VDD is cut over the PLL and its
ring on every layer. VSS stays whole and drops onto the PLL's M7 VSS pins.
Inside the PLL outline the M8 and M9 straps belong to VDDA, which reaches
the PLL's four VDDA pins and nothing else. The 2% drop limit is split as
0.5% inside each partition and 1.5% at the top.

==========  ==========================================================  =======================
Layer       Straps (per rail)                                           Vias below
==========  ==========================================================  =======================
M7          over a partition, a VDD and VSS pair 0.176 um apart every   V6 at a 78 nm cut pitch
            5.4 um, one pair straddling the partition's middle;
            elsewhere 0.544 um at 5.4 um
M8          2 um at 6 um                                                V7 at 78 nm
M9          2 um at 8 um                                                V8 at 114 nm
==========  ==========================================================  =======================

M7 straps are 0.544 um wide, the widest in the kit's width table, so M7 gains
only by pitch. M8 and M9 are at the kit's 2 um width limit with the 1 um
spacing of wide metal. The M9 pitch divides the 40 um bump pitch, so every
bump column lands on a strap of its rail. The cut pitches keep the 45 nm V6
and V7 spacing and the 57 nm V8 spacing. The drain FIFOs draw their supply
through M4 rails, so each gets four M5 pairs of its own at 1.8 um, as the
tile's banks do.

Sign-off's drop analysis runs at 0.7 V, so the top's 1.5% is 10.5 mV and a
partition's 0.5% is 3.5 mV. The grid meets both limits with little room
(integration notes, IR drop).

Below M7 the top has M1 and M2 rails and M5 (vertical) and M6 (horizontal)
straps at 5.4 um, like the front end. The M8 VSS straps cross the PLL
whole and drop onto its M7 VSS pins by V7 vias (the ring's routing
blockage holds signals only). Over the PLL the VDD straps of M8 and M9 are
handed to VDDA, fed from one point on M9 over the PLL's middle. Array bumps
whose pads would touch the ring are left out, and a VDD bump stands west
and one south of the ring.

The drop analysis draws a partition's whole current (87 mA for a tile) at
one point in the middle of each of its M6 pins. All of it flows through
the M6 between that point and the nearest strap, and about 5 um of M6
would take more than the top's whole 10.5 mV. The M7 pair on each
partition's middle line therefore gives each rail a strap 0.36 um from
that point, and the rest of the drop is the mesh
carrying the current sideways to the bump columns.

Bumps stand every 40 um per rail, the VSS array 10 um east and 20 um north
of the VDD array, each modelled
for the drop analysis as points every 4 um on the M9 straps under its 16 um
pad, with a VDD bump on each side of the PLL ring. The top VSS row would
otherwise stand 41 um below the north edge (VDD 21 um), so VSS also has bumps
on that edge, between the VDD bumps of the top row.

M7 is the only layer on which the top routes over a partition. A track is
counted as supply when a 32 nm wire on it would come within 72 nm of a strap.
The routed top uses few of the rest:

=================  =========  =============  ===========  ========================
Partition          M7 tracks  Supply         Free         Used by the top's nets
=================  =========  =============  ===========  ========================
tile (each)        1,471      378 (25.7%)    1,093        at most 18 (``u_tile3``)
front end          1,168      290 (24.8%)    878          none
=================  =========  =============  ===========  ========================

The 10 um channels between the partitions keep 110 to 114 of their 155 M7
tracks.

Budgets
-------

===========================  ==================================================
Item                         Figure
===========================  ==================================================
cells, placed                129,837: tile 21,059 four times, front end
                             33,080, top 12,521
utilization                  tiles 52%, front end 54%
SLVT share                   at most 35% of the cells of each level
setup uncertainty            27 ps core, 30 ps fabric
hold uncertainty             10 ps
derates                      5% on cells and nets, 10% on typical-only macro and PLL views
corners                      SS 0.63 V 100 C for setup, FF for hold as well
latency, kernel to grid      14 core cycles
throughput                   16 core cycles per visibility
===========================  ==================================================

Partition ports are registered at both ends, so each side of a partition
boundary gets 40% of the period (355 ps at the core clock). Every port
delay, at a partition and at the top, counts from the mean clock arrival at
the level's own registers, which is where sign-off sets the reference, so
a level's insertion delay is not charged to its ports. The timing views
carry each level's latency to the level above. Scan ports are timed in
shift mode at 40% of the 10 ns shift period. The front end's
visibility ports take the top's 400 ps and 20 ps of wire from the west edge.

RTL freeze
----------

The RTL is frozen from 2026-12-25. A change to ``rtl/`` needs a reason
from a sign-off report, a design review or a failing test, and its run
record names that reason. The flow, the constraints and the sign-off
configurations are not frozen.
