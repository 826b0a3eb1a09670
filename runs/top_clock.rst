.. ============================================================================
.. top_clock.rst : clock tree trials of the top level
.. ============================================================================

==================================
Top clock tree trials, runs 11-18
==================================

The top was placed with the routed tile's timing views (run tile 5) and
then given a clock tree in five trials. Placement alone reaches +5.4 ps at
SS with ideal clocks. Every trial's tree puts the mean arrival at the top's
flops near 752 ps at SS, far above the tile's 229 ps, and the clock gates
with their deep subtrees set the worst paths.

Run 11 used the stock tree builder, which put the eight tiles and the 47
clock gates on one macro tree and balanced it for the tiles' insertion delay
of 228 ps. The clock gates, and the flops behind them, were then clocked
early::

   0  | -226.958 | -171354.000 | u_sequencer.held_sums[60]_reg/SI
   [INFO RSZ-0046] Found 5689 endpoints with hold violations.

Run 12 hangs the tiles on a root buffer of their own at the clock port and
adds delay cells ahead of it until the tiles' flops meet the top's::

   tile flops at 740.6 ps, top flops at 755.5 ps (slow corner)
   tile flops at 764.7 ps, top flops at 755.5 ps (slow corner)
   Tile clock delay cells: 9

Setup then missed by 361 ps at the sponge's clock gate enable, and hold by
310 ps at 6,097 endpoints, mostly on scan inputs between flops of different
clock branches. Hold repair stopped at its buffer limit (RSZ-0060) after
11,093 buffers with -238.5 ps left.

