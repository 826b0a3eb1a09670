.. ============================================================================
.. specification.rst : Neepawa-SCU datasheet and implementation plan
.. ============================================================================

==========================
Neepawa-SCU specification
==========================

1 Design
========

Neepawa-SCU is the sumcheck round unit of a zero-knowledge proof
accelerator. It proves the sum of the product of two multilinear tables A
and B of 2^n entries each (n from 1 to 12) over the BabyBear field. Round 1
streams in, every later round folds the tables to half size with the
previous challenge, and a Keccak-f[1600] sponge turns each round polynomial
into the next challenge. The unit is an ASAP7 macro clocked at 1.0 GHz and
built at two levels: eight identical fold-lane tiles (``scu_tile``) and a
top (``scu``) that holds eight SRAMs, the sponge, the feeders, the streams
and the AHB-Lite slave.

The ports, registers, stream formats and reset behaviour are given in the
interface document, and the units and internal interfaces in the
microarchitecture document.

1.1 Targets
-----------

The unit's targets are listed in the following table.

.. table:: Targets

   ==================================  ==========================================
   Item                                Target
   ==================================  ==========================================
   core_clk                            1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
   fabric_clk                          500 MHz, asynchronous to core_clk
   Scan shift                          100 MHz, both clocks
   Uncertainty                         30 ps setup, 10 ps hold
   Hold                                met at SS and FF
   core_clk skew                       100 ps across both levels
   Neighbour-tile skew (chain hops)    30 ps
   SLVT share                          at most 28% of cells
   Tile utilization                    58%
   Channels between tiles              at most 10 um
   Static IR drop                      3% per rail, 0.8% tile and 2.2% top
   12-variable instance                at most 2,400 cycles
   Challenge loop                      at most 40 cycles
   Tile size                           about 27,000 cells (ceiling 54,000)
   Top size                            about 18,000 cells (ceiling 36,000)
   ==================================  ==========================================

2 Arithmetic
============

Field elements are held in Montgomery form with R = 2^32, fully reduced.
p = 2^31 - 2^27 + 1 and p^-1 mod 2^32 = 2^31 + 2^27 + 1, so the reduction
quotient and the product q·p are shift-and-add terms and need no
multiplier. The multiplier follows the carry-save Montgomery kernels of
"Low-Power Multiplication Method for Public-Key Cryptosystem", Section 6.1.
It forms a fold X + r·d in one operation by adding X·R to the carry-save sum
before reduction. That sum can reach p² + p·R, so the last stage selects
among u - p, u and u + p and every output is below p.

3 Data flow and schedule
========================

3.1 Lanes
---------

Word j of every table is worked on by the tile in column j mod 4 whose row
is bit 2 of j, so a tile always works on the same residue of j mod 8. A tile
retires one round-1 pair every 2 cycles (three products on three
multipliers) and one fold group every 4 cycles (four folds and three
products, seven multiplications on the same three multipliers).

3.2 Round 1
-----------

Beat b of the table stream carries pairs 4b to 4b+3. Slot c goes to column
c, to the lower tile on even beats and to the upper tile on odd beats. The
lane forms the three products and both half-differences and returns the
difference-form word, which the column writes to set 0 for j < P/2 and to
set 1 otherwise. The upper tile's word returns two cycles later than the
lower tile's through the feedthrough, so the feeder delays the lower tile's
word by two cycles and every round-1 write falls at a fixed offset from its
beat's acceptance, whatever the gaps in the stream. The header permutation
runs before din_ready first rises, so it never delays round 1's absorb.

3.3 Later passes
----------------

Every later pass is a fused fold and sum. Fold group j of pass k+1 reads
words j and j+P' of table k, folds four entries with r_k, forms the three
products of round k+1 and its half-differences, and writes word j of table
k+1. Pass 2 reads both sets and writes set 0 in place. From pass 3 the
passes alternate between sets. A column serves its two tiles in a fixed
4-cycle slot schedule, so each tile takes one group every 4 cycles and each
SRAM makes at most one access per cycle. The first group of a pass is read
while the challenge is pending. When the folded table has fewer than four
pairs, the words of one group lie in different columns and a registered
128-bit tail bus along the band moves them.

3.4 Cycle budget
----------------

The planned cycle budget for n = 12 is given in the following table, against
a limit of 2,400 cycles from the first input beat to the last result beat.

.. table:: Cycle budget, n = 12

   ==============================================================  ======
   Phase                                                           Cycles
   ==============================================================  ======
   Round 1: 512 beats, lane and chain drain, challenge loop        568
   Passes 2 to 12: 4 x 259 group slots, 11 x 52 latency, loop      1,608
   Tail bus, last two passes                                       4
   Final fold, conversion and last result beat                     15
   Total                                                           2,195
   ==============================================================  ======

3.5 Challenge loop
------------------

