# Neepawa-SCU

Neepawa-SCU is the sumcheck round unit of a zero-knowledge proof accelerator.
It proves the sum of the product of two multilinear tables of up to 4,096
BabyBear entries each, folding the tables round by round with challenges from
a Keccak-f[1600] transcript. It is built for ASAP7 at 1.0 GHz as eight
identical fold-lane tiles (`scu_tile`) and a top (`scu`) with eight
256x128 SRAMs, the sponge, the feeders, the streams and an AHB-Lite slave.

![Routed tile, run tile 10, wires M2 to M6](runs/scu_tile_route.png)

![Routed top, run 35, from its GDS](runs/scu_route.png)

The design is **not signed off**. The tile is routed and signed off
(`SIGNOFF PASS scu_tile`, run tile 10, runs/tile_10.rst: setup +19.6 ps at
SS, hold +12.5 ps at FF); run tile 11 rebuilt it from an empty build folder
with the same figures, and run tile 12 signed the same tile off again.
From commit 8835885 on, the raw resets gate the handshake outputs and the
slave refuses a START at once after core_rst_n falls (Interface 6.1). The
routed top with that RTL is run 35 (runs/top_35.rst, flow of commit
4fbd8d5, on run tile 11's tile). Its whole `signoff run` ends SIGNOFF
OPEN: setup -105.5 ps at SS (132 endpoints), hold -5.4 ps at FF (2 scan
inputs), slew on 120 to 175 pins, port skew 81.4 ps at SS against 50,
clock slew 93.7 ps at TT on one pin, and one router violation; drc, LVS,
IR drop, power and the gate-level simulations pass, and the equivalence
and RTL checks stay open on the tiles' scan inputs (a 'tool:' row) and
one undecided register. Each miss has its row in signoff/pending; the
misses and the own checks are listed in Status.

## Targets and results

The following table gives each target of the specification against the
latest measured figure, with the run that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk, tile, routed, SS, 5% OCV | 1,000 ps, setup slack >= 0 | +19.6 ps (run tile 8: +18.5 ps) | runs/tile_10.rst, 6b4155c |
| Hold, tile, routed, FF | >= 0 | +12.5 ps (run tile 8: +12.6 ps) | runs/tile_10.rst, 6b4155c |
| core_clk, top, after the tree, SS | 1,000 ps | +13.5 ps, hold +8.1 ps at FF, placement parasitics | runs/top_clock.rst run 22, 9b71921 |
| core_clk, top, global route, SS | 1,000 ps | -24.1 ps, hold +6.2 ps at FF (run 26: +11.8 ps, hold +7.8 ps) | runs/top_27.rst run 27, 80ce803 |
| core_clk, top, routed, SS | 1,000 ps, setup slack >= 0 | -105.5 ps (132 endpoints) in the whole sign-off of run 35; run 30: -15.3 ps (5 endpoints) | runs/top_35.rst, 4fbd8d5; runs/top_30.rst, 786d34c |
| Hold, top, routed, FF | >= 0 | -5.4 ps at FF in the whole sign-off of run 35 (2 scan inputs in the result FIFO); flat timing -8.0 ps at FF, -21.9 ps at SS (a din_data port register) | runs/top_35.rst, 4fbd8d5 |
| core_clk skew across the levels | within 100 ps, routed | 184.6 ps at SS, 161.0 ps at TT, 146.9 ps at FF on run 35 (check-skew); every neighbour hop within 30 ps (13.5 ps at most at SS) | runs/top_35.rst |
| Top DRC | no class beyond a stock block's | sign-off drc on run 35: none beyond a stock block's on 200 windows; LVS passes; 1 router violation (M4 spacing at the pocket's edge) | runs/top_35.rst |
| 12-variable instance | <= 2,400 cycles | 2,186 cycles | bench test=workload, 2603b0d |
| Challenge loop | <= 40 cycles | 38 cycles | bench, every run, 2603b0d |
| Tile size (synthesis) | about 27,000 cells, at most 54,000 | 26,265 cells | runs/tile_6.rst |
| Top size (synthesis) | about 18,000 cells, at most 36,000 | 38,997 cells in sign-off's count of run 35, over the planned ceiling | runs/top_35.rst |
| Coverage, both levels | 90% lines and branches | 100% and 100% | signoff --only coverage, 9d8f374 |
| Tile mutants | 85% all, 70% control | 100%, 90% | runs/tile_6.rst, and 30 of 30, 18 of 20 in run tile 8 |
| Top mutants | 85% all, 70% control | 93.3%, 70% | make ci in a clean clone, 8835885; survivors in runs/mutants_top.rst |
| Tile utilization | 58% | 57.9% at the floorplan, 62.7% routed with tree and hold buffers | make check-floorplan and runs/tile_8.rst, 9f4c85c |
| SLVT share | <= 28% | 0% at both levels | runs/tile_6.rst |
| Tile clock skew, routed | within 100 ps across the levels | 47.1 ps in the tile; across the levels not measured | runs/tile_6.rst |
| Tile IR drop | 0.8% (the tile's share of 3%) | 0.16% | runs/tile_6.rst |
| Tile DRC, LVS | no class beyond a stock block's | 0 markers, LVS clean | runs/tile_10.rst |
| Pin alignment across channels | zero offset | 323 tile pin pairs at 0; 1,548 pin pairs across 10 channels of the routed top at 0 | make check-floorplan, check-pins-top on run 35 |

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
top, and then the project's own checks: the floorplan checks of the placed
tile and of the placed and routed top (keep-out, port edges, tile
orientation, routing layers), flat timing across the hierarchy (setup at
SS, hold at SS and FF) and core_clk skew in OpenSTA, tile utilization, SLVT
share and channel widths, top-level pin alignment, the four-state reset
simulation and the scan shift simulation, each with its bad inputs. It takes
hours and runs outside CI; `make signoff SIGNOFF_ARGS=--record` also
writes each level's figures to runs/signoff.csv. `make handoff` collects GDS, LEF, Liberty,
netlists, SPEF and constraints of both levels in `build/handoff`.

Other targets: `make tile-gds`, `make tile-views`, `make top-place`,
`make top-cts`, `make top-drc-map` (where the detailed router's violations
lie), `make unit`, `make check-floorplan`, `make xsim-tile`,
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
twelve runs passing at both levels and 100% line and branch coverage, scan
chains stitched by location at both levels, and the tile from synthesis to
GDS with `SIGNOFF PASS`.

Open:

- The top's physical build. The clock tree (runs/top_clock.rst, runs 11 to
  24) takes the tiles and SRAMs off the tree builder's net, balances the
  builder's leaves with delay cells, clocks the SRAMs about 100 ps ahead of
  their flops and gives the tiles a trunk of their own; run 24 met setup
  after global routing (+10.5 ps) with hold at -5.3 ps. Run 25
  (runs/top_25.rst) took run 24 to GDS. Detailed routing, capped at eight
  passes on twelve threads (3 h 38 min), left 2,487 violations: 1,844 at
  the corner where the keep-out, the control unit's region and the sponge's
  fence meet, where the sponge's cells fill 63% to 73% of the west 40 um of
  its fence and the east 20 um stay nearly empty, and 483 at the lower west
  corner of column 0's first SRAM. Setup after routing is -67.3 ps at SS,
  inside the sponge, and hold -25.8 ps at FF. The hold repair on the routed
  top spoiled more than it mended (it moved 2,152 cells and stopped on a
  pin without access), so the flow keeps the routed database for now.
  Run 26 (runs/top_26.rst) rebuilt the top from a changed floorplan: the
  sponge's fence 6 um further east above a taller strip, wider control and
  join regions, an empty pocket at the keep-out's corner, placement at a
  density of 0.62, each group's cells brought into its region before
  legalization, and leaf balancing held to the launching paths' setup
  slack. After global routing it met setup (+11.8 ps) and hold (+7.8 ps
  at FF) with no overflow. Detailed routing (eight passes, 4 h 26 min on
  twelve threads) left 1,557 violations (run 25: 2,487), 1,493 of them in
  the control unit's lowest rows above the keep-out's corner, where the
  push_data multiplexer stands and the control unit's wires to the strip
  and the band pass; the SRAM corner is clean. After routing, setup is
  -5.0 ps at SS and hold -10.0 ps at FF (74 endpoints, the join's sums into
  held_sums).
- The whole `signoff run` of scu on run 26's layout ended SIGNOFF OPEN
  (20 checks passed); each miss has its row in signoff/pending: slack as
  above, slew on 367 pins at SS, the result registers' clock (port skew
  91.9 ps at SS against 50) and clock slew on 6 pins, 55 LVS shorts, the
  router's violations, 118 drc markers in 8 rules beyond a stock block's
  (all at the crowded corner), 4 registers whose proof was undecided, the
  tiles' scan inputs in the two equivalence checks, control mutants, and
  no recorded row for scu in runs/signoff.csv. The tiles' scan inputs are
  rows whose reason starts with 'tool:': the command's [[inserted]] entry
  takes only the top's own ports (tried again on run 26's layout: refused
  the same way), so it cannot name a tile's scan input that stitching
  rewires to the top's chains; the scan shift simulation of the routed top
  stands in for them.
