Interface
=========

This document gives what is seen at the ports and registers of the three
levels: ``gridder_top``, ``gridder_frontend`` and ``gridder_tile``. It is
meant to be complete enough to write a testbench or a model from. The
reasons behind the design are in the specification.

Conventions
-----------

Every register in the design is clocked on the rising edge. Every reset is
active low and synchronous. Inside the subsystem, ``core_rst_n`` and
``fabric_rst_n`` at a partition's ports are the outputs of the top's reset
controller, not the top's pins. Numbers are two's complement where a field
is called signed. ``x >>> n`` is an arithmetic shift right, which rounds
toward minus infinity.

Top ports
---------

=================  =====  =====  ==========  =================================================
Port               Dir    Width  Clock       Use
=================  =====  =====  ==========  =================================================
fabric_clk         in     1                  fabric clock, 1.0 GHz
fabric_rst_n       in     1      async       fabric domain reset
core_rst_n         in     1      async       core domain reset
ref_clk            in     1                  PLL reference, 100 MHz
vis_tdata          in     128    fabric      visibility record
vis_tvalid         in     1      fabric      AXI4-Stream TVALID
vis_tlast          in     1      fabric      last visibility of a subgrid
vis_tready         out    1      fabric      AXI4-Stream TREADY, from a flop
ahb_hsel           in     1      fabric      AHB-Lite slave select
ahb_haddr          in     14     fabric      byte address
ahb_htrans         in     2      fabric      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in     1      fabric
ahb_hsize          in     3      fabric      only 3'b010 (word) is accepted
ahb_hwdata         in     32     fabric
ahb_hready         in     1      fabric      bus ready in
ahb_hreadyout      out    1      fabric      from a flop
ahb_hresp          out    1      fabric      from a flop
ahb_hrdata         out    32     fabric      from a flop
drain_tdata        out    256    fabric      drain beat, from a flop
drain_tvalid       out    1      fabric      from a flop
drain_tlast        out    1      fabric      beat 767 of a packet, from a flop
drain_tready       in     1      fabric
scan_clk           in     1                  scan shift clock, 100 MHz
scan_en            in     1      scan        shift enable
test_mode          in     1      static      selects scan_clk for every register
scan_in            in     48     scan        chain inputs
scan_out           out    48     scan        chain outputs
=================  =====  =====  ==========  =================================================

``vis_tdata[127:72]`` is reserved and not read. ``test_mode`` is 0 in
functional operation and is held at 1 for the whole of a scan test.

Scan chain ``k`` of ``scan_in`` and ``scan_out`` belongs to:

==========  ====================================
Chains      Level
==========  ====================================
0 to 7      top's own registers
8 to 15     ``u_frontend``
16 to 23    ``u_tile0``
24 to 31    ``u_tile1``
32 to 39    ``u_tile2``
40 to 47    ``u_tile3``
==========  ====================================

Visibility record
-----------------

One beat of ``vis_tdata`` carries one visibility.

========  ============  ======  ===================================================
Bits      Field         Type    Meaning
========  ============  ======  ===================================================
15:0      real          signed  sample, real part
31:16     imag          signed  sample, imaginary part
39:32     channel       uint    index into the weight table
47:40     u_phase       uint    kernel phase of the column taps
55:48     u_origin      signed  first column of the 8x8 footprint
63:56     v_phase       uint    kernel phase of the row taps
71:64     v_origin      signed  first row of the footprint
127:72    reserved              ignored
========  ============  ======  ===================================================

``vis_tlast`` marks the last visibility of a subgrid. The footprint covers
columns ``u_origin`` to ``u_origin + 7`` and rows ``v_origin`` to
``v_origin + 7``. A footprint point outside 0 to 31 in either direction is a
dropped tap and is counted in ``DROPPED``.

Gridding
--------

For visibility ``V = real + j*imag`` with kernel entries ``Cu = K[u_phase]``
and ``Cv = K[v_phase]`` and weight entry ``W[channel] = {w2, w1}``:

=============================  ==============================================================
Quantity                       Definition
=============================  ==============================================================
Taylor weight ``T_0``          32768 (1.0 in Q1.15)
``T_1``, ``T_2``               ``w1``, ``w2`` (signed Q1.15)
``T_3``                        ``(w1 * w2) >>> 15``
Taylor sample ``V_t``          ``(V * T_t) >>> 15`` for each part, 17 bits signed
Row product ``P_t[j]``         ``(V_t * Cv[j]) >>> 14`` for each part, 18 bits signed
Tap ``A_t[i][j]``              ``(P_t[j] * Cu[i]) >>> 12`` for each part, sign-extended to 32 bits
Grid update                    ``G_t[v_origin + j][u_origin + i] += A_t[i][j]`` modulo 2^32
=============================  ==============================================================