Run 13 orders the top's chains by clock branch and splits every clock gate
with more than 200 flops by location (the sponge's into eight). Setup repair
took the worst path from -437.6 ps to -122.1 ps, at the table stream's clock
gate enable (u_ingress.u_data_gate.u_icg_copy2/ENA). Hold started at
-261.7 ps on 3,469 endpoints, worst at the SRAMs' data pins, and repair
again stopped at its limit after 11,233 buffers, with -27.4 ps left; the
legalizer then found no site for some result-FIFO flops (DPL-0036).

.. table:: Trials after the tree

   ====  =====================================  ==========  ==========  ================
   Run   Tree                                   Setup ps    Hold ps     Hold buffers
   ====  =====================================  ==========  ==========  ================
   11    stock, tiles with the clock gates      -45.9       -227.0      stopped
   12    tiles on their own root               -361.3 (1)  -309.7      11,093, limit
   13    + scan order by branch, gates split   -122.1      -27.4       11,233, limit
   14    as 13, no hold repair                 see below   not fixed   0
   15    as 13, -no_insertion_delay            -634.8 (1)  -549.7 (1)  none
   ====  =====================================  ==========  ==========  ================

(1) before repair; for run 12 the figure after repair was not recorded. The
other setup figures are after repair, at SS, and hold figures at FF, all on
placement parasitics.

Run 14's tree (that of run 13 without hold repair) was read in a session
of its own, on placement parasitics at SS. The launch clock of its worst
path shows what the builder did with the register tree: it put 20 BUFx12
delay cells (480 ps) ahead of the register tree's root, to balance it with
the macro tree of the clock gates, and one leaf of the register tree takes
246 ps::

   23.6   23.6 ^ core_clk (in)
   37.1   60.8 ^ delaybuf_75_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   24.1  520.1 ^ delaybuf_94_core_clk/Y (BUFx12_ASAP7_75t_L)
   23.8  543.8 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
  246.4 1156.8 ^ clkbuf_leaf_22_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
   17.0 1173.8 ^ u_sponge.absorb_header_reg/CLK (SDFHx1_ASAP7_75t_L)
        -245.3   slack (VIOLATED)

Arrivals at SS then range from 121 ps (fabric_clk flops) and 462 ps (a
tile's clock pin) to 1,036 ps (result FIFO flops behind their gates). The
cause is the tree builder's treatment of a clock gate as one macro sink: the
deepest gated subtree sets the target to which everything else is delayed,
and the flops behind shallower gates and the gates' enables lose what the
delay cells add. The next trial should balance from the leaves: give the
result FIFO's and the sponge's gates shallow, local subtrees, build the
register tree without the delay chain, and compare arrivals before more
repair is tried.

Run 15 tried the same placement with the builder's option
``-no_insertion_delay``, which drops the balancing against the macro tree.
The top's flops then arrive at 421.8 ps on average at SS, but the tiles'
flops at 847.4 ps with no delay cell, since the tiles' own tree is no longer
made early, so the tiles' inputs miss hold by up to 549.7 ps
(u_tile_r0c1/feed_rd_last) and setup misses by 634.8 ps
(u_sequencer.loop_max[5]_reg/D), before any repair. The tiles' branch then
needs its own earlier root, which the delay cells of run 12 cannot give.
Run 15 is not in the flow.

Run 14 was stopped in global routing after 38 of the router's 100 extra
iterations for overflow, and gave no routed database or overflow figure.

Run 16: the tree builder without the tiles
==========================================

Run 16 read run 14's placement in scratch sessions (not in the flow), took
the tiles' and the SRAMs' clock pins off the net before the tree builder,
and measured the arrivals at SS on placement parasitics before any repair.
With the builder's defaults the top's 7,929 flops came at 316 to 428 ps
(mean 358 ps), the clock gates' clock pins at 184 to 344 ps, and the builder
put 21 delay buffers ahead of the register tree to meet the gated branches.
With ``-no_insertion_delay`` the register tree came at 286 to 340 ps and the
result FIFO's gated flops at 474 to 496 ps. A second call of the builder in
the same session, for the tiles' branch alone, stopped in its
characterization (CTS-0065) whether it came before or after the main call.

Run 17: a trunk for the tiles, clock buffers kept in their fences
==================================================================

The tiles' clock pins got a buffered trunk from the port of their own
(flow/top/clock_tree.tcl): a root at the port, repeaters on the way up to a
split between the tile rows, one buffer a row, one leaf for each pair of
tiles. Delay cells then go ahead of the trunk or of the builder's tree,
whichever is early. Trials on run 14's placement, in scratch sessions:

.. table:: Run 17 trials, SS, placement parasitics, before repair

   ================================================  ==============  ============  =================
   Trial                                             Tile pins ps    Flops ps      Largest move um
   ================================================  ==============  ============  =================
   BUFx12 trunk, a repeater every 80 um              268 to 271      454 to 714    82
   BUFx16f trunk, a repeater every 120 um            220 to 223      384 to 643    82
   + clock gate copies and clock buffers in fences   220 to 223      384 to 538    25
   ================================================  ==============  ============  =================

In the first two trials, legalization moved the sponge's clock gate copies
out of the sponge's fence, since a copy had no group, and with them their
subtrees (82 um). It also moved the register tree's buffers out of the
control unit's, the join's and the sponge's fences, since the level's
legalization joins a buffer to a fence only where its whole tree lies there:
the control unit's flops came up to 80 ps late. Copies now join their gate's
fence, and a clock buffer that stands in a fence with one of its loads joins
that fence. The trunk's stages of about 44 ps made the tiles' flops
(clock pin plus the tile's insertion delay of 229 ps) 451 ps at SS, so three
delay cells went ahead of the builder's tree; the tiles and the top's flops
then met within 12 ps. The last trial missed setup by 386 ps and hold by
125 ps before repair.

Run 17 in the flow (commit b7347ec) rebuilt the top from synthesis with
these steps, and with a tie cell of its own for every tied pin (one TIELO
cell had driven 1,012 tile pins across the die). After the tree, setup
repair took the worst path from -247.5 ps to -20.3 ps, hold repair added
7,240 buffers (most at the SRAMs' data inputs, which need 50 ps of hold) and
met its 10 ps margin, and after legalization the stage ended at -50.5 ps
setup (SS) and +8.8 ps hold (FF), 63,760 instances. Run 13's tree had left
-122.1 ps and -27.4 ps after 11,233 buffers.

Global routing of run 17 did not converge: it was stopped after 25 of its
100 extra iterations. A global route of one extra iteration on its database,
in a scratch session, left 13,595 overflow (M2 7,034, M4 4,243, M3 1,084,
M6 911), and 9,561 of it lay on gcells without capacity over tile r0c0 and
its west margin. Placement had split the challenge unit between the west
margin and the channel east of r0c0, so its inner nets crossed the tile,
which has no horizontal track.

Run 18: the challenge unit in a fence
=====================================

Run 18 (commit of this record) gives the challenge unit a fence in the west
margin beside r0c0 (12 x 56 um, about 270 um2 of cells) and rebuilt the top
from the floorplan. The tree came out as in run 17: four delay cells ahead
of the builder's tree (tiles' flops at 451.6 ps, the top's at 463.1 ps),
7,254 hold buffers, and after the stage -34.3 ps setup (SS) and +7.1 ps
hold (FF). A global route of one extra iteration left 5,754 overflow (M4
3,129, M6 1,054, M3 755, M2 478). 3,322 of it lies over SRAM 0 of column 0
(x 100 to 117 um), where M6 is the only horizontal layer: 1,078 nets of the
band cross that SRAM, 558 of them from the sequencer in the control unit's
region to the feeders' logic east of it, against about 1,155 M6 tracks over
the SRAM and 400 in the strips above and below it.

Run 19: routing shares for the band
===================================

Run 19 rebuilt the top from the floorplan with lower shares of free tracks
for global routing (M6 0, since over the SRAMs it is the only horizontal
layer; M2 0.15, M3 0.10, M4 to M7 0.05). Placement and the tree gave the
same figures as run 18, so the flow repeats exactly. Global routing removed
its overflow after 13 extra iterations (a scratch session with these
shares needed 20, one with M6 alone lowered had not after 37). After repair
on global-route parasitics (92 buffers for slew, 670 more for hold) the
stage ended at -482.0 ps setup (SS) and -332.8 ps hold (FF) in 1,725 s, and
was not routed further.

The cause is in the clock nets' global routes. To remove overflow the router
sent some of them far round the band's crowded channels: the feeder data
clock of column 0 spans 48 um between its pins but got 409 um of route, a
delay net of the register tree 363 um for 61, and 20 clock nets each got 78
to 361 um more than their pins' span, among them the result FIFO's and the
sponge's. The feeder data clock's far leaf then came 206 ps after its driver
at FF. These nets lie where hold repair had put most of its buffers, in the
channels between the SRAMs.

Run 20: SRAM clocks ahead of the flops
======================================

Run 20 hung each SRAM's clock pin on a register tree net that switches
about 100 ps before the top's flops, to spare the hold buffers at the
SRAMs' inputs. Hold repair after the tree still added 6,244 buffers (7,254
in run 18): most of them were not at the SRAMs but on paths between gated
branches, such as the table stream's registers to the feeders' read data
registers. A count by the first cell after each chain of hold buffers, on
the tree's database, found 528 ahead of the table stream's data registers,
about 1,030 ahead of the feeders' data registers, some 360 ahead of SRAM
inputs and about 3,700 ahead of logic cells. Global
routing removed its overflow in 15 extra iterations, but again sent clock
nets round the channels (a register tree delay net got 365 um of route for
61 um between its pins, the result FIFO's entry clocks 80 to 125 um more
than their spans), and the stage ended at -442.5 ps setup (SS) and
-179.4 ps hold (FF) after 1,169 more hold buffers. The SRAM taps, chosen by
arrival and with 4 um of distance counted as 1 ps, lay up to 72 um from the
SRAMs.

Run 21: leaves balanced by delay cells
======================================

Trials on run 20's placement, in scratch sessions, then the flow from the
clock tree stage (this commit). After the builder's tree and legalization,
every leaf (a cell that drives flops' clock pins) whose flops' mean arrival
at SS lies a delay cell (about 24 ps) or more before the 95th percentile of
the leaves' means gets delay cells ahead of its clock input, in two passes.
The SRAMs then hang on a tap within 30 um through a buffer of their own,
with delay cells for a tap that switches early; a clock buffer that the
builder put on a macro or on the keep-out first moves beside it (it had
put 58 on SRAMs and 5 on tiles). Arrivals
at SS on placement parasitics, before repair:

.. table:: Run 21 trials

   ========================================  ===============  =================  =================
   Trial                                     Top flops ps     Register tree ps   Largest move um
   ========================================  ===============  =================  =================
   Run 20's tree                             306 to 438       338 to 396         85
   Leaves balanced, SRAM pins on the taps    443 to 661       449 to 592         85
   + SRAM buffers, clock cells off macros    461 to 659       464 to 659         22
   + delay cells in their leaf's fence       430 to 522       431 to 522         22
   ========================================  ===============  =================  =================

In the second trial the SRAMs' pins and their wires, hung straight on the
taps, slowed the nets under them (the column 0 feeder's data gate came 120
ps late). In the third, delay cells ahead of leaves inside fences were moved
out of the fences by legalization, and the register tree came up to 659 ps.
In the last, the gated branches came within 430 to 458 ps; the register
tree keeps a few leaves up to 522 ps. The tiles' flops came at 451.6 ps
against the top's mean of 444.2 ps, with one delay cell ahead of the
builder's tree. The balancing added 2,046 delay cells.

Run 21 in the flow (commit b61a8f8) repeated the last trial's tree exactly
(2,046 balancing cells, tiles' flops 451.6 ps against the top's 444.2 ps).
Hold repair after the tree still added 5,455 buffers (6,244 in run 20): with
latencies near 450 ps that part near the root, the 5% derates alone take
some 40 ps of hold from paths between branches, and the scan chains' short
paths need it. After the stage, on placement parasitics: setup -47.1 ps at
SS, from din_valid to a clock gate's enable (the gate's clock comes 250 ps
before its flops'), and hold +8.5 ps at FF; 63,835 instances. Global routing
removed its overflow in 18 extra iterations, without the long clock detours
of runs 19 and 20: on global-route parasitics setup repair left -40.5 ps at
the same enable, and hold repair started from -28.8 ps (-179.4 ps in run
20) and added 181 buffers. Legalization then found no site within 60 um for
37 cells and moved cells up to 92 um in its retry. The incremental global route that
follows had not ended 55 minutes later, when this record was written, and
run 21 has no global-route database or routed database. Of the 37 cells
without a site, 27 were result FIFO registers and 10 repair buffers
(place and load_slew cells), all in the stream strip under the sponge's
fence, whose cells filled 97% of it after the tree (read from run 21's
clock tree database); the fences were at 39% (sponge) to 61% (control)
after the tree.

Run 22: a taller stream strip, gates ahead of their leaves' shared delay
=======================================================================

The flow from the floorplan (commit 9b71921). The stream strip under the
sponge's fence is 32 rows taller (48 rows above the SRAMs' offset), and
leaf balancing puts the delay that every leaf below a clock gate needs
ahead of the gate, so that the gate's clock comes later against its enable.
At placement the strip's cells filled 75% of it; global placement drew
twice as much of the result FIFO into it (470 um2 against 226).

After the tree: balancing put 73 delay cells ahead of 43 clock gates and
335 ahead of leaves (2,046 in run 21); the tiles' flops came at 451.3 ps
against the top's mean of 446.4 ps (two delay cells ahead of the builder's
tree). Hold repair added 3,785 buffers (5,455 in run 21). On placement
parasitics: setup +13.5 ps at SS, hold +8.1 ps at FF, 60,046 instances,
72.4% of the core. Global routing removed its overflow in 11 extra
iterations (4 min 49 s). On its parasitics repair_design added 83 buffers
on 51 nets, setup repair took -26.9 ps to +10.5 ps, and hold repair took
-42.3 ps to within its margin with 18 buffers. Legalization then placed
every cell within 60 um, the incremental global route ended, and the stage
(1,696 s) wrote its database, but the stage's closing report read -113.3 ps
setup at SS and -1.4 ps hold at FF.

The worst paths ran from the challenge unit's result through the
sequencer to the result FIFO, through buffers that had left the regions
they stood in. Repair buffers join no group, and a tree of buffers that
spans several units joins none of them, so legalization keeps it out of
every region. The control unit's region is closed in by the keep-out, the
sponge's fence and the join's region, so a buffer there went 66 um to the
stream strip; a buffer at the challenge unit's driver went 56 um to the
north edge of that unit's region, and the driver's slew reached 269 ps.
Run 23 tried a remedy for that.

In a trial outside the build folder, run 22's global-route database went
on to detailed routing on six threads, to learn the router's time on the
top: its first pass took 55 minutes and left 32,106 violations, the second
12,398 and the third 12,127. The flow's detailed routing now runs on six
threads too (flow/top/top.mk), and the flow from the floorplan at commit
9b71921 repeated run 22 to a global-route database whose DEF and route
guides equal the trial's byte for byte (the binary databases differ).
Cells and pins on run 22's global-route database, in bins of 5 x 5.4 um
(a scratch count, not in the flow): the densest bins lie in the challenge
unit's region (up to 24.7 signal pins per um2, with cells on 75% to 90% of
the bin), in the stream strip (cells on 96% to 105% of the bin; global
placement drew more of the result FIFO into the taller strip), and in the
channels between column 0's SRAMs and between columns 0 and 1 (cells on
up to 101%). These are the places to look for the detailed router's
leftover violations.

