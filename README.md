# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, eighth pass](runs/gridder_top_final.png)

The design is **not signed off**. In the eighth pass (run record "Eighth
pass"), on the build of commit 609bb24, `gridder_tile` and
`gridder_frontend` give **SIGNOFF PASS**. The top routes clean and passes
DRC, LVS, IR drop, equivalence, crossings, its clock checks and its scan
shift. It is SIGNOFF OPEN on two items: setup at SS on `drain_tready`
into the output register (-23.1 ps) with shift hold at FF on `vis_tvalid`
(-4.4 ps), and slew at 33 pins (186 in the seventh pass). Flat timing
misses the same setup path in function and hold in shift inside the front
end's input FIFO. Release 1.0 (below) is the seventh pass. The RTL is
frozen (specification, RTL freeze).

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Eighth pass" is the build of commit 609bb24 made by `make` on a kept build
folder (the tile as in the seventh pass, the front end and the top rebuilt),
with sign-off on each level (`--record` on the front end and the top),
scan shift, own checks, flat timing, IR split and hand-off views on that
build. No clean-checkout `make signoff` ran in that pass. Figures that rest
on the kit's typical-only memory views (every path into or out of a table,
bank or FIFO macro, and the macros' power) are estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Eighth pass, 609bb24) |
| Bench, gate-level runs | every run passes | 15 of 15 bench items, 20 of 20 gate-level items on the top | sign-off `bench`, `gatesim` (Eighth pass) |
| Mutants, coverage | limits of the sign-off configuration | pass on every level; the survivors at the top were traced at the ports and none can be told apart there within the specification (verification document, Mutants) | sign-off `mutants`, `coverage` (Eighth pass; tile: Seventh pass) |
| Tile sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +11.0 ps, hold +10.3 ps, IR 0.497% (estimate, bank power from the requirements) | `make -j3 signoff` (Seventh pass, 279463c; unchanged since) |
| Front-end sign-off | SIGNOFF PASS | **PASS** (28 passed with `--record`): setup +1.1 ps, hold +0.3 ps, IR 0.439% (estimate) | sign-off (Eighth pass, 423a61d) |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (28 passed, open: slack, electrical): setup -23.1 ps at SS on `drain_tready` (estimate: typical-only macro views), functional hold +6.9 ps at FF, shift hold -4.4 ps at FF; 33 pins over the slew limit | sign-off with `--record` (Eighth pass, 609bb24) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Eighth pass; tile: Seventh pass) |
| Scan shift | every chain shifts | 8 of 8 (tile), 8 of 8 (front end), 48 of 48 (top) on the final netlists | `make scan-shift` (Eighth pass; tile: Seventh pass) |
| SLVT share | at most 35% per level | tile 24.0%, front end 20.1%, top 10.6% | `make targets` (Eighth pass; tile: Seventh pass) |
| Clock slew, own target | 60 ps at typical at every tree pin | tile met; front end met (55.3 ps); top 64.7 ps at `clktrunk_fabric_clk_3/A` in both modes and 65.5 ps in shift at the scan clock's first trunk buffer (misses) | `make targets` (Eighth pass) |
| Top clock tree, own target | register skew 60 ps | core 75.5 ps, fabric 107.3 ps at slow (miss) | `make targets` (Eighth pass) |
| Top IR drop | 1.5% | **VDD 1.486%** (estimate: macro powers from the requirements) | sign-off `ir` (Eighth pass) |
| IR across levels | VDD 2%, VDDA 2% | VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116% | `make ir-split` (Eighth pass) |
| Flat timing | clean in both modes across both levels | func setup -23.7 ps (slow), func hold +1.4 ps (fast); shift hold +8.0 ps (slow) and -15.8 ps (fast), inside the front end's input FIFO | `make flat-timing` (Eighth pass, 609bb24) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | +598.6 ps setup at SS, +11.2 ps hold at FF | `make flat-timing` (Eighth pass, 609bb24) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | 21 of 21 floorplan items on the routed top | `flow/checks/floorplan_check.tcl` (Eighth pass) |
| Hand-off views | built from the final databases, the top's views agree with flat timing | built; check 106 of 106 | `make handoff`, `make handoff-check` (Eighth pass, 609bb24) |
| DRC, LVS | clean | clean on every level | sign-off `drc`, `lvs` (Eighth pass; tile: Seventh pass) |

## Closed and open

Closed: both partitions (sign-off), the front end's own targets (its
clock slew since the eighth pass), the top's power grid (IR drop), its
scan (48 of 48 chains with lock-up latches), its crossings and
constraints, its clock checks (port-register skew), the PLL configuration
register's timing, flat timing on the front end's FIFO data paths in
shift, and the hand-off check.

Open, each with its figure and cause in `signoff/pending`: the top's setup
on `drain_tready` into the output register and its shift hold on
`vis_tvalid`, both from the route of the rebuilt top; slew at 33 pins on
nets that run round the tiles over ground where no buffer can stand; flat
timing in shift, now from the front end's FIFO read pointer into its
fabric-side synchronizer, since the rebuilt top drives the front end's two
clock pins in the other order, and in function on the same
`drain_tready` path as the top; the top's own register-skew and
clock-slew targets. Sign-off's slew check does not judge the partitions'
input pins: a probe on the eighth pass's top found 4 of them over 320 ps,
the worst 551 ps at `u_tile1/bcast_last` (the seventh pass had the front
end's scan inputs at 1.6 ns).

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

The eighth pass came after the release and is not a release: it closes
the front end's clock slew and its FIFO data paths in shift and cuts the
top's slew misses from 186 to 33 pins, but its rebuilt top misses setup
and shift hold that the release's top met.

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
OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, used where it lies. Sign-off is the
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
    signoff run signoff/gridder_top.toml --only lock,design,bench --out build/signoff/bench

`build/` is a link to a folder outside the checkout. Each stage reruns only
when the content of its inputs changes. Under `make -j3 signoff` the two
partitions build side by side (7 threads each) and their sign-off runs go
on beside the top's build (8 threads); the top's sign-off starts once
theirs have ended, since it reads their verdicts. Results repeat exactly
only at those thread counts.

## Test

    make ci

This is what `.ci/run` calls: sign-off's lock, design, bench, mutant and
coverage checks on the top, the tile through placement with the floorplan check
(and a test that the check fails on bad input), and sign-off's early
constraint checks on every level.