Real and imaginary parts are computed apart with the same formula. Every
intermediate value fits its width, so no result saturates. The grid starts
at zero after each drain and each clear.

Kernel entry ``K[p]`` holds tap ``i`` in bits ``16*i+15:16*i`` as a signed
Q1.15 number. Weight entry ``W[c]`` holds ``w1`` in bits 15:0 and ``w2`` in
bits 31:16.

Drain output
------------

When the last visibility of a subgrid has been gridded, the subgrid leaves
on the drain output as one packet of ``768`` beats (``TERMS * 32 * 8``) and
the grid is cleared in the same pass. Beat ``b`` holds term
``t = b / 256``, row ``r = (b / 8) mod 32`` and column group ``m = b mod 8``:

==========  ============================================
Bits        Contents
==========  ============================================
63:0        ``{imag, real}`` of ``G_t[r][4*m + 0]``
127:64      ``{imag, real}`` of ``G_t[r][4*m + 1]``
191:128     ``{imag, real}`` of ``G_t[r][4*m + 2]``
255:192     ``{imag, real}`` of ``G_t[r][4*m + 3]``
==========  ============================================

``drain_tlast`` is 1 on beat 767 only. ``drain_tvalid`` is 0 outside a
packet. Once ``drain_tvalid`` is 1 it stays 1, and ``drain_tdata`` and
``drain_tlast`` stay stable, until the beat is taken. At the rated clocks a
packet, once its first beat is shown, has a beat in every cycle in which
``drain_tready`` is 1.

Visibility input
----------------

A beat is taken in each fabric cycle with ``vis_tvalid`` and ``vis_tready``
both 1. ``vis_tready`` is 0 while either domain is in reset, while the
crossing is being reset, and until the core has cleared its grid after a
core reset, except for the discard of the rest of an open subgrid after a
loss of core service, which starts at once. At most 8 visibilities wait in
the input FIFO.

The front end issues one visibility every 16 core cycles while the FIFO
holds one, the grid is ready and no drain or clear is due. After a
visibility with ``vis_tlast`` has been issued, nothing more is issued until
the drain and clear of that subgrid are done in every tile. Beats that
follow the last one wait in the FIFO meanwhile.

After a loss of core service (``core_rst_n``, or ``lock`` low) while a
subgrid is open on the input, the input goes on taking beats with
``vis_tready`` 1 and discards them, up to and including the next beat with
``vis_tlast``. The first beat after that starts a new subgrid.

Both pins reach the fabric side through two-flop synchronizers. A beat
taken at one of the first four rising edges of ``fabric_clk`` after
``core_rst_n`` or ``lock`` falls can therefore still be lost, and
``vis_lost`` is then set. From the fifth edge on, the input takes no beat
until ``STATUS.ready`` is 1 again, apart from the discard. A beat shown
meanwhile waits, and its subgrid is gridded after the recovery.

AHB-Lite slave
--------------

The slave takes 32-bit word transfers. A transfer is started by a cycle with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all 1. Registers on the
fabric side answer with no wait state. Accesses that need the core side
(the tables and the core counters) insert wait states until the core has
answered.

A transfer gets the two-cycle ERROR response (``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 and ``ahb_hresp`` 1) when its size
is not a word, its address is not in the map, or it needs the core side
while the core is out of service. A core-side transfer that is waiting when
the core leaves service also ends with ERROR, within 8 fabric cycles of the
event at the pins. A write that ends with ERROR may or may not have reached
its table, and is never carried out after the ERROR.

A core-side transfer completes within 24 fabric cycles while the core is in
service, from the edge that takes the address phase to the edge that ends
the data phase.

Register map
------------

===========  ================  ======  ===========  =================================================
Address      Name              Access  Side         Contents
===========  ================  ======  ===========  =================================================
0x0000       ID                RO      fabric       ``0x4752_4400 + TERMS``
0x0004       STATUS            RO      fabric       see below
0x0008       ERROR             W1C     fabric       sticky error bits, see below
0x000C       PLL_CONFIG        RW      fabric       bits 15:0 drive the PLL's ``cfg`` pins
0x0010       DROPPED           RO      core         dropped taps since the last core reset, modulo 2^32
0x0014       VISIBILITIES      RO      core         visibilities issued since the last core reset, modulo 2^32
0x1000       KERNEL            RW      core/fabric  256 entries of 4 words, phase ``p`` word ``w`` at ``0x1000 + 16*p + 4*w``
0x2000       WEIGHT            RW      core         256 words, channel ``c`` at ``0x2000 + 4*c``
===========  ================  ======  ===========  =================================================

