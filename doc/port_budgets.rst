Lakeshore-GRD port budgets
==========================

Every port of the front end and the tile is driven or taken by a register
right behind its pin, and the top meets it with a register of its own: a
stage on each broadcast branch, a stage on the drain steps and on the
lanes, and the registers of the top's control logic. So each partition is
timed alone, against an external delay that stands for the top's part of
every path through its ports, and the top is timed with the partitions'
timing views. A budget is that external delay, counted from the mean
arrival of its clock at the level's own registers, as if the register
outside were clocked at that moment. The top's clock tree is built to make
that so, by delaying each partition's clock pin to line up with the top's
registers (specification, Clock trees).

Port budgets
------------

A core-clock path across a partition boundary runs from a register in one
level to a register in the other. Each level is meant to spend at most 40%
of the 888.8 ps period on its own part, from its register to its pin or
from its pin to its register, which the constraints write as 355 ps. The
two parts then take 710 ps, and the 178.8 ps left hold the 27 ps of setup
uncertainty and about 150 ps for the wire that carries the signal from one
level to the other. On the fabric side the same split of 1000 ps leaves
200 ps, less 30 ps of uncertainty.

Only the other side's 40% is written in a partition's constraints, as its
external delay. The partition's own check therefore holds its part to what
remains of the period (533.8 ps at the core clock, less the uncertainty)
and can't tell whether the wire between the levels still fits. That is seen
only by the top's sign-off and by flat timing.

In the tables, *inside* is the period less the external delay, from which
the uncertainty and the register's setup still come off. The checks are
named as follows:

- *own*: sign-off's ``slack`` check on the partition with its own
  constraints,
- *top*: the top's sign-off, which times each path whole with the
  partitions' views,
- *flat*: flat timing across both levels with the netlists and parasitics
  of both (``make flat-timing``).

Sign-off's ``sdc`` check holds each level's external delays to the limits
in its sign-off configuration. Every level's constraints drive each input
from a ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF. At the top
these stand for the chip's driver and load, which must be no weaker and
no heavier. The tile's drain lanes and control outputs drive up to about
150 um of the top's wire before the top buffers them, so their port
buffers are ``BUFx6f`` rather than the smallest buffer that 4 fF asks
for.

Front end
~~~~~~~~~

====================  ========================================  ==========  ===========  ===========  ================
Interface             Ports                                     Clock       Inside (ps)  At the top   Checked by
                                                                                         (ps)
====================  ========================================  ==========  ===========  ===========  ================
visibility            ``vis_tdata``, ``vis_tvalid``,            fabric_clk  520          480          own, top, flat
                      ``vis_tlast`` in, ``vis_tready`` out
broadcast             ``bcast_*`` out                           core_clk    533.8        355          own, top, flat
table access          ``tbl_req``, ``tbl_write``, ``tbl_sel``,  core_clk    533.8        355          own, top, flat
                      ``tbl_index``, ``tbl_wdata`` in,
                      ``tbl_ack``, ``tbl_rdata`` out
control, core side    ``ctl_core_hold``, ``ctl_stop``,          core_clk    533.8        355          own, top, flat
                      ``ctl_tiles_ready``, ``ctl_drain_done``
                      in
control, fabric side  ``ctl_fabric_hold``,                      fabric_clk  600          400          own, top, flat
                      ``ctl_fabric_reset_next``,
                      ``ctl_accept``, ``ctl_core_lost`` in,
                      ``ctl_subgrid_open``,
                      ``ctl_tlast_taken`` out
scan                  ``scan_en``, ``scan_in`` in,              core_clk    533.8        355          own, top, flat
                      ``scan_out`` out
scan, shift mode      every port                                scan_clk    6,000        4,000        own, top, flat
core reset            ``core_rst_n`` in                         core_clk    533.8        355          own, top, flat
fabric reset          ``fabric_rst_n`` in                       fabric_clk  600          400          own, top, flat
clocks                ``core_clk``, ``fabric_clk``                          no budget
====================  ========================================  ==========  ===========  ===========  ================

The visibility ports stand at the top's west edge, right behind the top's
own pins, so they take the top's 400 ps (below), 20 ps of wire from the
pin and 60 ps for the derates on the top's clock paths. The top counts the
port's delay from its own port registers, whose clock path of about
600 ps at SS is taken 5% late, while its path to the front end's
``fabric_clk`` pin shares little of it and is taken 5% early. Only flat
timing sees that, about 50 ps on these paths, and the front end's own
check must leave room for it. The top's ECO keeps the same 60 ps on
paths from its registers into the partitions' inputs.
The front end has no drain lanes. Its own constraints time every scan
port against ``core_clk``, but its chains 6 and 7 hold the input FIFO's
fabric flops, so its view gives those ports fabric timing and the top times
them against ``fabric_clk`` (below).

