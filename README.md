# Lakeshore-GRD

Lakeshore-GRD is the multi-frequency-synthesis visibility gridder of a
radio-telescope imaging processor, in ASAP7 at 1.125 GHz. It spreads each
visibility over an 8x8 footprint with a separable kernel tabulated at 256
phases, and adds it into a 32x32 subgrid for each of three Taylor terms, at
one visibility per 16 core cycles. It is built as one top level with its
own logic and a black-box PLL, one front-end partition and four copies of
an accumulator tile.

![Routed top level, second full pass](runs/gridder_top_final.png)

The design is **not signed off**. The two partitions pass sign-off's whole
run (**SIGNOFF PASS** on `gridder_tile` and on `gridder_frontend`, run
record "Third pass"). The top has new clock trunks along the channels and a
new power grid, planned in the specification and reviewed before they were
built (design review, CR-01 to CR-13), and was routed on them with 0
violations. Its IR drop and scan shift now pass; its timing does not,
because clock nets still detour round the tiles where the middle channel
is full and repair after global routing stops in legalization. The RTL is frozen (specification, RTL freeze).

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
Figures that rest on the kit's typical-only memory views (every path into
or out of a table, bank or FIFO macro, and the macros' power) are
estimates.

| Target | Limit | Measured | Run (record, commit) |
|---|---|---|---|
| Throughput | at most 16 core cycles per visibility | 16.00 | sign-off `bench`, `test=workload` (Third pass, 3a1f846) |
| Bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level items on the front end | sign-off `bench`, `gatesim` (Third pass, 3a1f846) |
| Mutants, coverage | limits of the sign-off configuration | pass on both partitions; top 99.2% lines, 96.8% branches | sign-off `mutants`, `coverage` (Third pass; top: Second full pass) |
| Tile sign-off | SIGNOFF PASS | **PASS**: setup +8.0 ps, hold +10.5 ps, IR 0.491% VDD / 0.496% VSS (estimate, bank power from the requirements) | `signoff run signoff/gridder_tile.toml --record` (Third pass, 56f69bb) |
| Front-end sign-off | SIGNOFF PASS | **PASS**: setup +4.6 ps, hold +0.2 ps, IR 0.351% / 0.439% (estimate) | `signoff run signoff/gridder_frontend.toml --record` (Third pass, 3a1f846) |
| Partition outlines | tile at most 8951 um2, front end at most 11139 um2 | 8950.5 um2, 11138.7 um2 | sign-off `goals` (Third pass) |
| Scan shift, partitions | every chain shifts | 8 of 8 on the final tile and front end | `make scan-shift SCAN_CHECKPOINT=6_final.odb` (Third pass) |
| SLVT share | at most 35% per level | tile 24.0%, front end 20.5% | ECO report (Third pass) |
| Clock slew, own target | 60 ps at typical at every tree pin | tile 48.7 ps; front end 65.1 ps at six pins of one gated tree (miss) | `make targets` (Third pass) |
| Top timing | both clocks, SS and FF | setup -650.6 ps (core), -482.0 ps (fabric), hold -225.1 ps, after extraction; core skew 349.7 ps (511 ps before) | flow's final report (Third pass, 466ca53) |
| Top IR drop | 1.5% | **VDD 1.486%, VSS 1.427%, VDDA 0.116%** on the routed top (estimate: macro powers from the requirements) | sign-off `ir` (Third pass, 60ac79f) |
| IR across levels | VDD 2%, VDDA 2% | VDD 1.978% (top 1.486% + tile 0.491%), VDDA 0.116% | `make ir-split` (Third pass) |
| Flat timing | clean in both modes across both levels | func setup -798.6 ps, hold -217.0 ps (slow), -225.1 ps (fast); shift hold -286.9 ps | `make flat-timing` (Third pass) |
| PLL pins | 150 ps setup, 40 ps hold on `cfg` | +614.7 ps setup at SS, +11.7 ps hold at FF | `make flat-timing` (Third pass) |
| Keep-out and VDDA | ring empty, VDDA only at the PLL | 21 of 21 floorplan items on the routed top | `flow/checks/floorplan_check.tcl` (Third pass) |
| Top scan shift | every chain shifts | **48 of 48** with lock-up latches | `make scan-shift LEVEL=gridder_top SCAN_CHECKPOINT=6_final.odb` (Third pass) |
| DRC, LVS | clean | clean on both partitions and on the top with its new grid (Third pass) | sign-off `drc`, `lvs` |

## Closed and open

Closed: both partitions (sign-off), the constraints handed over are exactly
the ones signed off (the flow's own lines are in `constraints/*.flow.sdc`),
the ECO stage (`make eco`, threshold swaps that keep every wire), the
hand-off views and their own check (`make handoff`, `make handoff-check`),
`make signoff` counting SIGNOFF OPEN as open.

Open, each with its figure and cause in `signoff/pending`: the top's timing
and electrical checks, its clock-tree target, flat timing, and the front
end's own clock-slew target. The ECO stage crashes in OpenSTA on the top. The top's repair on global routes stops in legalization
(DPL-0036), and on global routes its core trunk still detours round the
tiles where the middle channel is full (run record "Third pass").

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
