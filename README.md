# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, sixth pass](runs/gridder_top_final.png)

The design is **not signed off**. In the sixth pass (run record "Sixth
pass"), both partitions, `gridder_tile` and `gridder_frontend`, gave
**SIGNOFF PASS**. The top routes clean, passes DRC, LVS, IR drop,
equivalence, crossings, its clock checks and its scan shift, and meets
functional hold at every corner and shift hold at SS and TT. It is open on
functional setup into the drain FIFOs' read enables (-22.4 ps at SS, 8
endpoints), on shift hold at FF on three AHB address inputs (-1.9 ps),
and on slew at 186 pins on nets that detour where the channels cross. The
RTL is frozen (specification, RTL freeze); this pass changed the PLL
configuration register for a reason from the timing reports.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sixth pass" is the sign-off of the build of commit 016aaf8: the
partitions' runs (their builds unchanged from the fifth pass) and the
top's run with `--record`, its scan shift, own checks, flat timing, IR
split and hand-off views on the same database. `make -j3 signoff` then
ran on that build at commit 35340ae and gave the same verdicts (9
passed, 1 open, 3 failed: the top's sign-off open, and the top's and the
front end's own targets and flat timing failed, each listed in
`signoff/pending`). No `make signoff` has yet run from a clean checkout
on this commit. Figures that rest on the kit's
typical-only memory views (every path into or out of a table, bank or
FIFO macro, and the macros' power) are estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Sixth pass, 016aaf8) |
| Bench, gate-level runs | every run passes | 15 of 15 bench items, 20 of 20 gate-level items on the top | sign-off `bench`, `gatesim` (Sixth pass) |
| Mutants, coverage | limits of the sign-off configuration | pass on every level; the five survivors at the top were traced at the ports and none can be told apart there within the specification (verification document, Mutants) | sign-off `mutants`, `coverage` (Sixth pass) |
| Tile sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +11.0 ps, hold +10.3 ps, IR 0.497% (estimate, bank power from the requirements) | `make signoff-gridder_tile` (Sixth pass, 016aaf8) |
| Front-end sign-off | SIGNOFF PASS | **PASS** (29 passed): setup +4.6 ps, hold +0.2 ps, IR 0.439% (estimate) | `make signoff-gridder_frontend` (Sixth pass, 016aaf8) |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (28 passed): functional setup -22.4 ps at SS (drain FIFO read enables, estimate: typical-only FIFO view), functional hold met; shift hold met at SS and TT, -1.9 ps at FF (3 AHB inputs); 186 pins over the slew limit | `--record` (Sixth pass, 016aaf8) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Sixth pass) |
| Scan shift | every chain shifts | 8 of 8 (tile), 8 of 8 (front end), 48 of 48 (top) on the final netlists | `make scan-shift` (Sixth pass) |
| SLVT share | at most 35% per level | tile 24.0%, front end 20.5%, top 9.4% | `make targets` (Sixth pass) |
| Clock slew, own target | 60 ps at typical at every tree pin | tile met; front end 65.1 ps at six pins of one gated tree; top met in func (58.8 ps), 69.3 ps in shift at the scan clock's first trunk buffer (misses) | `make targets` (Sixth pass) |
| Top clock tree, own target | register skew 60 ps | core 80.2 ps, fabric 111.8 ps at slow (miss) | `make targets` (Sixth pass) |
| Top IR drop | 1.5% | **VDD 1.486%** (estimate: macro powers from the requirements) | sign-off `ir` (Sixth pass, record run) |
| IR across levels | VDD 2%, VDDA 2% | VDD 1.977% (top 1.486% + tile 0.492%), VDDA 0.116% | `make ir-split` on the record run (Sixth pass) |
| Flat timing | clean in both modes across both levels | func setup -19.1 ps (slow), func hold met (+1.3 ps at fast); shift hold -4.6 ps (slow), -22.7 ps (fast, inside the front end) | `make flat-timing` (Sixth pass, 016aaf8) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | +593.5 ps setup at SS, +10.8 ps hold at FF | `make flat-timing` (Sixth pass, 016aaf8) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | every floorplan item on the routed top | `flow/checks/floorplan_check.tcl` (Sixth pass) |
| Hand-off views | built from the final databases, the top's views agree with flat timing | built; check 106 of 106 | `make handoff`, `make handoff-check` (Sixth pass) |
| DRC, LVS | clean | clean on every level | sign-off `drc`, `lvs` (Sixth pass) |

## Closed and open

Closed: both partitions (sign-off), the top's power grid (IR drop), its
scan (48 of 48 chains with lock-up latches), its crossings and
constraints, its clock checks (port-register skew), the PLL configuration
register's timing (a clock-gated load since the sixth pass), functional
hold at every corner, the hold of the crossings between the core and
fabric trees in shift (delay cells on their first inputs), the hand-off
check, and the top's clock slew in functional mode.

Open, each with its figure and cause in `signoff/pending`: the top's
setup into the drain FIFOs' read enables, hold in shift at FF on three
AHB address inputs, slew on nets that detour where the channels cross,
the top's own register-skew target and its clock slew in shift, flat
timing (the same setup, and shift hold inside the front end and on
`scan_en` into the tiles), and the front end's own clock-slew target. A
probe also found the scan inputs to the front end at 1.6 ns of slew at
the partition's pins, which sign-off's slew check does not count. No
release has been made.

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