In shift mode both clock pins carry ``scan_clk``, and the front end's own
shift constraints start them together. The top's trees do not match the two
pins, and either pin can be the later one. At the fast corner ``core_clk``
can arrive up to about 36 ps after ``fabric_clk``, and ``fabric_clk`` up to
about 88 ps after ``core_clk`` (flat timing). A crossing path has that much
less hold at the top than alone, so the front end's flow holds every
fabric-to-core path (the input FIFO's entries) 40 ps longer than its own
trees need, and every core-to-fabric path (the few read pointer bits)
100 ps longer. Flat timing checks the real difference.

The visibility inputs' minimum budget is 0 ps. In shift mode the top
counts their input delay from a register on its core tree, and the front
end's registers behind these pins are clocked later than that register,
so with the budget alone the top's hold into ``vis_tvalid`` and
``vis_tdata`` would fall up to 4.4 ps short at FF. The front end's
flow therefore pads those paths as if the budget were -25 ps, which moves
the hold requirement in its view 25 ps down.

Tile
~~~~

====================  ========================================  ==========  ===========  ===========  ================
Interface             Ports                                     Clock       Inside (ps)  At the top   Checked by
                                                                                         (ps)
====================  ========================================  ==========  ===========  ===========  ================
broadcast             ``bcast_*`` in                            core_clk    533.8        355          own, top, flat
drain lanes           ``drain_step``, ``drain_term``,           core_clk    533.8        355          own, top, flat
                      ``drain_row``, ``drain_group`` in,
                      ``drain_lane``, ``drain_lane_valid`` out
control               ``ctl_clear``, ``tile_id`` in,            core_clk    533.8        355          own, top, flat
                      ``ctl_ready``, ``ctl_last_done`` out
scan                  ``scan_en``, ``scan_in`` in,              core_clk    533.8        355          own, top, flat
                      ``scan_out`` out
scan, shift mode      every port                                scan_clk    6,000        4,000        own, top, flat
resets                ``core_rst_n`` in                         core_clk    533.8        355          own, top, flat
clocks                ``core_clk``                                          no budget
====================  ========================================  ==========  ===========  ===========  ================

The tile has no table access. ``tile_id`` is tied at the top and is timed
like any other input.

Top
~~~

The top's own ports meet the chip. Its budgets are written in the top's
constraints and held to the limits of its sign-off configuration.

====================  ========================================  ==========  ===========  ===========  ================
Interface             Ports                                     Clock       Inside (ps)  In the chip  Checked by
                                                                                         (ps)
====================  ========================================  ==========  ===========  ===========  ================
visibility            ``vis_tdata``, ``vis_tvalid``,            fabric_clk  600          400          top, flat
                      ``vis_tlast`` in, ``vis_tready`` out
AHB-Lite              ``ahb_*`` in and out                      fabric_clk  450          550          top, flat
drain output          ``drain_tdata``, ``drain_tvalid``,        fabric_clk  550          450          top, flat
                      ``drain_tlast`` out, ``drain_tready`` in
resets and test       ``fabric_rst_n``, ``core_rst_n``,         fabric_clk  600          400          top, flat
                      ``test_mode`` in
scan enable           ``scan_en`` in                            fabric_clk  600          400          top, flat
scan, core chains     ``scan_in``, ``scan_out`` 0 to 4 and      core_clk    533.8        355          top, flat
                      8 to 13, 16 to 47
scan, fabric chains   ``scan_in``, ``scan_out`` 5 to 7,         fabric_clk  600          400          top, flat
                      14 and 15
scan, shift mode      every port                                scan_clk    6,000        4,000        top, flat
clocks                ``fabric_clk``, ``ref_clk``,                          no budget
                      ``scan_clk``
====================  ========================================  ==========  ===========  ===========  ================

Most of these inputs go straight into a register, and every output comes
from one. Two groups of inputs can't, because their protocols must answer
in the next cycle, so their logic has to fit the inside share
(specification, Output, and AHB slave and bridge):

- The AHB-Lite address-phase inputs (``ahb_hsel``, ``ahb_haddr``,
  ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``) decode
  into the slave's first registers and into the next value of
  ``ahb_hreadyout``. The bus gives the chip 55% of the period, which
  leaves them 450 ps, about 420 ps after the 30 ps of uncertainty.
- ``drain_tready`` drives the load enable of the 256-bit output register
  and the read enables of the four drain FIFO macros directly. The drain
  output gives the chip 45%, which leaves ``drain_tready`` 550 ps, about
  520 ps after the uncertainty.

``core_rst_n`` is timed from the fabric clock's mean arrival, which lies
about 560 ps into the slow corner's tree, so its path into the core
domain's pin synchronizer is bounded by two core periods (1776 ps) instead
of one. In functional mode each scan data port takes the clock of the flops
at its chain's ends, 40% of that clock's period: the top's chains 5 to 7
and the front end's chains 6 and 7 (ports 14 and 15) hold fabric flops,
every other chain core flops. With ``scan_en`` at 0 they reach only SI pins
that no flop selects, so their setup is not timed in this mode and their
hold is. A port timed against the other clock would form a false
crossing between the domains, with a setup check that can't be met and
means nothing.