The challenge loop runs from the cycle in which both chain ends present
valid sums to the cycle in which the challenge is registered in the farthest
lane (tile r1c3). Its budget is 38 cycles against a bound of 40, so no stage
can be added to the sponge.

.. table:: Challenge-loop budget

   ==============================================  ======
   Step                                            Cycles
   ==============================================  ======
   Register chain-end sums at the top              1
   Join rows and reduce to canonical form          2
   Absorb and 24 Keccak rounds                     24
   Reduce the 64-bit squeeze, Montgomery form      6
   Broadcast register and four hops                5
   Total                                           38
   ==============================================  ======

The trial synthesis settled the lane's multiplier count. With three
multipliers a lane (the planned M) the tile maps to 26,868 cells (run tile
4) against the planned 27,000, and a hierarchical mapping of the same RTL
gives each multiplier about 5,700 cells. Two multipliers would leave about
21,000 cells, further from the plan, so M is 3.

4 Clocks, resets and modes
==========================

core_clk clocks the lanes, the sponge, the feeders and the SRAMs.
fabric_clk clocks the AHB-Lite slave. START crosses to core_clk as a toggle
through a two-flop synchronizer, and n and the seeds are quasi-static,
copied into core registers when the toggle's change is seen. Busy, done and
the core-out-of-reset level cross back as synchronized levels.

The mode ``func`` runs both clocks at speed. The mode ``shift`` runs both at
100 MHz with scan_en held high. Every flop is a scan flop, and a chain never
mixes clocks. Register groups that idle are gated by ``scu_clock_gate``,
whose enable is forced on while its domain's synchronized reset is asserted,
so gated flops see the reset.

Each raw reset is synchronized in its own domain and in the other one. The
core reset reaches the tiles through one register stage at the top and one
in each tile. The raw resets also gate the handshake outputs of their
domains, and the raw core reset reaches the slave's one register that
refuses a START (data_refuse), so that a fall is answered at the ports
without waiting for the synchronizers. Two slave registers sample the raw
level: data_refuse, which alone decides the refusal, so that a fall close to
its edge gives a whole OKAY or a whole refusal, and the read data of
STATUS.CORE_RESET, which may then take either value. The minimum reset
length, 16 core_clk cycles and 4 fabric_clk cycles, covers the two-flop
synchronizers, both reset stages and one gated clock edge, with margin.

4.1 Scan chains
---------------

Scan flops replace the synthesized flops at the floorplan, and the chains are
stitched after global placement in a serpentine over 10 um columns, so each
chain runs through neighbouring flops. ASAP7's scan flop has only an inverted
output, so every stage inverts. The chains are listed in the following table.

=========  ==========  =================================================  ===========
Level      Chain       Contents, from scan_in to scan_out                 Clock
=========  ==========  =================================================  ===========
scu_tile   0, 1        half of the tile's 1,962 flops each (981)          core_clk
scu        0 to 7      one eighth of the top's core_clk flops, then the   core_clk
                       two chains of one tile
scu        8           every fabric_clk flop                              fabric_clk
=========  ==========  =================================================  ===========

At the top, flops behind different clock gates sit side by side, and a chain
that ran by location alone would cross between clock branches at almost
every stage, where the branches' skew breaks hold on the scan inputs. The
top's chains therefore take the flops of each clock net together, each group
in a serpentine, and the groups in the order of their centres. No chain ends
on a synchronizer's first stage. A constant output that the RTL ties low for
scan_out keeps its own driver when the port moves to the chain.

4.2 Clock trees
---------------

Each level builds its tree after placement, with BUFx12 at the root and BUFx4
and BUFx8 in LVT below, clusters of at most 16 sinks within 30 um, and clock
wires estimated on M5. Clock gates take their clock from the tree like any
sink. The tree builder balances a clock gate as one sink, so its flops come
late by the depth of the gate's own subtree. At the top, a gate with more
than 200 flops (the sponge's state, the table stream's data and the seeds)
is therefore copied before the tree is built, one copy for each group of
flops in a serpentine over 20 um columns.

At the top, the tree builder would put the tiles and the clock gates on one
macro tree balanced for the tiles' insertion delay, which clocks the gates,
and every flop behind them, a tile's insertion delay early. The top's tree
is therefore built in steps (flow/top/clock_tree.tcl):

- The tiles' and the SRAMs' clock pins are taken off the net, and the
  builder makes the tree of the top's flops and clock gates. A clock buffer
  that it puts on a macro or on the keep-out moves just beside it, and a
  clock buffer that stands in a unit's fence joins that fence.