- Own checks on run 26: pin alignment (1,548 pairs at zero offset), tile
  utilization, SLVT share and channel widths pass; flat timing fails
  (setup -5.0 ps at SS, hold -10.0 ps at FF, and -4,199.3 ps in shift mode
  from scan_en to a tile's clock gate test enable, a path of no mode: the
  check now leaves scan_en, which shift holds at 1, untimed, and its shift
  session at SS then reads +585.6 ps on run 26's layout); core_clk skew across
  the levels fails (175.9 ps at SS against 100 ps, and four neighbour hops
  of 30.4 to 38.0 ps against 30). The four-state reset simulation and the
  scan shift simulation through all nine chains pass on both levels'
  final netlists.
- Run 27 (runs/top_27.rst) took run 26's clock tree database through
  global routing with more of M2 to M5 left free over the control unit's
  lowest rows and the sponge's west rows (flow/top/settings.tcl). Detailed
  routing took 2 h 11 min (run 26: 4 h 26 min) and left 31 violations
  after eight passes, 28 of them in the control unit's corner. Its timing
  is worse: setup -55.8 ps at SS on 50 endpoints, from the join through the
  push_data multiplexer, whose AO21x1 cells drive long wires down to the
  strip, and hold -11.4 ps at FF at column 0's SRAM address pins.
- Run 28 (runs/top_28.rst) took run 27's route-stage database through
  the top's new ECO stage (flow/top/eco.tcl): din_valid's two hold cells
  ahead of its input buffer out, five delay cells ahead of the output
  clock gate's subtree (the dout_data registers' mean clock at SS from
  430.3 to 524.2 ps, against 524.1 ps for all core_clk registers; 523.1
  against 524.9 ps after rerouting), slew, setup and hold repair (setup
  -3.6 ps and hold +5.0 ps on the route stage's parasitics), and 23
  cells moved off the pocket's mouth. The router, restarted once by the
  stage after DRT-1231 on u_sequencer.cmd_chal[19]_reg/D, stood between
  893 and 885 violations from its fifth pass to its cap of 24, and the final stage
  stopped in check_placement: resized cells had stayed locked and
  overlapped their neighbours, and the cells from the pocket's mouth had
  been put where no row lies. The stage now unlocks resized cells, checks
  the placement before routing, and no longer clears that box; the cause
  of most of the stuck violations (645 of 887 more than 1.5 um from any
  added cell, many between clock root nets and the supply rails on M1
  and M2) is not yet known.
- Run 29 took the same database through the mended ECO stage; its router
  stopped on DRT-1231 at the same pin in pass 2 once more and was cut
  short in its second attempt. Run 30 (runs/top_30.rst) ran the same
  edits, then took every signal wire off after the incremental global
  route and routed the whole layout again from the guides, as the route
  stage does: no DRT-1231, 21,567 violations after the first pass, 201
  after the fourth and one from the eighth on (1 h 53 min on twelve
  threads), an M4 spacing at the edge of the empty pocket's routing
  obstruction. The final stage's report reads setup -15.3 ps at SS and
  hold +1.8 ps at FF.
- The whole `signoff run` of scu on run 30's layout (with --record) ended
  SIGNOFF FAIL with 20 checks passed. drc and record failed only because
  their pending rows had gone stale: drc found nothing beyond a stock
  block's (run 26: 118 markers in 8 rules), and the run wrote scu's
  figures to runs/signoff.csv; both rows are gone. Open, each with its row
  in signoff/pending: setup -15.3 ps at SS (din_valid into the ingress
  data gate's enables, and into the sponge's state), hold -6.7 ps at SS
  on one endpoint from tile r0c0, slew on 82 pins at SS, port skew 60.4
  ps at SS against 50, clock slew 64.4 ps at TT on one register, 8 LVS
  shorts (each tile drives its constant feed_wr_data[31] and [63] from one
  tie cell, which joins two top nets; synthesis maps each module's
  constants to a single tie cell, and the floorplan stage now gives each
  such port a driver of its own), the router's one violation, 3
  registers whose proof was undecided, the tiles' scan inputs in the two
  equivalence checks (the 'tool:' rows, refused again on run 30's layout
  with u_tile_*/scan_in* listed under [[inserted]]), and control mutants.
- Run tile 8 (runs/tile_8.rst) rebuilt the tile from the floorplan stage
  with that change: three tie cells more, detailed routing to 0
  violations in eight passes, and `SIGNOFF PASS scu_tile` with setup
  +18.5 ps at SS and hold +12.6 ps (run tile 6: +0.18 and +6.2 ps); its
  figures are recorded in runs/signoff.csv. Run 31 (below) built the top
  on it.
- Own checks on run 30: pin alignment, tile utilization, SLVT share and
  channel widths pass; flat timing fails (setup -9.1 ps at SS, hold -6.2
  ps at FF from tile r0c0 into the sequencer's end_sums; shift setup
  +644.3 ps); core_clk skew across the levels fails (174.6 ps at SS,
  130.8 at TT, 104.1 at FF, from column 0's second SRAM at 398.4 ps to
  column 1's feeder tag_output register at 573.0 ps; three neighbour hops
  at 32.2 to 36.4 ps against 30). The four-state reset simulation and the
  scan shift simulation through all nine chains pass on both levels'
  final netlists. runs/top_30.rst, section 7, gives what the skew needs:
  the tree balanced again on extracted parasitics at every level, and the
  SRAMs' early clock traded against hold cells at their inputs.
- Run 31 (runs/top_31.rst) rebuilt the top from synthesis on run tile 8,
  with a two-pass route stage and the ECO stage's slew repair at 10%
  margins. LVS lost run 30's 8 tile shorts (2 shorts remain, at the
  router's 3 violations). Timing regressed to setup -437.8 ps at SS
  through a wire buffer driving 74 fF, which the ECO stage's repair had
  chosen with no parasitics on its new net (traced in runs/top_32.rst,
  where the record's first guess, the buffers moved off the macros, is
  corrected); slew fails on 355 pins. Only lvs, slack, clocks,
  electrical and routing were signed off on it (SIGNOFF PARTIAL), and
  runs/signoff.csv keeps run 30's figures. Section 7 of that record sets
  out why core_clk skew stays near 200 ps (the tree is balanced on
  placement parasitics, which miss the clock gates' nets by up to 83 ps)
  and what the next runs change.
- Run 32 (runs/top_32.rst) runs the top's ECO stage again on run 31's
  route stage. The stage now estimates the nets that its repairs make
  (run 31's repairs saw them as bare pins, which put a BUFx2 on a net
  that routed to 74 fF), repairs again after its legalization (the second
  round found -78.3 ps from the moved cells and mended it), and adds
  delay cells ahead of the ingress data gate's two early copies for port
  skew. Its first routing reached 2 violations in 17 passes, but the
  stage stopped before writing its database because its script was
  edited while it ran. A second start, whose edits repeated the first's
  figures, was ended in its third router pass, so run 32 has no routed
  result and nothing of it is signed off.
- Run tile 9 (runs/tile_9.rst) adds a step to the tile's clock tree
  stage that moves sum_o_valid to an earlier net of the ungated tree
  through two inverters: 224.0 ps at SS against its data registers'
  218.3 to 224.0 ps (run tile 8: 237.0 ps). It passes sign-off with setup
  +1.1 ps at SS (run tile 8: +18.5 ps, the same lane path, not near the
  new cells). With its netlist in run 31's top, every neighbour hop reads
  within 30 ps (an estimate). runs/signoff.csv keeps run tile 8's
  figures, on which runs 31 and 32 stand. Because the tile's clock tree
  stage has a new input, make now rebuilds the tile and then the top from
  synthesis; run 32 can only be finished from a checkout of a9fa082.
  The tile's ECO stage now also repairs setup to 10 ps; on run tile 9's
  route stage that reads +16.0 ps at SS on the stage's parasitics, and
  its routed result is not yet known.
- Run 33 (runs/top_33.rst) rebuilds the top from synthesis on run tile
  10 with the flow as committed, including the ECO stage's move of far
  clock leaf buffers to their registers (the cause of run 31's 14 clock
  slew misses: one leaf 61 um from its registers). Route stage on its
  extraction: setup -144.2 ps at SS, hold -37.0 ps at FF. ECO edits: 14
  delay cells for the port registers' clock, 15 leaves moved, setup -7.1
  ps at SS and hold +10.0 ps at FF, then every wire off and the whole top
  routed again from the guides. Its routed result, final stage, GDS,
  sign-off and own checks are open.
- Run tile 10 (runs/tile_10.rst) is the tile as make builds it now, at
  eight threads. Its ECO stage repaired the route stage's +1.1 ps to
  +16.0 ps at SS, and then routes the whole tile again from the guides,
  since going on from the routed wires stopped twice on DRT-1231 at
  untouched scan enable pins. SIGNOFF PASS with setup +19.6 ps and hold
  +12.5 ps; its four-state and scan simulations and the floorplan check
  pass. runs/signoff.csv holds its figures for scu_tile, and run 30's for
  scu.
- Run 34 (runs/top_34.rst) is the top with the reset mend, built by make
  from an empty build folder on run tile 11. Its placement now sets the
  fabric reset's port gates at their pins, so that their 100 ps inside the
  macro is met (+5.5 ps at placement; -37.3 ps before). Its clock tree
  stage repaired setup to +10.1 ps, but the legalization after its hold
  repair moved four setup repair buffers 49 to 55 um out of the sponge's
  fence and left -116.6 ps at SS, and the global route stage stopped in
  its hold repair (DPL-0036, 444 cells), whose own legalization could not
  place the slew repair's buffers that stood in the sponge's fence and on
  an SRAM (both traced in runs/top_35.rst).
- Run 35 (runs/top_35.rst) is run 34's netlist through the flow of commit
  4fbd8d5: repair buffers that stand in a fence join it from the clock
  tree on, and the global route stage legalizes them by the top's own
  steps before its hold repair. Clock tree: setup -71.6 ps at SS (TNS
  -96.3 ps; run 34: -116.6 ps, TNS -65,343.5 ps); global route: no
  overflow, setup -76.7 ps, hold +4.7 ps at FF; the ECO stage's edits read
  -7.6 ps and +10.0 ps on its own parasitics, and its router ended with 1
  violation. On the final extraction setup is -105.5 ps at SS: the ECO
  stage's legalization had moved slew repair buffers 25 to 28 um, and the
  nets to them routed long (a NOR2x1 in the sequencer drives 35.2 fF into
  the sponge's absorb data); the same buffers carry the slew misses. Its
  whole `signoff run --record` ends SIGNOFF OPEN as given at the head of
  this file, and runs/signoff.csv holds its figures. The top's Liberty
  views are written without the port driver; run 35's record compares
  din_valid's and core_clk's tables with and without it on the routed
  top. The shift mode's constraints bounded each reset's path to the
  handshake outputs at 1 ns less the outputs' 3 ns shift budget, which no
  path can meet (-2.13 ns in the first sign-off of run 35), and a bound
  longer than 1 ns breaks the specification's limit on set_max_delay
  (tried in the second); in shift mode those port-to-port paths are now
  false paths, since the functional outputs are not sampled while the
  chains shift (integration notes, section 5).
- Top control mutants stand at 70% against 70% on the draw of the reset
  mend's RTL (runs/mutants_top.rst).
- The top's synthesized netlist has 38,997 cells (sign-off's count on run
  35), over the 36,000 that the
  specification sets as its ceiling, but within sign-off's size bar.
- The own checks and simulations failed on their bad inputs; on run 35
  the top floorplan and pin checks, physical checks, four-state and scan
  simulations pass, flat timing and core_clk skew fail (rows in
  signoff/pending), and the flat-timing fault case was mended to find
  tile r1c3's clock driver on the trunk (runs/top_35.rst). `make signoff`
  has not yet run whole from a clean checkout; run tile 11 and run 35 are
  its stages as make builds them, and their sign-off and own checks were
  run one by one.
- Any change to a stage script or to a level's settings rebuilds that level
  from its first stage that reads the file, and the settings are read by
  every stage from the floorplan on, so a settings change costs a rebuild
  from the floorplan. The top's synthesis reads only its design file and
  the tiles' slow view, and the top's clock tree steps
  (flow/top/clock_tree.tcl) are read by the clock tree stage alone.
- In scu_sponge the header clear still tests absorb_valid && absorb_header,
  though absorb_header now implies absorb_valid, and in scu_sequencer
  round_absorb and absorb_next are the same event one cycle apart.
