Runs
====

One row per run that decided something. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner, both with ideal clocks until a
clock tree is built. Overflow and DRC need global and detailed routing and
are blank where the run stopped earlier. Area is the standard-cell area
without macros and taps.

==========  ================  ==========  =========  ==========  ==========  ========  =====  ==========  ====================================
Date        Level             Stage       WNS (ps)   TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Record
==========  ================  ==========  =========  ==========  ==========  ========  =====  ==========  ====================================
2026-12-24  gridder_tile      placement   -125.5     -4218       -22.6                         2459        First placement of every level
2026-12-24  gridder_frontend  placement   -384.1     -57389      -11.1                         3501        First placement of every level
2026-12-24  gridder_tile      placement   +16.5      0           -9.6                          2570        First placement of every level
2026-12-24  gridder_frontend  placement   +15.5      0           -8.5                          3644        First placement of every level
2026-12-24  gridder_top       placement   -18.6      -18.6       -13.8                         1261        First placement of every level
2026-12-24  gridder_tile      finish      +9.2       0           +1.2        0         0                  First route of the tile
2026-12-25  gridder_tile      placement   +17.9      0           -8.8                          2591        First full pass
2026-12-25  gridder_frontend  placement   +16.6      0           +1.4                          3673        First full pass
2026-12-25  gridder_top       placement   +14.7      0           0.0                           1268        First full pass
2026-12-25  gridder_tile      finish      +6.4       0           +3.7        0         0       2867        First full pass
2026-12-25  gridder_frontend  finish      +11.5      0           -4.7        0         0       4029        First full pass
2026-12-25  gridder_top       clock tree  -86.3      -4249       -5.6                          1268        First full pass
2026-12-25  gridder_tile      placement   +17.8      0           -8.7                          2465        Second full pass
2026-12-25  gridder_frontend  placement   +16.6      0           +1.2                          3665        Second full pass
2026-12-25  gridder_tile      finish      +9.3       0           +11.5       0         0       2724        Second full pass
2026-12-25  gridder_frontend  finish      -7.1       -18.7       +4.8        0         0       4016        Second full pass
2026-12-25  gridder_top       placement   +25.0      0           +0.1                          1271        Second full pass
2026-12-25  gridder_top       clock tree  +1.2       0           -63.7                         1271        Second full pass
2026-12-25  gridder_top       finish      -854.1     -43105      -442.5      0         0       1558        Second full pass
2026-12-25  gridder_tile      placement   +17.8      0           -8.7                          2465        Third pass
2026-12-25  gridder_tile      finish      +8.0       0           +10.5       0         0       2724        Third pass
2026-12-25  gridder_frontend  finish      -10.2      -19.5       +1.1        0         0                  Third pass
2026-12-25  gridder_frontend  clock tree  +7.5       0           +6.9                                      Third pass
2026-12-25  gridder_frontend  finish      +4.6       0           +0.2        0         0       4012        Third pass
2026-12-25  gridder_top       placement   -102.5     -22763      -3.7                          1248        Third pass
2026-12-25  gridder_top       clock tree  -135.2     -32788      +11.5                         1248        Third pass
2026-12-25  gridder_top       placement   +23.0      0           -3.0                          1283        Fourth pass
2026-12-25  gridder_top       clock tree  -25.6      -138.7      +10.5                         1283        Fourth pass
2026-12-25  gridder_top       GR repair   -107.8                 -14.5       0                             Fourth pass
2026-12-25  gridder_tile      finish      +11.0      0           +10.3       0         0       2724        Fourth pass
2026-12-25  gridder_frontend  finish      +4.6       0           +0.2        0         0       4012        Fourth pass
2026-12-25  gridder_top       placement   +11.7      0           -2.4                          1285        Fourth pass
2026-12-25  gridder_top       clock tree  -13.8      -128.5      +10.9                         1285        Fourth pass
2026-12-26  gridder_top       finish      -148.7     -1893.6     -260.0      0         0       1571        Fourth pass
2026-12-26  gridder_top       GR repair   -6.7       -13.7                                                 Fourth pass
2026-12-26  gridder_tile      finish      +11.0      0           +10.3       0         0       2724        Fifth pass
2026-12-26  gridder_frontend  finish      +4.6       0           +0.2        0         0       4012        Fifth pass
2026-12-26  gridder_top       placement   +19.8      0           -2.4                          1285        Fifth pass
2026-12-26  gridder_top       clock tree  -5.9       -16.0       +11.5                         1285        Fifth pass
2026-12-26  gridder_top       GR repair   -169.5     -2500.9     +2.3        0                             Fifth pass
2026-12-26  gridder_top       route       -519.4     -12323.2    -5.9        0         0                   Fifth pass
2026-12-26  gridder_top       ECO         -720.7     -8301.6     -4.3        0         0                   Fifth pass
2026-12-26  gridder_top       ECO                                                        747                 Fifth pass
2026-12-26  gridder_top       ECO         -492.1     -3798.8     -4.9        0         0                   Fifth pass
2026-12-26  gridder_top       finish      -35.4      -46.3       -174.3      0         0       1592        Fifth pass
2026-12-26  gridder_top       finish      -35.4      -46.3       -180.2      0         0       1593        Fifth pass
2026-12-26  gridder_top       placement   +16.3      0           -4.2                          1272        Sixth pass
2026-12-26  gridder_top       clock tree  +5.5       0           +0.9                                      Sixth pass
2026-12-26  gridder_top       GR repair   -5.5       -10.1       +4.1        0                             Sixth pass
2026-12-26  gridder_top       route       -73.2                  -7.9        0         0                   Sixth pass
2026-12-26  gridder_top       finish      -56.0                  -68.6       0         0                   Sixth pass
2026-12-26  gridder_top       finish      -26.5                  -66.5       0         0                   Sixth pass
2026-12-26  gridder_top       finish      -22.4      -57.7       -1.9        0         0       1614        Sixth pass
2026-12-26  gridder_top       finish      -1.3       -2.8        +1.1        0         0                  Seventh pass
2026-12-26  gridder_top       finish      +4.0       0           +1.1        0         0      1614        Seventh pass
2026-12-26  gridder_top       GR repair   -63.7      -722.2      +5.3        0                            Seventh pass
2026-12-26  gridder_top       route       -56.5                  -4.6        0         0                  Seventh pass
2026-12-26  gridder_top       finish      -20.8      -230.0      +5.5        0         0                  Seventh pass
2026-12-26  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Seventh pass
2026-12-26  gridder_frontend  finish      +4.6       0           +0.2        0         0      4012        Seventh pass
2026-12-26  gridder_top       finish      -22.4      -57.7       -1.9        0         0      1614        Seventh pass
2026-12-26  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Seventh pass
2026-12-26  gridder_frontend  finish      +4.6       0           +0.2        0         0      4012        Seventh pass
2026-12-26  gridder_top       finish      +4.0       0           +1.1        0         0      1614        Seventh pass
2026-12-26  gridder_frontend  finish      +1.1       0           +0.3        0         0      4067        Eighth pass
2026-12-26  gridder_top       finish      -5.9       -23.7       +2.3        0         0                  Eighth pass
2026-12-26  gridder_top       finish      -2.6       -12.3       +2.3        0         0                  Eighth pass
2026-12-26  gridder_top       finish      -2.6       -12.9       +1.8        0         0                  Eighth pass
2026-12-26  gridder_top       finish      -2.6       -12.9       +2.0        0         0                  Eighth pass
2026-12-26  gridder_top       GR repair   -52.6      -1754.9     -1.6        0                            Eighth pass
2026-12-26  gridder_top       finish      -22.2      -560.2      +6.6        0         0                  Eighth pass
2026-12-27  gridder_top       finish      -23.1      -637.4      -4.4        0         0      1629        Eighth pass
2026-12-27  gridder_frontend  finish      +0.9       0           +1.2        0         0      4078        Ninth pass
2026-12-27  gridder_top       finish      -14.8      -34.0       -5.3        0         0                  Ninth pass
2026-12-27  gridder_top       finish      -11.9      -21.9       -14.3       0         0                  Ninth pass
2026-12-27  gridder_top       finish      -15.8      -39.8       -16.7       0         0                  Ninth pass
2026-12-27  gridder_top       GR repair   -349.6     -1645.1     +18.0       0                            Ninth pass
2026-12-27  gridder_top       route       -42.4                  -6.0        0         0                  Ninth pass
2026-12-27  gridder_top       finish      +15.2      0           -34.9       0         0                  Ninth pass
2026-12-27  gridder_top       finish      +16.6      0           -24.9       0         0                  Ninth pass
2026-12-27  gridder_top       finish      -6.3       -110.0      -28.6       0         0                  Ninth pass
2026-12-27  gridder_top       finish      -9.0       -197.3      -23.4       0         0                  Ninth pass
2026-12-27  gridder_top       finish      -6.3       -110.0      -28.6       0         0      1713        Ninth pass
2026-12-27  gridder_top       finish      +7.4       0           -4.8        0         0                  Tenth pass
2026-12-27  gridder_top       finish      +18.0      0           -7.1        0         0                  Tenth pass
2026-12-27  gridder_top       finish      +18.7      0           -11.4       0         0      1794        Tenth pass
2026-12-27  gridder_top       finish      +18.7      0           -11.4       0         0      1794        Tenth pass
2026-12-27  gridder_top       finish      +15.2      0           +6.2        0         0                  Eleventh pass
2026-12-27  gridder_top       finish      +15.6      0           +1.2        0         0                  Eleventh pass
2026-12-27  gridder_top       finish      -2.0       -2.0        -12.1       0         0                  Eleventh pass
2026-12-27  gridder_top       finish      +14.9      0           -6.7        0         0                  Eleventh pass
2026-12-27  gridder_top       finish      +14.9      0           -4.5        0         0                  Eleventh pass
2026-12-27  gridder_top       finish      +15.6      0           +6.3        0         0                  Eleventh pass
2026-12-27  gridder_top       finish      +15.6      0           +6.3        0         0      1836        Eleventh pass
2026-12-27  gridder_top       finish      +15.6      0           +6.3        0         0      1836        Eleventh pass
2026-12-27  gridder_top       finish      +15.6      0           +6.3        0         0                  Twelfth pass
2026-12-27  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Twelfth pass
2026-12-27  gridder_frontend  finish      +0.9       0           +1.2        0         0      4078        Twelfth pass
2026-12-27  gridder_top       finish      +15.6      0           +6.3        0         0      1836        Twelfth pass
2026-12-28  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Thirteenth pass
2026-12-28  gridder_frontend  finish      -23.6      -162.5      +1.8        0         0      4164        Thirteenth pass
2026-12-28  gridder_frontend  finish      +5.0       0           +8.1        0         0      4169        Thirteenth pass
2026-12-28  gridder_top       finish      -711.2     -6118       -322.2      0         0      1770        Thirteenth pass
2026-12-28  gridder_top       finish      -43.5      -667.6      -26.6       0         0                  Thirteenth pass
2026-12-28  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Thirteenth pass
2026-12-28  gridder_frontend  finish      +5.5       0           +6.7        0         0      4163        Thirteenth pass
2026-12-28  gridder_top       route       -59.2                  -10.5       0         0                  Thirteenth pass
2026-12-28  gridder_top       finish      -31.9      -399.9      -32.7       0         0      1749        Thirteenth pass
2026-12-28  gridder_top       finish      -29.5      -351.8      +6.0        0         0                  Thirteenth pass
2026-12-28  gridder_top       finish      -34.9      -385.2      +3.7        0         0                  Fourteenth pass
2026-12-28  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Fourteenth pass
2026-12-28  gridder_frontend  finish      +5.5       0           +6.7        0         0      4163        Fourteenth pass
2026-12-28  gridder_top       route       -278.6                 +4.7        0         0                  Fourteenth pass
2026-12-28  gridder_top       finish      -368.7     -1026       -437.9      0         0      1897        Fourteenth pass
2026-12-28  gridder_top       ECO         -209.9                 -267.9      0         0                  Fourteenth pass
2026-12-29  gridder_top       finish      +5.4       0           -1.1        0         0                  Fifteenth pass
2026-12-29  gridder_top       finish      -7.6       -7.6        +2.4        0         0                  Fifteenth pass
2026-12-29  gridder_top       ECO                                                                         Fifteenth pass
2026-12-29  gridder_top       finish      +9.9       0           +12.7       0         0      1851        Fifteenth pass
2026-12-29  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Fifteenth pass
2026-12-29  gridder_frontend  finish      +5.5       0           +6.7        0         0      4163        Fifteenth pass
2026-12-29  gridder_top       route       -431.7                 -3.9        0         0                  Fifteenth pass
2026-12-29  gridder_tile      finish      +11.0      0           +10.3       0         0      2724        Sixteenth pass
2026-12-29  gridder_frontend  finish      +5.0       0           +8.1        0         0      4169        Sixteenth pass
2026-12-29  gridder_top       clock tree                                                                   Sixteenth pass
2026-12-29  gridder_tile      finish      +9.5       0           +8.8        0         0      2712        Sixteenth pass
2026-12-29  gridder_frontend  finish      +5.2       0           +9.6        0         0      4161        Sixteenth pass
2026-12-29  gridder_top       GR repair   -4.0       -4.0        -3.1        0                             Sixteenth pass
2026-12-29  gridder_top       route       -31.0                  +2.5        0         0                  Sixteenth pass
2026-12-29  gridder_top       ECO                                                       2                  Sixteenth pass
2026-12-30  gridder_tile      finish      +9.5       0           +8.8        0         0      2712        Seventeenth pass
2026-12-30  gridder_frontend  finish      +5.0       0           +9.1        0         0      4162        Seventeenth pass
2026-12-30  gridder_top       GR repair   -35.4      -2373.2     -9.3        0                            Seventeenth pass
2026-12-30  gridder_top       ECO                                                      226                Seventeenth pass
2026-12-30  gridder_top       finish      -13.3      -78.6                   0         0                  Seventeenth pass
2026-12-30  gridder_top       finish      -3.2       -5.5                    0                            Seventeenth pass
2026-12-30  gridder_top       finish      -6.5       -14.4                   0         0                  Seventeenth pass
2026-12-30  gridder_tile      finish      +9.5       0           +8.8        0         0      2712        Seventeenth pass
2026-12-30  gridder_frontend  finish      +5.2       0           +9.5        0         0      4161        Seventeenth pass
2026-12-30  gridder_top       GR repair   -14.0      -748.3      -4.8        0                            Seventeenth pass
2026-12-30  gridder_top       finish      +8.6       0           +12.8       0         0      1755        Seventeenth pass
==========  ================  ==========  =========  ==========  ==========  ========  =====  ==========  ====================================