Run 23: repair buffers join the region they stand in (withdrawn)
================================================================

Run 22's scripts with one more legalization rule, from the floorplan: a
buffer of a tree that spans several units, standing inside a region, joins
that region. The rule was not committed. At placement 680 buffers joined
regions (349 in run 22), and the legalization after repair moved cells up
to 294.6 um (an input port's buffer that joined the control unit's region)
and raised the wire length by 30% (run 22's first legalization stopped on
cells without a site, and its log shows no such figure). After the tree:
setup -63.9 ps at SS, from the sponge's header flag to its state, with the
launching flop clocked 67 ps after the capturing one inside the sponge's
fence; hold +8.8 ps at FF; 3,827 hold buffers; 142 delay cells ahead of 49
clock gates. Global routing had not removed its overflow after 33 extra
iterations, which had slowed from about 1.5 to 5 minutes each (run 22
needed 11), and the run was stopped there.

Run 24: the same rule from global routing on (scratch, then the flow)
=====================================================================

In a scratch session on four threads, run 22's clock tree database went
through the global-route stage with the rule of run 23 in its one
legalization. The global route was the same as run 22's (11 extra
iterations, 83 repair buffers, setup repair to +10.5 ps, 18 hold
buffers); legalization then joined 306 buffers to regions (182 in run 22)
and moved one cell clear of a box (61), and the stage ended at +10.5 ps
setup at SS (-113.3 ps in run 22) and -5.3 ps hold at FF, which the hold
repair on the routed database takes up. The rule now applies from global
routing on (flow/top/hooks.tcl). The flow from the floorplan at commit
7efb627 repeated run 22's tree exactly (73 delay cells ahead of 43 gates,
3,785 hold buffers, +13.5 ps and +8.1 ps) and the scratch run's global-route
stage (306 buffers joined, +10.5 ps setup at SS, -5.3 ps hold at FF; 1,319
s). The trial detailed route of run 22 stood at 4,224 violations after
seven passes when this was written.