Other addresses get ERROR. Unused bits read as 0. A write to a read-only
register gets OKAY and changes nothing.

STATUS:

===  ===============  ==============================================================
Bit  Name             Meaning
===  ===============  ==============================================================
0    lock             PLL lock, synchronized to the fabric clock
1    in_service       the core is out of reset and the crossings are running
2    ready            the core is in service and has cleared its grid after the last
                      reset or loss of service, so the input takes visibilities. It
                      stays 1 while subgrids are gridded and drained.
3    subgrid_open     a beat without ``vis_tlast`` has been taken and its subgrid is still open
===  ===============  ==============================================================

ERROR (write 1 to a bit to clear it):

===  ===============  ==============================================================
Bit  Name             Set when
===  ===============  ==============================================================
0    drain_closed     an output packet was closed early with zero beats after a loss of core service
1    vis_lost         accepted visibilities were lost by a loss of core service
2    lock_lost        ``STATUS.lock`` fell to 0 while ``STATUS.in_service`` was 1
===  ===============  ==============================================================

Closing a packet early also sets ``vis_lost``.

Kernel table writes are collected in a 128-bit staging register on the
fabric side. Writes of words 0, 1 and 2 only fill the staging register and
answer with no wait state. A write of word 3 at phase ``p`` writes
``{word 3, staging word 2, staging word 1, staging word 0}`` to entry ``p``
in one access. Software writes an entry as words 0, 1, 2 and 3 in that
order. A kernel read returns the addressed word of the entry as stored.

``PLL_CONFIG`` resets to ``0x00B4`` only when both resets are asserted
together, that is, with both pins low together for at least one fabric
cycle. A shorter overlap may do either. A reset of one domain alone leaves
it, and the PLL, as they were. A write reaches the ``cfg`` pins one fabric
cycle after its data phase; a read of ``PLL_CONFIG`` at any time after the
data phase returns the written value.

``PLL_CONFIG[11:0]`` sets the core clock to that many sixteenths of the
reference. Settings from ``0x06B`` to ``0x0B4`` are supported, which with
the 100 MHz reference and the 1 GHz fabric clock is a core clock of 669 MHz
to 1.125 GHz, and a core period of at most 1.5 fabric periods. The upper
end is the clock that timing is signed off at. The lower end comes from the
reset handshake. After ``core_rst_n`` or ``lock`` returns, the controller
can drop the crossing hold as little as two fabric periods later, and the
core leaves reset only if one of its clock edges in that time finds both
the pin and the hold high. The core period must therefore be under two
fabric periods, and half a fabric period is kept for the synchronizers.
Other settings are not supported. At slower ones the subsystem can stay
out of service after a reset or a relock until the next reset.

Requests that meet on one resource
----------------------------------

==============================================  ==================================================================
Requests                                        Outcome
==============================================  ==================================================================
visibility table reads and AHB table accesses   The visibility's reads always win. An AHB access waits at most 2
                                                core cycles for a free cycle. A visibility reads whole entries, so
                                                it sees every kernel or weight entry wholly before or wholly after
                                                a given AHB write, and its u and v reads see the same table state.
two visibilities on one grid point              Both contributions are added, in issue order, whatever the spacing.
                                                Throughput is unchanged.
issue against drain and clear                   After a visibility with ``vis_tlast`` is issued, the next one waits
                                                until the drain and the clear are complete in every tile. Every tap
                                                of the last visibility is in the packet.
AHB access against the core leaving service     The access ends with ERROR (see above).
two AHB masters                                 Not applicable: the slave has one port and AHB-Lite serializes.
==============================================  ==================================================================

Resets
------

Each reset pin is synchronized into every domain that it acts on. A crossing
between the clocks is reset by a handshake, so that both of its halves clear
together, and its halves are released only when both report that they are
held. While a crossing is held its ports accept nothing, except for the
discard of the rest of an open subgrid after a loss of core service, which
starts at once.