In the fifth pass every level was built again from committed files. The
top's placement, clock-tree and "GR repair" rows are those of its final
build; the "route" row above them is the trial with the PLL configuration
logic fenced with its flops, timed on the extracted routed database. The
three "ECO" rows are tries of the top's ECO steps on the same routed
database, timed by the flow's final report (the second stopped in
detailed routing with 747 violations), and the two finish rows are
sign-off's, before and after the ECO's hold margin went from 5 to 15 ps
(run record "Fifth pass").

In the fourth pass, the first three top rows are trial runs on the third
pass's partition views (4 threads); "GR repair" is the repair on global
routes, there tried on a saved global route. The next four rows are the
clean-checkout run, and the last one is the trial with the front end
2.16 um in from the core's edge, which stopped in the router before
detailed routing (run record "Fourth pass"). The clean run's finish row is
sign-off's, as below, with the fabric clock's TNS from the flow's own
report.

The top's placement and clock-tree rows are its fabric clock (the clock
tree row's hold is the worst over both clocks). At its first placement its
core clock had +100.0 ps of setup and +9.0 ps of hold, in the first full
pass +145.0 ps at placement and +40.2 ps after the tree, in the second +57.2
ps and +24.9 ps. The top's finish row is sign-off's: setup at SS in func,
hold in shift, and the TNS of the core clock from the flow's own report.
Area at finish is sign-off's cell area, which counts the clock and hold
buffers; DRC is sign-off's deck run on the GDS. Up to the clock tree the
top is timed with the partitions' Liberty views; sign-off times it flat,
partitions included.

