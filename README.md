# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, fifteenth pass, trial D](runs/gridder_top_final.png)

The design is **not signed off** at the top. The last clean-checkout
`make -j3 signoff`, of commit 67f715a from an empty build, gave **SIGNOFF
PASS** on `gridder_tile` and `gridder_frontend` with their scan shift and
own targets, and built the top through routing (setup -4.0 ps after the
route stage's repair), but the top's ECO could not route: its detailed
route of the whole top stayed at two shorts on M6, so the top has no
final database from that run and its sign-off, flat timing and hand-off
views did not run (run record "Sixteenth pass"). The best top layout is
still the fifteenth pass's trial D, an ECO trial on an older route (setup
+9.9 ps, hold +12.7 ps, three pins up to 11.1 ps over the slew limit, and
one flat-timing setup miss of 6.3 ps). The last signed-off design is
Release 2.0, which has the input fault that the thirteenth pass mended.
The RTL is frozen (specification, RTL freeze), with the two changes named
there.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sixteenth pass" is `make -j3 signoff` from a clean checkout of commit
67f715a, built from an empty `build/`, whose top stopped in its ECO. "Trial D" is
the top's ECO of commit 899efb6 run by `make finish` on the route of
the fourteenth pass's run, and judged by sign-off's timing checks, the
own targets and flat timing. "Fourteenth pass" is `make -j3 signoff`
from a clean checkout of commit 4660e02, whose partition stages came from
a clean-checkout run of 8f799c2 with the same inputs. Figures that rest on the kit's
typical-only memory views (every path into or out of a table, bank or
FIFO macro, and the macros' power) are estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Fourteenth pass, 4660e02) |
| Bench, gate-level runs | every run passes | every bench and gate-level item on every level | sign-off `bench`, `gatesim` (Fourteenth pass) |
| Bench at two and four terms | every run passes | 11 of 11 at each size, and all 11 at four terms fail with the planted fault | `make bench-terms`, sign-off `faults` (f178f19) |
| Mutants, coverage | limits of the sign-off configuration | pass on every level; the survivors at the top and in the front end were traced at the ports, and none changes what the specification fixes there (verification document, Mutants) | sign-off `mutants`, `coverage` (Fourteenth pass) |
| Four-state reset check | no control output unknown after reset | 9 of 9 | `make four-state` (Fourteenth pass) |
| Tile sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +9.5 ps, hold +8.8 ps, IR 0.391% (estimate, bank power from the requirements) | `make -j3 signoff` (Sixteenth pass, 67f715a) |
| Front-end sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +5.2 ps, hold +9.6 ps, IR 0.398% (estimate) | `make -j3 signoff` (Sixteenth pass, 67f715a) |
| Top sign-off | SIGNOFF PASS | **not run**: the ECO's detailed route stayed at 2 shorts on M6, so no final database | `make -j3 signoff` (Sixteenth pass, 67f715a) |
| Top sign-off, best layout | SIGNOFF PASS | **FAIL** (26 passed): setup +9.9 ps at SS, hold +12.7 ps, clocks, DRC and LVS met; **3 pins over the slew limit** (worst 331.1 ps at SS); `levels` failed because the trial's folder held no partition runs; record open | `signoff run` on Trial D (899efb6) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Fourteenth pass) |
| Placed cells | about 118,000 | 131,393: tile 21,059 four times and front end 33,080 (Sixteenth pass), top 14,077 (Fourteenth pass); taps, fillers and macros not counted | final databases |
| Scan shift | every chain shifts | every chain and the flop count: 9 of 9 (tile), 9 of 9 (front end) on the final netlists (Sixteenth pass), 49 of 49 (top, Fourteenth pass) | `make scan-shift` |
| SLVT share | at most 35% per level | tile 22.9%, front end 23.3% (Sixteenth pass), top 6.8% (Trial D) | `make targets` |
| Clock slew, own target | 75 ps at slow, 60 ps at typical and fast at every tree pin | met on the tile and the front end (Sixteenth pass) and on the top (61.1 ps at slow, 52.7 ps at fast; Trial D) | `make targets` |
| Top clock tree, own target | register skew 60 ps | core 44.7 ps, fabric 53.7 ps at slow | `make targets` (Trial D) |
| Top IR drop | 1.5% | VDD 1.486% (estimate: macro powers from the requirements) | sign-off `ir` (Fourteenth pass) |
| IR across levels | VDD 2%, VDDA 2% | VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116% | `make ir-split` (Fourteenth pass) |
| Flat timing | clean in both modes across both levels | **fail**: func setup -6.3 ps at slow (`vis_tvalid` into the front end's FIFO entry gate); every other group met, hold +7.7 ps (func) and +6.2 ps (shift) at fast. Not run on the front end with the 480 ps visibility budget, since no top was finished with it | `make flat-timing` (Trial D, 899efb6) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | +512.7 ps setup at SS, +44.6 ps hold at FF | `make flat-timing` (Trial D, 899efb6) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | every floorplan item on the routed top (21 of 21) | `flow/checks/floorplan_check.tcl` (Fourteenth pass) |
| Hand-off views | built from the final databases, the top's views agree with flat timing | built; check 111 of 111 | `make handoff`, `make handoff-check` (Fourteenth pass, 4660e02) |
| DRC, LVS | clean | clean on every level | sign-off `drc`, `lvs` (Fourteenth pass) |

## Closed and open

Open, each with its figure in `signoff/pending`: the top's routing (the
ECO's detailed route of the clean-checkout run of 67f715a ended no run,
stuck at two shorts on M6), the top's slew (three pins on trial D), the
record of its figures, and flat timing (one setup path into the front end
on trial D, not run since). The sixteenth pass widened the front end's
visibility budget to 480 ps for the derates that only flat timing sees,
gave the tile's drain lane and control outputs `BUFx6f` port buffers, and
added two guards to the top's flow after a clean-checkout run of a441352
stopped in the top's clock tree stage. None of these has yet been judged
on a finished top. Every own check of the partitions passed on the
clean-checkout run of 67f715a; four-state and the bench at two and four
terms passed on the clean-checkout run of a441352 (run record "Sixteenth
pass").

Weaknesses found and not closed: every ECO run routes the whole top
again, so small margins move between runs (the trials of the eleventh
pass spread by about 18 ps of setup and 22 ps of hold), and the route
stage leaves the middle and vertical channels full, so that nets which the
ECO wires again can detour round the tiles. The ECO now boxes such nets'
guides, but nets that the route stage itself detoured cannot be boxed
(on trial C the detailed router still read 98 violations after 30
passes), and the whole ECO took from 20 to 48 minutes on the trials.
On the sixteenth pass the ECO's detailed route did not converge on either
route that it was run on (2 shorts left on one, about 175 violations on
the other). The top's clock tree stage does not repeat
at 7 threads: two runs of the same placement gave different trees, and
their routes read -313.6 and -444.6 ps after repair; the sixteenth pass's
route read -4.0 ps. The front end's placement did not
repeat exactly: two builds of the same inputs at the same thread count
differed in `optimize_mirroring` (half-perimeter wire length 129,868.6 and
129,868.7 um), and the layouts then went apart, so one commit can give two
layouts. (The fourteenth pass's front end gave the same sign-off figures as
the thirteenth pass's third run.) Sign-off's slew check does not judge the partitions' input pins.
The partitions' timing views carry no on-chip variation on the partitions'
own share of a path (`write_timing_model` leaves the derates out), which
the top's ECO covers with a 60 ps margin on paths into partition inputs
and flat timing checks. Nothing checks that the front end's table access
serves a pending request in the first free cycle, since only an assertion
inside the frozen RTL could see it (one mutant survives there).

## Release 2.0

Release 2.0 is the design and flow of commit 827a6ca, documented in the
commit that adds this section. Its figures are those of the twelfth
pass's `make -j3 signoff` from a clean checkout of 827a6ca (run record
"Twelfth pass"), which also built the hand-off views (`make handoff`) and
passed their check. Every level is signed off. The release rebuilds from
its own checkout with `make -j3 signoff` and `make handoff`.

`signoff run signoff/NAME.toml --release` on the same build, each level
in a run of its own, gave:

| Level | Verdict |
|---|---|
| `gridder_tile` | SIGNOFF PASS (29 passed) |
| `gridder_frontend` | SIGNOFF PASS (29 passed) |
| `gridder_top` | SIGNOFF PASS (31 passed) |

Release 2.0 has a fault at the visibility input: a beat shown in the
first fabric cycle of a crossing hold (about three fabric edges after
`core_rst_n` or `lock` falls, or as the fabric domain enters reset) is
taken and dropped, and a whole subgrid can vanish without `vis_lost`.
The thirteenth pass mends it in the RTL (run record "Thirteenth pass").
No layout since then is signed off at the top, so no release follows it
yet. No ECO script of Release 2.0 has gone out of use: the current flow
runs every one of them.

## Release 1.0

Release 1.0 is the design and flow of commit 279463c, documented in the
commit that adds this section. Its figures are those of the seventh
pass's `make -j3 signoff` from a clean checkout of 279463c (run record
"Seventh pass"), which also built the hand-off views (`make handoff`) and
passed their check. The release rebuilds from its own checkout with
`make -j3 signoff` and `make handoff`.

Signed off: `gridder_tile` and `gridder_frontend` (SIGNOFF PASS). Not
signed off: `gridder_top`, SIGNOFF OPEN on slew (186 pins over 320 ps at
SS, worst 911 ps, on nets that detour on M2 and M3 where the channels
cross); flat timing in shift (hold -22.7 ps at FF inside the front end's
input FIFO, whose clock pins the top drives about 80 ps apart in shift);
the top's register skew (80.2 and 111.8 ps against 60 ps) and its clock
slew in shift (69.3 ps at typical against 60 ps at one pin); the front
end's clock slew (65.1 ps against 60 ps at six pins).

`signoff run signoff/NAME.toml --release` on the same build gave:

| Level | Verdict |
|---|---|
| `gridder_tile` | SIGNOFF PASS (29 passed) |
| `gridder_frontend` | SIGNOFF PASS (29 passed) |
| `gridder_top` | SIGNOFF FAIL (30 passed; failed: electrical, the 186 slew pins, which the release bars count as failed) |

The eighth to eleventh passes came after it and are not releases: they
close the front end's clock slew, flat timing and the top's sign-off,
which Release 2.0 takes over.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gridder_pkg.sv` holds the sizes |
| `model/`, `tb/` | bit-exact reference model and the self-checking top-level testbench |
| `views/` | PLL views (generated by `views/core_pll/generate_views.py`) and behavioural macro models |
| `constraints/` | SDC by level and mode (`func`, `shift`), handed over as signed off, and the flow's own additions (`*.flow.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, port budgets, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow uses the installed Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog and KLayout, `flock` from util-linux,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, used where
it lies. Sign-off is the
installed `signoff` command, which the project needs and does not wrap.

## Use

    make place LEVEL=gridder_tile          # synthesis, floorplan, power grid, placement
    make finish LEVEL=gridder_tile         # on to the clock tree, routing, fill and GDS
    make eco LEVEL=gridder_tile            # threshold swaps on the routed level, at the top its own ECO steps (part of finish)
    make views LEVEL=gridder_tile          # LEF and Liberty of a routed partition
    make finish LEVEL=gridder_top          # the top, after both partitions' views
    make -j3 signoff                       # every level to GDS, sign-off, own checks, flat timing
    make targets LEVEL=gridder_tile        # own target checks of a routed level
    make handoff                           # hand-off views of every level, with a manifest
    make handoff-check                     # the top's abstract and Liberty against its database
    make bench-terms                       # sign-off's bench on copies of the top at TERMS = 2 and 4
    signoff run signoff/gridder_top.toml --only lock,design,bench --out build/signoff/bench

`build/` is a link to a folder outside the checkout. Each stage reruns only
when the content of its inputs changes. Under `make -j3 signoff` the two
partitions build side by side and their sign-off runs go on beside the
top's build, each at 7 threads; the top's sign-off starts once theirs have
ended, since it reads their verdicts. Results repeat exactly only at that
thread count. Each stage runs under its level's lock
(`build/LEVEL/.lock`), so two makes that reach one level wait for each
other, and the second finds the stage up to date.

## Test

    make ci

This is what `.ci/run` calls: sign-off's lock, design, bench, mutant,
coverage and faults checks on the top, sign-off's bench at two and four
Taylor terms (`make bench-terms`), the tile through placement with the
floorplan check (and a test that the check fails on bad input), sign-off's
early constraint checks on every level, and the four-state reset check.
