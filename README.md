# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, fourth pass](runs/gridder_top_final.png)

The design is **not signed off**. One `make -j3 signoff` from a clean
checkout (run record "Fourth pass") gave **SIGNOFF PASS** on both
partitions, `gridder_tile` and `gridder_frontend`. The top routes clean,
passes DRC, LVS, IR drop, equivalence, crossings and its scan shift, and
its core clock now meets setup and hold; it is open on setup of the
visibility ports into the front end, on slew, on hold in shift mode and on
the fabric clock's port-register skew. The RTL is frozen (specification,
RTL freeze).

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Clean run" is the fourth pass's `make -j3 signoff` from a clean checkout
(partitions at 58f92cf, top at c9b30a4). Figures that rest on the kit's
typical-only memory views (every path into or out of a table, bank or FIFO
macro, and the macros' power) are estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Fourth pass, clean run) |
| Bench, gate-level runs | every run passes | 15 of 15 bench items, 20 of 20 gate-level items on the top | sign-off `bench`, `gatesim` (Fourth pass, clean run) |
| Mutants, coverage | limits of the sign-off configuration | pass on every level; five survivors reported at the top have no better test yet | sign-off `mutants`, `coverage` (Fourth pass, clean run) |
| Tile sign-off | SIGNOFF PASS | **PASS**: setup +11.0 ps, hold +10.3 ps, IR 0.497% (estimate, bank power from the requirements), 61.2 mW | `make -j3 signoff` (Fourth pass, clean run, 58f92cf) |
| Front-end sign-off | SIGNOFF PASS | **PASS**: setup +4.6 ps, hold +0.2 ps, IR 0.439% (estimate), 18.0 mW | `make -j3 signoff` (Fourth pass, clean run, 58f92cf) |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** with `--record` (26 passed): functional setup -148.7 ps at SS (visibility inputs), hold met (+0.2 ps); shift hold -260.0 ps; 206 pins over the slew limit; fabric port-register skew 87.6 ps (limit 50) | `make -j3 signoff` and `--record` (Fourth pass, clean run, c9b30a4) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Fourth pass, clean run) |
| Scan shift | every chain shifts | 8 of 8 (tile), 8 of 8 (front end), 48 of 48 (top) on the final netlists | `make scan-shift` in `make signoff` (Fourth pass, clean run) |
| SLVT share | at most 35% per level | tile 24.0%, front end 20.5%, top 12.8% | ECO report (Fourth pass, clean run) |
| Clock slew, own target | 60 ps at typical at every tree pin | tile met; front end 65.1 ps at six pins of one gated tree; top 344.3 ps at a repair buffer on a tree net (misses) | `make targets` (Fourth pass, clean run) |
| Top clock tree, own target | register skew 60 ps | core 198.8 ps, fabric 258.1 ps at slow (miss) | flow's final report (Fourth pass, clean run) |
| Top IR drop | 1.5% | **VDD 1.486%** (estimate: macro powers from the requirements) | sign-off `ir` (Fourth pass, clean run) |
| IR across levels | VDD 2%, VDDA 2% | VDD 1.978% (top 1.486% + tile 0.492%), VDDA 0.116% | `make ir-split` (Fourth pass, clean run) |
| Flat timing | clean in both modes across both levels | func setup -262.6 ps (slow), -78.0 ps (fast), func hold -3.1 ps (fast); shift hold -260.0 ps | `make flat-timing` (Fourth pass, clean run) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | +618.0 ps setup at SS, +15.5 ps hold at FF | `make flat-timing` (Fourth pass, clean run) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | 21 of 21 floorplan items on the routed top | `flow/checks/floorplan_check.tcl` (Fourth pass, clean run) |
| Hand-off views | built from the final databases, the top's views agree with flat timing | built; 107 of 110 items after the check's scan-port fix, `vis_tready` 9.7 to 11.4 ps apart (tolerance 5 ps) | `make handoff`, `make handoff-check` (Fourth pass, clean run) |
| DRC, LVS | clean | clean on every level | sign-off `drc`, `lvs` (Fourth pass, clean run) |

## Closed and open

Closed: both partitions (sign-off, in the clean run), the top's power grid
(IR drop), its scan (48 of 48 chains with lock-up latches), its crossings
and constraints (the scan ports take their chains' clocks), the core
clock's timing at the top, the ECO stage (it crashed in OpenSTA on the top
before), repair on the top's global routes, and `make -j3 signoff`, which
builds and signs off every level from a clean checkout.

Open, each with its figure and cause in `signoff/pending`: the top's setup
on the visibility ports (their buffers have no rows between the pins and
the front end; trials with the front end 2.16 um in from the core's edge
reached -6.7 ps and -123.0 ps on global routes, not yet routed), slew on nets that cross a partition,
hold in shift mode, the fabric port-register skew, the top's own clock
targets, flat timing, the hand-off check on `vis_tready`, and the front
end's own clock-slew target. No release has been made.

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
    make eco LEVEL=gridder_tile            # threshold swaps on the routed level (part of finish)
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
on beside the top's build (8 threads); results repeat exactly only at those
thread counts.

## Test

    make ci

This is what `.ci/run` calls: sign-off's lock, design, bench, mutant and
coverage checks on the top, the tile through placement with the floorplan check
(and a test that the check fails on bad input), and sign-off's early
constraint checks on every level.
