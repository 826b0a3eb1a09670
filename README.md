# Neepawa-SCU

Neepawa-SCU is the sumcheck round unit of a zero-knowledge proof accelerator.
It proves the sum of the product of two multilinear tables of up to 4,096
BabyBear entries each, folding the tables round by round with challenges from
a Keccak-f[1600] transcript. It is built for ASAP7 at 1.0 GHz as eight
identical fold-lane tiles (`scu_tile`) and a top (`scu`) with eight
256x128 SRAMs, the sponge, the feeders, the streams and an AHB-Lite slave.

![Placed top level](runs/scu_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, the tile at +20.5 ps and the top at -17.0 ps of setup slack at SS
with ideal clocks. Scan stitching, clock trees, routing, GDS and the whole
`signoff run` are not built yet (see Status).

## Targets and results

The following table gives each target of the specification against the
latest measured figure, with the run that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk, tile, placed, SS, 5% OCV | 1,000 ps, WNS >= 0 | +20.5 ps (ideal clocks) | runs/tile_4.rst, 8802d0c |
| core_clk, top, placed, SS | 1,000 ps, WNS >= 0 (placement stage: >= -50 ps) | -17.0 ps (ideal clocks) | runs/top.rst run 10, ed3f769 |
| 12-variable instance | <= 2,400 cycles | 2,186 cycles | bench test=workload, d41e653 |
| Challenge loop | <= 40 cycles | 38 cycles | bench, every run, d41e653 |
| Tile size (synthesis) | about 27,000 cells, at most 54,000 | 26,868 cells | runs/tile_4.rst, 8802d0c |
| Top size (synthesis) | about 18,000 cells, at most 36,000 | 38,640 cells, over the planned ceiling | runs/top.rst run 10, ed3f769 |
| Tile mutants | 85% all, 70% control | 100%, 90% | make ci, ed3f769 |
| Top mutants | 85% all, 70% control | 100%, 65%, not met | runs/mutants_top.rst |
| Tile utilization | 58% | 58.1% floorplan, 59.2% placed | runs/tile_4.rst |
| SLVT share | <= 28% | 0% (tile) | runs/tile_4.rst |
| Pin alignment across channels | zero offset | 323 tile pin pairs at 0 | make check-floorplan, 8802d0c |
| Hold at FF, skew, IR drop, DRC, LVS | see specification | not built yet | |

## Using the repository

The tools the project needs are the `signoff` command (the project's
sign-off, configured in `signoff/`), Yosys with its built-in slang reader,
OpenROAD, Verilator, KLayout and Python 3 with pytest, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs the lock comparison, `signoff run --only lock,design,bench` at both
levels, the unit benches, the model's tests, the tile flow through global
placement with its report checks, the floorplan check and its bad input, and
`signoff run --early` on the placed tile and on the synthesized top.

Other targets: `make tile-place`, `make tile-views`, `make top-place`,
`make unit`, `make check-floorplan`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, unit benches, generated cases in `tests/cases/` |
| `flow/` | Yosys and OpenROAD stage scripts and constraints by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, microarchitecture, design review |
| `runs/` | table of runs, run records, layout pictures |

## Status

Closed: specification, interface and design review, the reference model,
the full RTL at both levels (three multipliers per lane), unit benches, the
top-level bench with all eleven runs passing at both levels, both levels
placed within 50 ps of 1 GHz at SS with ideal clocks, and `signoff run
--early` passing on the placed tile and on the synthesized top.

Open:

- The top's worst placed path (-17.0 ps) starts at the sponge's absorb
  controls, which drive all 1,600 state bits through four buffer levels
  (runs/top.rst).
- Top control mutants stand at 65% against 70%. The seven survivors change
  no port under legal stimulus, but the tool's proof does not finish on the
  full top (signoff/pending, runs/mutants_top.rst).
- The top's synthesized netlist has 38,640 cells, over the 36,000 that the
  specification sets as its ceiling, but within sign-off's size bar.
- Scan chains are not stitched, and the scan shift simulation, the four-state
  reset simulation, flat timing across the hierarchy and the skew check are
  not written yet. Clock trees, routing, GDS and hand-off views are not
  built, and coverage has not been run.
