# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, seventeenth pass, run D](runs/gridder_top_final.png)

The design is **not signed off**. The last clean-checkout `make -j3
signoff`, of commit 38d7bd7 from an empty build (run D, run record
"Seventeenth pass"), gave **SIGNOFF PASS** on `gridder_tile` and
`gridder_frontend` with their scan shift and own targets, and finished
the top with **SIGNOFF OPEN** (31 passed): every check passed, DRC and
LVS included (setup +8.6 ps at SS, hold +12.8 ps, no slew pin over the
limit), but the record check, whose file still held the twelfth pass's
top (cell area 1755.5 um2 against 1836.5 recorded). Top scan shift and
the floorplan check passed, and the top's own targets missed at one clock pin (63.4 ps at typical against 60). A second full
top sign-off with `--record` on the same build gave SIGNOFF PASS (31
passed) and renewed `runs/signoff.csv`. Four-state passed. The bench at two
and four terms, flat timing, IR split and the hand-off views had not ended
when these files were written. This is the last layout that finished. The last
signed-off layout is Release 2.0 (commit 827a6ca), which still has the
visibility input fault that the current RTL mends (specification, Input
FIFO). The RTL is frozen (specification, RTL freeze), with the two changes
named there.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Run D" is `make -j3 signoff` from a clean checkout of commit 38d7bd7,
built from an empty `build/` at 7 threads a level (run record
"Seventeenth pass"). "Run C" is the same from a clean checkout of
3cff94a, whose top's ECO was run again at later commits on the same route
(attempt 4 at 08e9f2d, same record). "Fourteenth pass" is the
clean-checkout run of 4660e02. Figures that rest on the kit's
typical-only memory views (every path into or out of a table, bank or
FIFO macro, and the macros' power) are estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Run D, 38d7bd7) |
| Bench, gate-level runs | every run passes, `hold_entry` included | every bench item (16 of 16) and every gate-level item (22 of 22) at the top; every one on the partitions | sign-off `bench`, `gatesim` (Run D) |
| Bench at two and four terms | every run passes | not ended when these files were written (passed 11 of 11 at each size on the sixteenth pass's run of a441352) | `make bench-terms` (Run D) |
| Mutants, coverage | limits of the sign-off configuration | pass on every level (coverage 3 of 3 at the top); the survivors are listed in the verification document, Mutants | sign-off `mutants`, `coverage` (Run D) |
| Four-state reset check | no control output unknown after reset | 9 of 9 | `make four-state` (Run D) |
| Tile sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +9.5 ps, hold +8.8 ps, IR 0.391% (estimate, bank power from the requirements) | `make -j3 signoff` (Run D) |
| Front-end sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +5.2 ps, hold +9.5 ps, IR 0.398% (estimate) | `make -j3 signoff` (Run D) |
| Top sign-off | SIGNOFF PASS | **OPEN** (31 passed): setup +8.6 ps at SS, hold +12.8 ps, slew, routing, IR, DRC and LVS met; open only on record (cell area 1755.5 um2 against the twelfth pass's 1836.5) | `make -j3 signoff` (Run D) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Run D) |
| Placed cells | about 118,000 | 129,837: tile 21,059 four times, front end 33,080, top 12,521 ; taps, fillers and macros not counted | sign-off `placed_cells` (partitions), final database (top) (Run D) |
| Scan shift | every chain shifts | every chain and the flop count: 9 of 9 (tile), 9 of 9 (front end), 49 of 49 (top) on the final netlists | `make scan-shift` (Run D) |
| SLVT share | at most 35% per level | tile 22.9%, front end 23.3%, top 7.1% | `make targets` (Run D) |
| Clock slew, own target | 75 ps at slow, 60 ps at typical and fast at every tree pin | met on the tile and the front end; **top: one pin over** at typical and fast, `wire3684/A` 63.4 ps at typical and 60.0 ps at fast (71.1 ps at slow) | `make targets` (Run D) |
| Top clock tree, own target | register skew 60 ps | core 41.1 ps, fabric 56.8 ps at slow | `make targets` (Run D) |
| Top IR drop | 1.5% | VDD 1.48%, VDDA 0.12% (estimate: macro powers from the requirements) | sign-off `ir` (Run D) |
| IR across levels | VDD 2%, VDDA 2% | not ended when these files were written (top 1.48% + tile 0.391% = 1.87% on VDD from the two sign-off runs) | `make ir-split` (Run D) |
| Flat timing | clean in both modes across both levels | **not ended when these files were written** | `make flat-timing` (Run D) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | not ended when these files were written | `make flat-timing` (Run D) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | every floorplan item on the routed top | `flow/checks/floorplan_check.tcl` (Run D) |
| Hand-off views | built from the final databases, the top's views agree with flat timing | not ended when these files were written | `make handoff`, `make handoff-check` (Run D) |
| DRC, LVS | clean | clean on every level | sign-off `drc`, `lvs` (Run D) |

## Closed and open

Closed on run D: the top's ECO route (no violation left, with no repair
round), its slew (no pin over the limit) and its setup (the AHB address
decode into the read data registers had missed by 6.5 ps on run C; run D
met setup by 8.6 ps). The top's record is renewed from run D. Open, each in
`signoff/pending`: the top's clock slew target at one pin, and flat
timing, which has not run on a top with the input mend (run record
"Seventeenth pass"). The clock delay buffer that the top's ECO gives a port register whose setup
still misses has not run on a layout, since run D needed none.

Weaknesses found and not closed. Every ECO run routes the whole top
again, and the top's clock tree stage does not repeat at 7 threads (two
builds of one placement give different trees), so the top's small
margins move between runs: the route stage's repaired setup read -4.0 ps
on one clean-checkout run and -35.4 ps on the next, from the same inputs.
The front end's placement does not repeat exactly either
(`optimize_mirroring` differs in the last digit of its wire length), so
one commit can give two front-end layouts (33,080 and 33,083 placed
cells). The route stage leaves the middle and vertical channels full, so
nets that the ECO wires again can detour round the tiles. The ECO boxes
such nets' guides and routes any net left with a violation again, which
took its detailed route to zero violations on run C, at up to 50 minutes
for the whole ECO. Sign-off's slew check does not judge the partitions'
input pins. The partitions' timing views carry no on-chip variation on the
partitions' own share of a path (`write_timing_model` leaves the derates
out), which the top's ECO covers with a 60 ps margin on paths into
partition inputs and flat timing checks. Nothing checks that the front
end's table access serves a pending request in the first free cycle,
since only an assertion inside the frozen RTL could see it (one mutant
survives there).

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
runs every one of them, so no ECO script or patch stands outside the
build.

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