- Every leaf of that tree (a cell that drives flops' clock pins) whose
  flops' mean arrival at SS lies a delay cell or more before the 95th
  percentile of the leaves' means gets BUFx4 delay cells ahead of its clock
  input, in its own fence.
- Each SRAM's clock pin hangs, through a buffer of its own, on a net of the
  ungated register tree within 30 um that switches about 100 ps before the
  top's flops, with delay cells for a tap that switches earlier. The SRAMs
  need 50 ps of hold at their inputs, and reads have time to spare.
- The tiles get a trunk of their own from the clock port: a root at the
  port, repeaters at most 120 um apart up to a split between the tile rows,
  one buffer a row and one leaf buffer for each pair of tiles, all BUFx16f.
- Delay cells go ahead of the trunk or of the builder's tree, whichever is
  early, until the mean arrival at the tiles' flops (arrival at the tile pin
  plus the insertion delay of the tile's timing view) is within one cell's
  delay of the mean arrival at the top's flops, at SS.

5 Floorplan
===========

5.1 Tile
--------

The tile is square and placed R0 in every position. Its side follows from
the synthesized cell area at 58% utilization. Clock and reset enter at the
middle of the south edge. The feeder buses enter on the south edge, and the
feedthrough leaves on the north edge with each north pin at the x of the
south pin that it feeds in the tile above. Chain pins sit on the east and
west edges at equal y. Tiles route on M1 to M6 and keep their supply on M6
or lower.

5.2 Top
-------

The floorplan's sizes follow from the tile and SRAM views. With the tile at
80.73 um square (58% of its synthesized area with scan growth), two rows of
four tiles with 8 um channels and a 12 um west margin, and a 92 um band, the
die is 362.986 x 269.786 um. The SRAM pairs stand at a pitch of 68.5 um, so
that the last pair ends 4 um inside the east edge.

The tiles stand in two rows of four above a south band that holds the
SRAMs, the sponge and the feeders, with channels of 8 um (10 um at most)
and a west margin of 12 um. A 40 x 40 um keep-out at the south-west corner
is reserved for the chip's process monitor and thermal sensor, with no
cells, pins or routing. The sponge has its own fenced region east of the
keep-out, x 46 to 100 um, from the stream strip (y 23.76 um) up to the tile
row, below the chain ends of column 0. Each column's two SRAMs stand upright and face their feeder
between them, and the pairs are shifted east of their columns to make room
for the sponge. The AHB-Lite slave, the crossings and the sequencer sit
above the keep-out at the west edge, the join above them, both in regions 46
um wide, and the challenge
unit in the west margin beside tile r0c0, 56 um up from the band, so that
its nets never cross a tile, whose area has no horizontal track.

Stream pins lie on the south edge east of the keep-out: column c's input
slot below its SRAM pair and the result pins below the sponge. AHB-Lite and
irq are on the west edge. The top routes signals on M1 to M7, and its M7
carries the upper tiles' reset and scan over the lower tiles. M8 and M9
carry the top's power grid, which joins the tiles' M6 straps.

5.3 RTL freeze
--------------

The RTL is frozen from commit 2603b0d on. The outline is fixed with it: the
tile is 80.73 um square, in which its synthesized cells with scan flops fill
57.9% of the core (26,265 cells), and the die is 362.986 x 269.786 um with
the tile rows at y 92.160 and 181.056 um and a tile pitch of 88.752 um. A
later RTL change needs a reason from a report, a review finding or a failing
test.

6 Timing across boundaries
==========================

A chain hop, a command hop and a feedthrough leg each run from a register
in one tile to a register in the next in one cycle. Tile outputs come
straight from registers, and tile inputs go straight to registers, except
``sum_i``, which passes through the hop's modular adder into the tile's sum
register, so its input budget covers the channel wire and the adder. The
top's clock tree keeps the skew between neighbouring tiles on chain and
command hops within 30 ps and the core_clk skew across both levels within
100 ps. Hold on short hops at FF is fixed inside the tile with delay cells.

7 Verification
==============

The Python model (model/scu_model.py) is the bit-exact reference. It
generates the test cases in tests/cases and the expected result beats. The
self-checking testbench at the top covers both levels, since each tile is
tested where it stands. Its runs are listed in the following table.

.. table:: Testbench runs

   ====================  =======================================================
   Run                   Content
   ====================  =======================================================
   test=workload         n = 12 at full rate, FIGURE instance_cycles and
                         challenge_cycles
   test=all_n            every n from 1 to 11 and two instances back to back
   test=backpressure     gaps on din, random dout_ready, 1, 0, 1 around odd beats
   test=extreme          entries and differences at p - 1, and a seed whose
                         first challenge reduces below zero
   test=ahb              registers, access rules and ERROR responses
   test=core_reset       core reset alone in mid-instance
   test=fabric_reset     fabric reset alone in mid-instance
   test=both_resets      both resets together in mid-traffic
   test=reset_min        resets at the minimum length, across a START crossing
   test=reset_release    fabric reset released in each core_clk phase of a START
   test=short_tables     n = 1 and 2 with random data in unused slots
   test=reset_ports      handshake outputs at each edge after a reset's fall,
                         at 1.0 GHz and 500 MHz, and START sampled at the first
                         and second fabric edge after core_rst_n falls
   ====================  =======================================================
