# Neepawa-SCU

Neepawa-SCU is the sumcheck round unit of a zero-knowledge proof accelerator.
It proves the sum of the product of two multilinear tables of up to 4,096
BabyBear entries each, folding the tables round by round with challenges from
a Keccak-f[1600] transcript. It is built for ASAP7 at 1.0 GHz as eight
identical fold-lane tiles (`scu_tile`) and a top (`scu`) with eight
256x128 SRAMs, the sponge, the feeders, the streams and an AHB-Lite slave.

![Routed tile, wires M2 to M6](runs/scu_tile_route.png)

The design is **not signed off**. The tile is routed and signed off
(`SIGNOFF PASS scu_tile`, run tile 6; rebuilt identically as run tile 7). The
top meets setup and hold after its clock tree and routes globally without
overflow, and meets setup after global routing (run 24), but is not yet
through detailed routing, and has no whole
sign-off run yet (see Status).

## Targets and results

The following table gives each target of the specification against the
latest measured figure, with the run that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk, tile, routed, SS, 5% OCV | 1,000 ps, setup slack >= 0 | +0.18 ps | runs/tile_6.rst, 2603b0d |
| Hold, tile, routed, FF | >= 0 | +6.2 ps | runs/tile_6.rst, 2603b0d |
| core_clk, top, after the tree, SS | 1,000 ps | +13.5 ps, hold +8.1 ps at FF, placement parasitics | runs/top_clock.rst run 22, 9b71921 |
| core_clk, top, global route, SS | 1,000 ps | +10.5 ps, hold -5.3 ps at FF (-113.3 ps in run 22, before the legalization rule of 7efb627) | runs/top_clock.rst run 24, 7efb627 |
| core_clk skew across the levels | within 100 ps, routed | not measured routed; after the tree at SS the tiles' flops came at 451.3 ps and the top's at 446.4 ps on average (placement parasitics) | runs/top_clock.rst run 22 |
| 12-variable instance | <= 2,400 cycles | 2,186 cycles | bench test=workload, 2603b0d |
| Challenge loop | <= 40 cycles | 38 cycles | bench, every run, 2603b0d |
| Tile size (synthesis) | about 27,000 cells, at most 54,000 | 26,265 cells | runs/tile_6.rst |
| Top size (synthesis) | about 18,000 cells, at most 36,000 | 38,640 cells, over the planned ceiling | runs/top.rst run 10 |
| Coverage, both levels | 90% lines and branches | 100% and 100% | signoff --only coverage, 9d8f374 |
| Tile mutants | 85% all, 70% control | 100%, 90% | runs/tile_6.rst |
| Top mutants | 85% all, 70% control | 93.3%, 65%, control not met | make ci in a clean clone, 2fe0b45; survivors in runs/mutants_top.rst |
| Tile utilization | 58% | 57.9% at the floorplan, 63.0% routed with tree and hold buffers | make check-floorplan and runs/tile_6.rst, 2603b0d |
| SLVT share | <= 28% | 0% at both levels | runs/tile_6.rst |
| Tile clock skew, routed | within 100 ps across the levels | 47.1 ps in the tile; across the levels not measured | runs/tile_6.rst |
| Tile IR drop | 0.8% (the tile's share of 3%) | 0.16% | runs/tile_6.rst |
| Tile DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | runs/tile_6.rst |
| Pin alignment across channels | zero offset | 323 tile pin pairs at 0; top not routed | make check-floorplan |

## Using the repository

The tools the project needs are the `signoff` command (the project's
sign-off, configured in `signoff/`), Yosys with its built-in slang reader,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock comparison, `signoff run --only lock,design,bench`, coverage
and mutants at both levels, the unit benches, the model's tests, the tile
flow through global placement with its report checks, the floorplan and scan
chain check with its two bad inputs, and `signoff run --early` on the placed
tile and on the synthesized top.

    make signoff

builds both levels to GDS, runs `signoff run` on the tile and then on the
top, and then the project's own checks: the floorplan check, flat timing
across the hierarchy and core_clk skew in OpenSTA, tile utilization, SLVT
share and channel widths, top-level pin alignment, the four-state reset
simulation and the scan shift simulation, each with its bad inputs. It takes
hours and runs outside CI. `make handoff` collects GDS, LEF, Liberty,
netlists, SPEF and constraints of both levels in `build/handoff`.

Other targets: `make tile-gds`, `make tile-views`, `make top-place`,
`make top-cts`, `make unit`, `make check-floorplan`, `make xsim-tile`,
`make scan-tile`.

## RTL freeze

The RTL is frozen from commit 2603b0d on, with the outline fixed: the tile is
80.73 um square (its synthesized cells with scan flops fill 57.9% of the
core), and the die is 362.986 x 269.786 um with the tiles in two rows of
four at a pitch of 88.752 um. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, unit benches, gate-level simulations in `tests/sim/`, cases in `tests/cases/` |
| `flow/` | Yosys and OpenROAD stage scripts, constraints by level and mode, own checks in `flow/checks/` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, microarchitecture, integration, design review |
| `runs/` | table of runs, run records, recorded sign-off figures, layout pictures |

## Status

Closed: specification, interface and design review, the reference model,
the full RTL at both levels, unit benches, the top-level bench with all
eleven runs passing at both levels and 100% line and branch coverage, scan
chains stitched by location at both levels, and the tile from synthesis to
GDS with `SIGNOFF PASS`.

Open:

- The top's physical build. The clock tree (runs/top_clock.rst, runs 11 to
  23) takes the tiles and SRAMs off the tree builder's net, balances the
  builder's leaves with delay cells (the share that all leaves of a clock
  gate need goes ahead of the gate), clocks the SRAMs about 100 ps ahead of
  their flops through buffers of their own, and gives the tiles a trunk of
  their own. Run 22 met setup (+13.5 ps) and hold (+8.1 ps) after the tree
  with 3,785 hold buffers, and global routing ended without overflow. After
  global routing's repair and legalization it read -113.3 ps at SS: repair
  buffers on the challenge unit's result left the control and challenge
  regions, which are closed in by the keep-out, the fences and the tiles.
  A rule that lets such buffers stay spoiled the placement when applied
  there too (run 23); applied from global routing on, it takes the stage to
  +10.5 ps setup and -5.3 ps hold (run 24, in a scratch run and then in the
  flow from the floorplan). A trial detailed route of run 22 (six threads,
  as the flow now routes) had not ended when this was written; it stood at
  4,224 violations after seven of its passes, an interim count that decides
  nothing yet. The densest cells and pins lie in the challenge unit's
  region, the stream strip and the channels between the first SRAMs. The top's GDS, the whole
  `signoff run` of the top, flat timing, skew across the levels, top pin
  alignment after routing and the top's scan and reset simulations on a
  routed netlist had not run when this was written.
- Top control mutants stand at 65% against 70% (signoff/pending,
  runs/mutants_top.rst).
- The top's synthesized netlist has 38,640 cells, over the 36,000 that the
  specification sets as its ceiling, but within sign-off's size bar.
- The own checks and simulations ran on placed and synthesized netlists and
  failed on their bad inputs; on routed netlists only the tile's scan and
  reset simulations ran (both pass on run 6). `make signoff` has not yet run
  from a clean checkout.
- Any change to a stage script or to a level's settings rebuilds that level
  from its first stage that reads the file, and the settings are read by
  every stage from the floorplan on, so a settings change costs a rebuild
  from the floorplan. The top's synthesis reads only its design file and
  the tiles' slow view, and the top's clock tree steps
  (flow/top/clock_tree.tcl) are read by the clock tree stage alone.
- In scu_sponge the header clear still tests absorb_valid && absorb_header,
  though absorb_header now implies absorb_valid, and in scu_sequencer
  round_absorb and absorb_next are the same event one cycle apart.
