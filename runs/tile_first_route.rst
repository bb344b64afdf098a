First route of the tile
=======================

The placed tile was taken through the clock tree, global and detailed
routing and finishing once (``make finish LEVEL=gridder_tile``, 8
threads), and then through sign-off's timing, placement and routing
groups. It is the first level with a routed database and a GDS.

Figures
-------

=========================  ================  ==========  ===========  ======================================
Stage                      Setup WNS/TNS     Hold WNS    Skew (slow)  Other
=========================  ================  ==========  ===========  ======================================
placement                  +16.5 / 0         -9.6        ideal        19,278 cells
clock tree                 +4.0 / 0          +6.3        37.3 ps      246 clock buffers, 1,489 hold buffers
global route, repaired     -4.8 / -13.0      +6.0                     overflow 0, 332 more hold buffers
detailed route                                                        0 violations after 5 passes, 43 min
finish, extracted          +9.2 / 0          +1.2        36.9 ps      clock-pin slew 58.2 ps at SS, GDS
=========================  ================  ==========  ===========  ======================================

Setup is at the slow corner and hold at the fast corner, in ps. The
global-route rows come from a scratch run of the same script on an equal
clock-tree database, because the route stage's own report step crashed
after writing ``6_route.odb`` (fixed, not yet rerun).

Cause and fix on the way
------------------------

The banks' clock pins first hung straight on a register leaf, which put
100 fF on it and gave 175 ps of clock slew and 85 ps of skew. Each bank
now gets its own copy of the nearest leaf buffer on the same net, which
brought skew to 37 ps. Fillers need every threshold flavour of filler
cell (DPL-0050), so the fill list in the settings names all three.

Sign-off
--------

``signoff run signoff/gridder_tile.toml --only timing,placement,routing``
passed placement, parasitics, corners, exceptions, constrained and sdc,
with setup slack 9.2 ps and hold slack 3.9 ps. It failed:

- electrical: ``2072 pins over; worst g_lane[4].u_lane.read_c6[10]_reg/SE
  29.51 ns (at most 0.32)``. ``scan_en`` is held constant by case analysis
  in both modes, so placement repair never buffered it.
- electrical: ``4 ports meet logic with no buffer or pad between:
  bcast_valid, core_rst_n, tile_id[0], tile_id[1]``.
- slack, clocks and routing, only because their pending rows had nothing
  left under them; the rows are removed.

Not checked
-----------

DRC and LVS of the GDS were not run. The register-file cells in the GDS
are empty, because the kit has no layout for them. Hold margin after
extraction is 1.2 ps, under the 4 to 6 ps that a partition loses when
timed flat, so the hold repair margin must grow. The front end and the
top have not been taken past placement.