==========================  ====================================================================================
Event                       Outcome
==========================  ====================================================================================
``fabric_rst_n`` alone      The input FIFO is flushed and the open subgrid is abandoned. The core stops issue,
                            lets the visibilities already issued pass the tiles, discards their done reports,
                            clears the grid and sends no packet. A running drain is stopped and the grid is
                            cleared instead. The next packet starts at beat 0. The sticky bits, the input's
                            subgrid state and the AHB slave are reset. ``PLL_CONFIG``, the PLL, ``lock`` and the
                            core counters are kept.
``core_rst_n`` alone        The core restarts and clears its grid. The counters ``DROPPED`` and
                            ``VISIBILITIES`` restart at 0. An open output packet keeps the beat it presents until
                            it is taken and is then closed to 768 beats with zero data and ``drain_tlast``, and
                            ``drain_closed`` is set. If accepted visibilities are lost, ``vis_lost`` is set and
                            the rest of an open input subgrid is discarded. A subgrid whose packet has not shown
                            its first beat when the core loses service is either not sent, with ``vis_lost``
                            set, or sent as a packet closed early. A waiting core-side AHB access ends with
                            ERROR.
``lock`` falls              As ``core_rst_n`` alone, and ``lock_lost`` is set. The core stays in reset until
                            ``lock`` has returned and every crossing has been reset.
both resets together        Everything above, and ``PLL_CONFIG`` returns to ``0x00B4``. ``ERROR`` reads 0
                            afterwards.
==========================  ====================================================================================

The kernel and weight tables keep their contents over every reset.
After power-up their contents are unknown.

Minimum lengths, with both clocks running:

=================  =============================================
Reset              Minimum assertion
=================  =============================================
``fabric_rst_n``   4 fabric cycles
``core_rst_n``     4 fabric cycles and 4 core cycles
=================  =============================================

These lengths hold at every supported ``PLL_CONFIG``, and only need to let
each synchronizer see the pin. The rest of the sequence then runs by
itself: the core stays in reset, and both halves of every crossing stay
held, until the handshake has gone round both domains, which takes at most
16 fabric cycles after the pins are released at the rated clocks. The grid
clear then takes 128 core cycles. After ``fabric_rst_n`` alone the core
first waits 48 core cycles while the visibilities already issued leave the
tiles, so ``STATUS.ready`` returns within 180 fabric cycles of the release.
``STATUS.ready`` shows when the input takes visibilities again.

Both pins are synchronized by two flops, so the fabric domain enters reset
at the second rising edge of ``fabric_clk`` after ``fabric_rst_n`` falls
(the third if the pin changes right at an edge), and ``vis_tready`` is 0
from that edge on. It leaves reset at the second rising edge after
``fabric_rst_n`` rises.
A master on the fabric clock that is released by the same reset must keep
AHB-Lite and the visibility input idle until then: the first address phase
or beat may be presented at the third edge. The same holds for the core
counters and tables, which answer only once ``STATUS.in_service`` is 1.

At power-up both resets are asserted together, with ``fabric_clk`` and
``ref_clk`` running, until ``lock`` is high.

Partition ports
---------------

The partitions' ports are internal to the subsystem but are the hand-off
boundary of each hardened block. Every output of a partition is driven from
a flop except ``scan_out``.

gridder_frontend
~~~~~~~~~~~~~~~~

=====================  =====  ======  ========  ==========================================================
Port                   Dir    Width   Clock     Use
=====================  =====  ======  ========  ==========================================================
core_clk               in     1                 core clock
fabric_clk             in     1                 fabric clock
core_rst_n             in     1       core      core domain reset
fabric_rst_n           in     1       fabric    fabric domain reset
vis_tdata              in     72      fabric    record bits 71:0
vis_tvalid             in     1       fabric
vis_tlast              in     1       fabric
vis_tready             out    1       fabric
ctl_fabric_hold        in     1       fabric    hold the FIFO's write half and clear its pointer
ctl_fabric_reset_next  in     1       fabric    the fabric domain is in reset in the next cycle
ctl_accept             in     1       fabric    the input may take visibilities in the next cycle
ctl_core_lost          in     1       fabric    one-cycle pulse: core service was lost
ctl_subgrid_open       out    1       fabric    a subgrid is open on the input
ctl_tlast_taken        out    1       fabric    one-cycle pulse: a beat with TLAST was taken into the FIFO
ctl_core_hold          in     1       core      hold the FIFO's read half and clear its pointer
ctl_stop               in     1       core      issue nothing new
ctl_tiles_ready        in     1       core      every tile has cleared its grid
ctl_drain_done         in     1       core      one-cycle pulse: the drain and clear after TLAST are done
tbl_req                in     1       core      table request, held until acknowledged
tbl_write              in     1       core      1 for a write
tbl_sel                in     2       core      0 kernel, 1 weight, 2 counters
tbl_index              in     8       core      phase, channel, or counter (0 DROPPED, 1 VISIBILITIES)
tbl_wdata              in     128     core      kernel entry, or weight in bits 31:0
tbl_ack                out    1       core      one-cycle pulse: request done, ``tbl_rdata`` valid
tbl_rdata              out    128     core      entry read, or weight or counter in bits 31:0
bcast_*                out            core      broadcast bus, below
scan_en                in     1       scan
scan_in                in     8       scan
scan_out               out    8       scan
=====================  =====  ======  ========  ==========================================================

