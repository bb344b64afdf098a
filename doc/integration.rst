Lakeshore-GRD integration notes
===============================

The chip carries 16 copies of the gridder subsystem, ``gridder_top``, each
placed whole as one hard block. A copy holds its own PLL, its front end and
its four tiles, and meets the chip only at its signal pins on the outline
and at its supply bumps. Nothing inside a copy changes with its place on
the chip.

The figures are those of the twelfth pass, ``make -j3 signoff`` from a
clean checkout of commit 827a6ca (run record "Twelfth pass"), which gave
SIGNOFF PASS on every level with every own check passing. That layout's
visibility input can take a beat in the first cycle of a hold or a fabric
reset, which the current RTL prevents (specification, Input FIFO). The
later layouts, up to the seventeenth pass, are built by the same floorplan
and power grid scripts (the tables below come out the same from the
fourteenth pass's routed top), but their tops are not signed off, and
their timing figures are in the run records. The last
two sections say which figures are checked and which are estimates. The
outline, pin and bump tables are generated from the routed top's database,
and will move when the top is built again::

    env LEVEL=gridder_top CHECKPOINT=build/gridder_top/6_final.odb \
      openroad -exit -no_init -no_splash -threads 2 flow/doc_pins.tcl

Outline
-------

.. include:: integration_pins.rst
   :start-after: .. part: outline
   :end-before: .. part: pins

Coordinates are in um from the outline's south-west corner, with the block
as it was built (R0): the PLL in the north-east corner, the visibility and
AHB-Lite pins on the west edge and the drain pins on the south edge. Every
copy is to be placed in R0. A mirrored copy would keep each layer's routing
direction but has not been checked, and a quarter turn would put every
layer across its routing direction. The outline is snapped to a 2.16 um
grid, a multiple of the row height and of the M4 and M5 track pitches, so
a copy whose origin lies on that grid keeps its pins on the same tracks as
the chip.

The block has wires on every layer from M1 to M9 across its outline, with
its signals on M2 to M7 and its power mesh on M8 and M9. The chip routes
nothing across it and connects only at the pins and the bumps.

The PLL stands inside a keep-out ring that holds no cell, pin or wire of
the subsystem on M1 to M7, except corridors at the PLL's own pins
(specification, Floorplan). The ring lies wholly inside the outline, so a
neighbour abutted to the nearest edges is kept from the PLL by the ring
and by the distance given above. No bump pad overlaps the ring.

Pins
----

The visibility input, the AHB-Lite bus, ``fabric_clk`` and both resets are
on the west edge, ``ref_clk`` on the north edge above the PLL, the scan
ports and ``test_mode`` on the east edge and the drain output on the south
edge. The use and clock of each port are in the interface document (Top
ports), and its timing budget, driver and load in the port budgets document
(Port budgets).

.. include:: integration_pins.rst
   :start-after: .. part: pins
   :end-before: .. part: bumps

``vis_tdata[127:72]`` are reserved and not read (interface document, Top
ports), and the AHB-Lite slave reads only ``ahb_htrans[1]``. These inputs
have no load inside, so they may be left open.

Supply bumps
------------

VDD and VSS each come in through an array of bumps over the M9 straps of
their rail, the VSS array offset from the VDD one. Array sites whose pad
would overlap the PLL keep-out stay empty, and two more VDD bumps stand
beside the ring, since VDD is cut over it. VDDA, the PLL's own supply, is
fed at one bump over the PLL, whose M8 and M9 straps reach the PLL's four
VDDA pins and nothing else (specification, Power). Each copy needs its own
VDDA bump, 16 on the chip. VSS is common to the PLL and the rest.

.. include:: integration_pins.rst
   :start-after: .. part: bumps
   :end-before: .. part: end

The outline is not a whole number of bump pitches, so the arrays of
abutted copies do not continue one another, and the chip's bump map has to
follow each copy's own. The distances from the pads to the edges set the
closest pad spacing between abutted copies.

Power
-----

Sign-off's power analysis of the routed top, at the typical corner with the
testbench's workload run, gives for each copy:

====  ==========  ================  ============================================
Rail  Power (mW)  Current at 0.7 V  Drawn by
====  ==========  ================  ============================================
VDD   298.1       426 mA            every cell and memory, partitions included
VDDA  5.0         7.1 mA            the PLL, at its stated figure
VSS   303.1       433 mA            return of both
====  ==========  ================  ============================================

The 16 copies draw 4.77 W from VDD and 80 mW from VDDA. Most of the power
is drawn by the tiles' register-file banks (52.2 mW of a tile's 61.2 mW at
the tile's own sign-off), which are analysed at the kit's typical-only
power plus the 2.5 mW each that the sign-off limits add.

IR drop
~~~~~~~

The drop analysis feeds every bump as an ideal source at 0.7 V. The 2%
limit (specification, Power) is spent wholly inside the subsystem, 1.5% in
the top's grid from the bumps to the partitions' pins and 0.5% inside a
partition. None of it is left for the chip, which has to deliver the full
supply at every bump and budget the package, the bumps and its own grid
separately.

============================  =====  ==================================
Share                         Limit  Twelfth pass
============================  =====  ==================================
top, bumps to partition pins  1.5%   VDD 1.486%, VSS 1.427%, VDDA 0.116%
partition                     0.5%   tile 0.497%, front end 0.439%
VDD across both levels        2%     1.977%
chip, outside the subsystem   none   not analysed
============================  =====  ==================================

Every share is met, with little room: the top's VDD peaks over ``u_tile1``
and its VSS over ``u_tile2``, and the tile's own drop sits under the banks'
clock buffers.

Clocks
------

================  ============  =========  ========  ==================================================
Clock             Pin           Frequency  From      Reaches
================  ============  =========  ========  ==================================================
``ref_clk``       north edge    100 MHz    chip      the PLL only
``fabric_clk``    west edge     1.0 GHz    chip      every chip-side interface, the AHB-Lite registers
                                                     and the PLL's configuration
``core_clk``      none          1.125 GHz  PLL       the core domain: front end core side, tiles, drain
                                                     write side
``scan_clk``      east edge     100 MHz    tester    every register while ``test_mode`` is 1
================  ============  =========  ========  ==================================================

The core and fabric clocks are asynchronous, and every crossing between
them is inside the subsystem (specification, Clocks). The chip therefore
needs no phase or frequency relation between ``fabric_clk`` and
``ref_clk``, and all the chip's own interfaces are timed to ``fabric_clk``.
The PLL's views give no jitter or duty-cycle limit for ``ref_clk`` and no
lock time. The PLL model that the testbench runs locks after 20 steady
reference cycles (200 ns) and loses lock when the reference period moves by
more than 1%.

PLL configuration
~~~~~~~~~~~~~~~~~

``PLL_CONFIG`` (interface document, Register map) drives the PLL's
``cfg[15:0]`` pins, and a write reaches them one fabric cycle after its
data phase. It returns to ``0x00B4`` only when both reset pins are low
together for at least one fabric cycle, and a reset of one domain alone
leaves it. That value sets the PLL to 180/16 times the reference, so 1.125
GHz from 100 MHz (the PLL model takes ``cfg[11:0]`` as the multiplier in
sixteenths). Only ``cfg[11:0]`` from ``0x06B`` to ``0x0B4`` is supported
(669 MHz to 1.125 GHz), since at slower settings the reset handshake can
leave the core out of service (interface document, Register map). In the
model a new setting drops lock until the PLL has settled again, which the
subsystem handles as a loss of lock: the core is reset, the open subgrid is
lost and ``ERROR.lock_lost`` is set (interface document, Resets). Software
should change the setting only with the input idle and the last packet
drained.

Start-up
~~~~~~~~

The sequence is the interface document's (Resets):

1. Power up with ``fabric_rst_n`` and ``core_rst_n`` both asserted and with
   ``fabric_clk`` and ``ref_clk`` running.
2. Hold both until ``lock`` is high. ``lock`` has no pin, and ``STATUS``
   can't be read while ``fabric_rst_n`` is asserted, so the chip has to
   hold the resets for the PLL's lock time. Should the hold end early, the
   reset controller still keeps the core in reset until ``lock`` is high
   (specification, Reset controller).
3. Release both. The fabric domain leaves reset at the second rising edge
   of ``fabric_clk`` after ``fabric_rst_n`` rises, and the first AHB-Lite
   address phase or visibility beat may come at the third. The crossings'
   handshake takes at most 16 fabric cycles after the release and the grid
   clear another 128 core cycles. ``STATUS.in_service`` shows when the
   core answers and ``STATUS.ready`` when visibilities are taken.

Resets
------

Both resets are active low and are synchronized by two flops in every
domain they act on, so they may be asserted at any time. Their release is
timed against ``fabric_clk`` in the port budgets. What each reset clears is
given in the interface document (Resets).

================  ==================================  =================================================
Reset             Minimum assertion                   Acts on
================  ==================================  =================================================
``fabric_rst_n``  4 fabric cycles                     the fabric side, the input FIFO and the AHB-Lite
                                                      slave, abandoning the open subgrid
``core_rst_n``    4 fabric cycles and 4 core cycles   the core side, clearing the grid and restarting
                                                      the counters
================  ==================================  =================================================

These lengths hold with both clocks running (interface document, Resets).
Both resets together, with the pins low together for at least one fabric
cycle, also return ``PLL_CONFIG`` to its start value.

Scan
----

Every functional register of the three levels except the synchronizers is
on one of 48 scan chains, from ``scan_in[k]`` to ``scan_out[k]`` (interface
document, Top ports). For a scan test ``test_mode`` is held at 1
throughout, which passes ``scan_clk`` to every register through both clock
muxes and bypasses the reset synchronizers (specification, Test).
``scan_en`` at 1 shifts. Shifting runs at 100 MHz, and every port has 4 ns
outside in shift mode (port budgets document, Port budgets). In functional
operation ``test_mode`` and ``scan_en`` must be held at 0.

Chain lengths, as the scan shift (``make scan-shift LEVEL=gridder_top
SCAN_CHECKPOINT=6_final.odb``) found them on the routed top:

==========  ==================================  =====================================  ==============
Chains      Level                               Flops per chain                        Inverting
==========  ==================================  =====================================  ==============
0 to 4      top, core domain                    246, and 247 in chain 4                4
5 to 7      top, fabric domain                  293 in chain 5, 294                    5
8 to 13     ``u_frontend``, core domain         409 in chains 8, 10 and 12, 410        8, 10, 12
14, 15      ``u_frontend``, fabric domain       297, 298                               14
16 to 47    ``u_tile0`` to ``u_tile3``          257 in the first of each eight, 258    16, 24, 32, 40
==========  ==================================  =====================================  ==============

A chain of odd length inverts, so its ``scan_out`` shows the complement of
what entered. The longest chain has 410 flops, so a load or an unload takes
410 cycles of ``scan_clk``, 4.1 us. On the routed top all 48 chains shift
(``make scan-shift`` on the final netlist). Where a top chain passes from
one clock branch to another, a ``DLLx1`` lock-up latch holds the bit for
half a cycle. In the twelfth pass, shift-mode hold at the top is met with
6.3 ps to spare at FF, and flat timing, which frees the scan enable in
shift, with 2.3 ps (run record "Twelfth pass"). Shift at 100 MHz has
ample setup.

Timing views
------------

The chip times each copy by its abstract and timing views. ``make
handoff`` writes, from the routed databases, a LEF abstract and one Liberty
view per corner (slow at SS, 0.63 V and 100 C, typical and fast) of every
level, each corner in a session of its own, with the netlist, SPEF and SDC
of each mode and a manifest. Its own check compares the top's abstract with
the routed database and its Liberty with flat timing at the ports. In the
twelfth pass it agreed on all 108 items.

The top's views are valid:

- in functional mode only, with ``test_mode`` and ``scan_en`` at 0 (scan
  shift is held to its own budgets instead),
- for the ports on ``fabric_clk``, the resets and ``ref_clk`` (the core
  clock starts at the PLL inside and reaches no pin),
- at the three corners, with the memory macros and the PLL derated by 10%,
  because their views are typical only or the same at every corner.

What was checked
----------------

The top gives SIGNOFF PASS: it routes clean and passes its functional,
equivalence, crossing, constraint, DRC, LVS, routing, power grid, IR drop,
timing and electrical checks (run record "Twelfth pass").

================================  =====================================================================
Check on the routed top           Result (twelfth pass)
================================  =====================================================================
bench, gate-level simulation      pass, gate-level from every start
equivalence, clock crossings      pass
DRC, LVS                          clean; LVS traces the partitions to their pins
routing                           no violations
keep-out and VDDA                 21 of 21 floorplan items, the ring empty and VDDA only at the PLL
timing                            functional setup +15.6 ps (SS), +89.7 ps (TT), +132.7 ps (FF);
                                  functional hold +15.5 ps at FF; shift hold +6.3 ps at FF
flat timing, both levels          functional setup +4.6 ps (slow), hold +2.3 ps (fast); shift hold
                                  +38.4 ps (slow), +2.3 ps (fast)
PLL configuration pins            met, +499.0 ps setup at SS and +43.0 ps hold at FF
slew and capacitance              no pin over either limit
port-register skew                met (fabric clock within 50 ps of the mean at every corner)
IR drop                           met (IR drop above)
scan shift                        48 of 48 chains
================================  =====================================================================

These were not checked:

- anything at the chip level, such as abutted copies, the chip's bump map,
  the package and the wiring to the pins,
- a mirrored copy,
- DRC outside the sampled windows,
- power and drop at any corner but typical, with any workload but the
  testbench's, and the dynamic drop,
- the PLL itself, which is a black box known only by its views.

Estimates
---------

The kit's views of the memory macros (``fakeram_256x128``,
``fakeram7_256x32``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) are
typical only. Every path through a table, a bank or a drain FIFO is timed
with these views at every corner, derated by 10%, and the memories' power
is their typical power plus the figure in the sign-off limits. Timing
through the memories, the power per rail and the drop that follows from it
are estimates.

The PLL's figures are stated, not measured: 150 ps setup and 40 ps hold on
``cfg`` and ``lock`` valid 300 ps after ``cfg_clk`` at every corner
(specification, Clocks), and 5.0 mW on VDDA. The margins on the PLL's
configuration pins, the VDDA power and its 0.116% drop rest on them.