The sixth pass's route row is the extracted routed top before its ECO
(the ECO stage's own figures). Its first two finish rows are sign-off's
timing checks alone, after the fifth pass's ECO steps and after the
re-balancing ECO; the last is the record run, whose TNS is sign-off's sum
of the setup misses.

In the seventh pass the first two top rows are sign-off's timing checks
after the ECO's first and last trial of threshold swaps on the sixth
pass's routed top (hold is the worst of both modes; the last row's area is
the record run's). The next three are the trial with a trunk buffer at the
scan clock's pin, rebuilt from the clock tree: the route stage's estimate
after repair, the extracted routed top before its ECO, and sign-off's
timing. Then come the clean-checkout run of commit 6b18786 (the sixth
pass's flow, which it repeated) and the clean-checkout run of commit
279463c, the release; their finish rows are sign-off's.

In the eighth pass the front end's row is its record run. The next four
top rows are sign-off's timing checks on the seventh pass's routed top
after the ECO trials with the slew step (run record "Eighth pass"; hold is
the worst of both modes, TNS sign-off's sum of the setup misses). Then
come the rebuilt top's route stage (estimate after repair), its first
complete ECO with the slew step and no setup check on the splits (the
flow's own final report), and the record run of commit 609bb24.

In the ninth pass the front end's row is its record run. The next three
top rows are sign-off's timing checks on the eighth pass's routed top after
the ECO trials (run record "Ninth pass"; hold is the worst of both modes,
TNS sign-off's sum of the setup misses). Then come the rebuilt top's route
stage (estimate after repair on global routes, and the extracted routed
top at the ECO's start), sign-off's timing checks after each of the four
ECO runs on that route, and the record run of the kept ECO.

In the tenth pass the three top rows are sign-off's timing checks after
the three ECO trials on the ninth pass's routed top (run record "Tenth
pass"; hold is the worst of both modes, shift hold at FF in each). The
third trial's database then had its record run, with the same figures,
and the last row is the clean-checkout run of commit 9baf9e2, which
repeated it.

In the eleventh pass the first six top rows are sign-off's timing checks
after the ECO trials A, C, D, E, F and H on the tenth pass's routed top
(run record "Eleventh pass"; trial B gave trial A's database; hold is the
worst of both modes). The next row is the record run of trial H's ECO,
SIGNOFF PASS, and the last the clean-checkout run of commit a131695,
which repeated it.

In the twelfth pass the first top row is sign-off's timing checks after
``make finish`` ran the ECO with the skew step on the kept build (run
record "Twelfth pass"; hold is the worst of both modes). The last three
rows are the clean-checkout run of commit 827a6ca, SIGNOFF PASS on every
level.

In the thirteenth pass the first four rows are the clean-checkout runs of
commits d029837 (tile and front end) and c38677b (front end and top; the
front end's row is its record run on that build, the top's is sign-off's
with hold in shift at FF). The fifth is sign-off's timing checks after the
mended ECO on that run's routed top, as a trial. The last four are the
clean-checkout run of commit 74eee4a: the tile and front end sign-off, the
top's extracted route at the ECO's start (the flow's own figures), and
the top's sign-off (hold in shift at FF, TNS sign-off's sum of the setup
misses). The last row is sign-off's timing checks after the ECO of commit
139203a on that run's route (run record "Thirteenth pass").

In the fourteenth pass the first row is sign-off's timing checks after
the changed ECO on the thirteenth pass's last route (old RTL; hold is the
worst of both modes). The next four are the clean-checkout run of commit
4660e02: the tile and front end sign-off (their stages built in the
clean-checkout run of 8f799c2), the top's extracted route at the ECO's
start (the flow's own figures), and the top's sign-off (hold the worst of
both modes, TNS sign-off's sum of the setup misses at SS). The last row is
the flow's own routed figures after the trial that limited the lock-up
latches' nets, on that run's route (run record "Fourteenth pass").

In the fifteenth pass the first four top rows are trials A to D of the
top's ECO on the route of the fourteenth pass's clean-checkout run:
sign-off's timing checks for A, B and D (hold the worst of both modes),
and C, which stopped in detailed routing with 98 violations. The next
three are the clean-checkout run of commit cb4ea9d from an empty build:
the tile and front end sign-off, and the top's extracted route at the
ECO's start (the flow's own figures); that run was stopped in the ECO's
detailed route (run record "Fifteenth pass").

In the sixteenth pass the first three rows are the clean-checkout run of
commit a441352 from an empty build: the tile and front end sign-off, and
the top's clock tree stage, which stopped in legalization (DPL-0036). The
other five are the clean-checkout run of commit 67f715a from an empty
build: the tile and front end sign-off, the top's global route after
repair and its extracted route at the ECO's start (both the flow's own
figures), and the ECO's detailed route, which stayed at two shorts on M6
(run record "Sixteenth pass").

In the seventeenth pass the first seven rows are the clean-checkout run
of commit 3cff94a from an empty build (run C): the tile and front end
sign-off, the top's global route after repair (the flow's own figures),
the ECO's detailed route at 20 iterations (226 violations on four boxed
nets, stopped), and sign-off's timing checks on three later ECOs of the
same route, at commits d802588, 4fcfa96 and 08e9f2d, whose TNS is
sign-off's sum of the setup misses at SS. Hold passed in all three, and
the flow read +13.2 to +13.5 ps at FF. DRC is sign-off's deck on the GDS,
which was not read for the second of them. The last four rows are the
clean-checkout run of 38d7bd7 from an empty build (run D): the tile and
front end sign-off, the top's global route after repair (the flow's own
figures), and the top's sign-off, SIGNOFF OPEN only on the record check
(run record "Seventeenth pass").