``tbl_req`` falls in the cycle after ``tbl_ack`` and rises again no sooner
than the cycle after that. ``tbl_ack`` comes 2 to 5 core cycles after
``tbl_req`` rises.

gridder_tile
~~~~~~~~~~~~

=================  =====  ======  ========  ==========================================================
Port               Dir    Width   Clock     Use
=================  =====  ======  ========  ==========================================================
core_clk           in     1                 core clock
core_rst_n         in     1       core      core domain reset
tile_id            in     2       static    tile index ``k``, tied at the top
bcast_*            in             core      broadcast bus, below
drain_step         in     1       core      one drain step
drain_term         in     2       core      term of the step
drain_row          in     5       core      row of the step
drain_group        in     3       core      column group ``m`` of the step
drain_lane         out    64      core      ``{imag, real}`` of the point read by the step
drain_lane_valid   out    1       core      ``drain_lane`` is valid, 3 cycles after ``drain_step``
ctl_clear          in     1       core      one-cycle pulse: clear the whole grid
ctl_ready          out    1       core      the grid is cleared and taps are accepted
ctl_last_done      out    1       core      one-cycle pulse: the TLAST cycle has passed the write stage
scan_en            in     1       scan
scan_in            in     8       scan
scan_out           out    8       scan
=================  =====  ======  ========  ==========================================================

Tile ``k`` owns the grid columns ``u`` with ``u mod 4 = k``. A drain step
reads point ``G_t[r][4*m + k]`` (``t = drain_term``, ``r = drain_row``,
``m = drain_group``), puts it on ``drain_lane`` 3 cycles later and then
writes zero to it. Steps may come in every cycle. A drain runs only while no
taps are in the tile.

After ``core_rst_n`` and after ``ctl_clear`` the tile writes zero to every
point, which takes 128 cycles, with ``ctl_ready`` 0. Broadcast cycles that
arrive while ``ctl_ready`` is 0 are ignored.

Broadcast bus
-------------

The front end puts one visibility on the bus for 16 consecutive core cycles
``c = 0 .. 15``. Cycle ``c`` carries row ``j = c mod 8`` and column slot
``s = c / 8``:

================  =======================  =============================================================
Signal            Width                    Value in cycle ``c``
================  =======================  =============================================================
bcast_valid       1                        1
bcast_first       1                        ``c == 0``
bcast_last        1                        ``c == 15`` and the visibility had ``vis_tlast``
bcast_slot        1                        ``s``
bcast_row         5                        ``(v_origin + j) mod 32``
bcast_row_ok      1                        ``v_origin + j`` lies in 0 to 31
bcast_origin      8                        ``u_origin``
bcast_taps        64                       ``Cu[4*s + i]`` in bits ``16*i+15:16*i``, ``i = 0..3``
bcast_products    ``36 * TERMS``           ``P_t[j]``: real in bits ``36*t+17:36*t``, imag in ``36*t+35:36*t+18``
================  =======================  =============================================================

Between visibilities ``bcast_valid`` is 0 and the other fields are don't
care. Tile ``k`` handles, in cycle ``c``, the tap of column
``u = u_origin + i_k + 4*s`` with ``i_k = (k - u_origin) mod 4``, using
``Cu[4*s + i_k]``. So every tile does exactly 16 taps of each visibility,
some of which may be dropped, and the four tiles together cover the 64
footprint points once.

Latency
-------

The kernel read of a visibility's u phase to the write of its first tap in
the farthest tile takes 14 core cycles, asserted in three shares:

==================  =========================================================  ======
Level               From, to                                                   Cycles
==================  =========================================================  ======
gridder_frontend    u-phase kernel read to ``bcast_first`` at its ports        6
gridder_top         front-end ``bcast_*`` to tile ``bcast_*``                  1
gridder_tile        ``bcast_first`` at its ports to the first bank write       7
==================  =========================================================  ======
