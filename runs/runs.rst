.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

======================
Implementation runs
======================

1 Runs
======

Every run that decided something is listed in the following table, failed
ones too. Setup slack is at SS (0.63 V, 100 C) and hold slack at FF, with 5%
OCV, 30 ps setup and 10 ps hold uncertainty, at 1,000 ps. Placement runs
have ideal clocks, clock tree runs propagated clocks on placement
parasitics, and sign-off runs the command's own extraction. Runs before
global routing have no overflow or DRC count. The commit is the one whose
files the run used.

.. table:: Runs

   ===  ========  ===========  ============  ========  ==========  =======  ========  ======  ======  ==============
   No.  Level     Stage        Commit        WNS ps    TNS ps      Hold ps  Overflow  DRC     Cells   Area um2
   ===  ========  ===========  ============  ========  ==========  =======  ========  ======  ======  ==============
   1    scu_tile  placement    08ad1b6 (1)   -156.0    -9,667.6    +9.8     n/a       n/a     28,117  (59.3%)
   2    scu_tile  placement    208969a       -570.8    -87,312.4   +10.0    n/a       n/a     28,232  3,705 (60.0%)
   3    scu_tile  placement    (2)           -103.2    -5,356.9    +9.8     n/a       n/a     n/r     n/r
   4    scu_tile  placement    8802d0c       +20.5     0.0         +10.0    n/a       n/a     27,836  3,654 (59.2%)
   4a   scu_tile  placement    ed3f769       +19.5     0.0         +10.3    n/a       n/a     27,883  (59.2%)
   5    scu       placement    (3)           -364.4    -228,786.3  +9.5     n/a       n/a     n/r     n/r
   6    scu       placement    (3)           -181.3    -33,063.2   +9.4     n/a       n/a     n/r     n/r
   7    scu       placement    (4)           -526.1    -76,030.1   +9.5     n/a       n/a     n/r     n/r
   8    scu       placement    (4)           -247.0    -71,519.3   +9.5     n/a       n/a     54,167  6,640 (20.1%)
   9    scu       placement    (5)           -17.0     -133        +9.4     n/a       n/a     53,363  n/r
   10   scu       placement    ed3f769       -17.0     -133.1      +9.4     n/a       n/a     53,363  6,569 (19.9%)
   5    scu_tile  sign-off     6fff44f       +21.4     0.0         +11.8    0         0       29,113  3,841 (62.7%)
   6    scu_tile  sign-off     2603b0d       +0.2      0.0         +6.2     0         0       29,054  3,859 (63.0%)
   11   scu       tree         dd4a684 (6)   -45.9     n/r         -227.0   n/a       n/a     n/r     n/r
   12   scu       tree         b337cfb (6)   -361.3    n/r         -309.7   n/a       n/a     n/r     n/r
   13   scu       tree         0a14b8f (6)   -122.1    -2,731.3    -27.4    n/a       n/a     n/r     n/r
   14   scu       glob. route  ab4ab1c (6)   n/r       n/r         n/r      (7)       n/a     n/r     n/r
   15   scu       tree         ab4ab1c (8)   -634.8    -116,506.6  -549.7   n/a       n/a     n/r     n/r
   16   scu       tree         ab4ab1c (9)   n/r       n/r         n/r      n/a       n/a     n/r     n/r
   7    scu_tile  final        b7347ec (10)  (10)      (10)        0        (10)      29,054  (10)
   17   scu       tree         b7347ec       -50.5     -78.5       +8.8     n/a       n/a     63,760  70,901 (72.7%)
   17   scu       glob. route  b7347ec       n/r       n/r         n/r      (11)      n/a     n/r     n/r
   18   scu       tree         (12)          -34.3     -69.4       +7.1     n/a       n/a     63,566  70,884 (72.7%)
   19   scu       glob. route  (13)          -482.0    -57,754.3   -332.8   0         n/a     n/r     n/r
   20   scu       tree         (14)          -36.9     -77.2       +9.2     n/a       n/a     n/r     n/r
   20   scu       glob. route  (14)          -442.5    -29,766.7   -179.4   0         n/a     n/r     n/r
   21   scu       tree         b61a8f8       -47.1     -338.3      +8.5     n/a       n/a     63,835  70,964 (72.7%)
   21   scu       glob. route  b61a8f8 (15)  -40.5     n/r         -28.8    0         n/a     n/r     n/r
   22   scu       tree         9b71921       +13.5     0.0         +8.1     n/a       n/a     60,046  70,635 (72.4%)
   22   scu       glob. route  9b71921       -113.3    -9,758.2    -1.4     0         n/a     n/r     n/r
   23   scu       tree         (16)          -63.9     -3,127.0    +8.8     n/a       n/a     n/r     n/r
   23   scu       glob. route  (16)          n/r       n/r         n/r      (17)      n/a     n/r     n/r
   24   scu       glob. route  (18)          +10.5     0.0         -5.3     0         n/a     n/r     n/r
   24   scu       tree         7efb627       +13.5     0.0         +8.1     n/a       n/a     60,046  70,635 (72.4%)
   24   scu       glob. route  7efb627       +10.5     0.0         -5.3     0         n/a     n/r     n/r
   25   scu       det. route   4a4bb34 (19)  -71.4     -7,324.4    -62.0    0         2,487   61,462  70,749 (72.5%)
   25   scu       sign-off     1031d1c       -67.3     -5,664.7    -25.8    0         2,487   61,462  70,749 (72.5%)
   26   scu       placement    fb9adae       +9.4      0.0         n/a      n/a       n/a     54,086  69,996 (71.8%)
   26a  scu       tree         (20)          -91.3     -50,681.1   +6.4     n/a       n/a     n/r     n/r
   26   scu       tree         fb9adae       -13.0     -13.0       +9.9     n/a       n/a     60,261  70,650 (72.4%)
   26   scu       glob. route  fb9adae       +11.8     0.0         +7.8     0         n/a     n/r     n/r
   26   scu       det. route   fb9adae (21)  -5.0      -11.3       -10.1    0         1,557   60,990  70,727 (72.5%)
   26   scu       sign-off     ba219e9 (22)  -5.0      -11.3       -10.0    0         1,557   60,990  70,727 (72.5%)
   27   scu       glob. route  80ce803 (23)  -24.1     -142.6      +6.2     0         n/a     n/r     n/r
   27   scu       det. route   80ce803 (24)  -55.8     -1,114.4    -14.2    0         31      61,493  70,767 (72.5%)
   27   scu       sign-off     (25)          -55.8     -1,114.4    -11.4    0         31      61,493  70,767 (72.5%)
   28   scu       ECO          e53258e (26)  -1,413.5  -93,334.8   +3.3     n/a       885     61,905  n/r
   29   scu       ECO          47301c4 (27)  n/r       n/r         n/r      n/a       n/r     n/r     n/r
   30   scu       ECO          786d34c (28)  -15.3     -41.6       +1.8     n/a       1       61,905  70,797 (72.6%)
   30   scu       sign-off     786d34c (29)  -15.3     -41.6       met      n/a       1       61,905  70,797 (72.6%)
   8    scu_tile  sign-off     9f4c85c (30)  +18.5     0.0         +12.6    0         0       29,196  3,871 (62.7%)
   31   scu       tree         e847e7c       +9.6      0.0         +8.8     n/a       n/a     59,990  70,631 (72.4%)
   31   scu       glob. route  e847e7c       -31.5     -81.4       +9.7     0         n/a     n/r     n/r
   31   scu       det. route   e847e7c (31)  -124.8    -4,428.2    -21.9    n/a       5,586   n/r     n/r
   31   scu       ECO          e847e7c (32)  -437.8    -100,510.0  -6.0     n/a       3       n/r     n/r
   9    scu_tile  sign-off     9a62658 (33)  +1.1      0.0         +12.4    0         0       29,208  3,872 (63.2%)
   32   scu       ECO          a9fa082 (34)  n/r       n/r         n/r      n/a       2       n/r     n/r
   10   scu_tile  sign-off     6b4155c (35)  +19.6     0.0         +12.5    0         0       29,209  3,872 (63.2%)
   33   scu       tree         6b4155c       -10.9     -10.9       +9.9     n/a       n/a     59,791  70,619 (72.4%)
   33   scu       glob. route  6b4155c       -58.2     -1,512.5    +4.2     0         n/a     n/r     n/r
   33   scu       det. route   6b4155c (36)  -144.2    -10,344.3   -37.0    n/a       4,714   n/r     n/r
   33   scu       ECO          6b4155c (37)  -7.1      -7.1        +10.0    n/a       n/r     n/r     n/r
   11   scu_tile  sign-off     6b4155c (38)  +19.6     0.0         +12.5    0         0       n/r     n/r
   33r  scu       glob. route  3261c19 (39)  -58.2     -1,512.5    +4.2     0         n/a     n/r     n/r
   34a  scu       placement    8835885       -99.9     -27,786.4   +9.4     n/a       n/a     54,573  70,043 (71.8%)
   34a  scu       tree         8835885       -116.6    -65,437.6   +9.2     n/a       n/a     60,665  70,696 (72.5%)
   34a  scu       glob. route  8835885 (40)  -142.6    n/r         -140.8   n/r       n/a     n/r     n/r
   34b  scu       placement    (41)          -99.9     -27,678.8   +9.4     n/a       n/a     n/r     n/r
   34b  scu       tree         (41)          -116.6    -65,343.5   +9.2     n/a       n/a     n/r     n/r
   34b  scu       glob. route  (41) (40)     -86.4     n/r         -81.2    n/r       n/a     n/r     n/r
   12   scu_tile  sign-off     4fbd8d5 (42)  +19.6     0.0         +12.5    0         0       n/r     n/r
   35   scu       tree         4fbd8d5       -71.6     -96.3       +9.2     n/a       n/a     60,666  70,696 (72.5%)
   35   scu       glob. route  4fbd8d5       -76.7     -1,347.1    +4.7     0         n/a     n/r     n/r
   35   scu       det. route   4fbd8d5 (43)  -165.3    -9,012.2    -35.0    n/a       4,997   n/r     n/r
   35   scu       ECO          4fbd8d5 (44)  -7.6      -9.2        +10.0    n/a       n/r     n/r     n/r
   35   scu       final        4fbd8d5       -105.5    -5,513.2    -6.1     n/a       1       n/r     n/r
   35   scu       sign-off     (45)          -105.5    -5,514.0    -5.4     n/a       1       n/r     n/r
   ===  ========  ===========  ============  ========  ==========  =======  ========  ======  ======  ==============

Cells are the placed instances, taps included. Area is the placed cell area
with the utilization of the core in parentheses. Notes: (1) the RTL of that
commit with the flow scripts that 208969a committed; (2) an uncommitted
step between 208969a and 8802d0c, described in its record; (3) the RTL of
204559d with top flow scripts before their commit in cc06250; (4) the RTL
and synthesis settings of f3debfa with top flow scripts between cc06250 and
the next change; (5) the flow scripts that 4f01751 commits, with its
cell-name fix in a copy of the synthesis script. n/r: not recorded before the
next run replaced the report.
At the top, area and utilization count standard cells over the die, without
the tiles and SRAMs. Run 4a is the tile as ``make ci`` placed it in a clean
clone, after the synthesis script began to enumerate ABC's cell names. (6)
the top with the timing views of the routed tile of run 5; run 12's setup
figure is before repair, and the hold figures of runs 12 and 13 are before
hold repair for 12 and after it for 13 (see top_clock.rst). (7) stopped in
the global router's extra iterations for overflow, after 38 of 100, with no
result. (8) run 14's placement with the tree builder's -no_insertion_delay,
figures before repair; not in the flow. (9) run 14's placement in scratch
sessions with the tiles' and SRAMs' clock pins off the tree builder's net,
arrivals only (top_clock.rst). (10) the tile rebuilt from its floorplan with
the scripts of b7347ec: its netlist and its LEF and Liberty views are
identical to run 6's, so run 6's sign-off stands for it. (11) stopped after
25 of 100 extra iterations; one extra iteration in a scratch session left
13,595 overflow. (12) the commit that adds the challenge unit's fence. At
the top from run 17 on, cells are all instances and area is the cell area
with the tiles and SRAMs, over the core. (13) the scripts of 9194e56 with
the routing shares that b61a8f8 commits. (14) run 19's placement with SRAM
taps by arrival, a step that b61a8f8 replaces. (15) figures from the log:
setup after repair and hold before hold repair, on global-route parasitics;
the incremental global route after the repair did not end, and the stage
wrote no database (top_clock.rst). (16) the scripts of 9b71921 with a
legalization rule that was not committed (top_clock.rst). (17) stopped
after 33 of 100 extra iterations for overflow. (18) run 22's clock tree
database through the global-route stage in a scratch session on four
threads, with the legalization rule that commit 7efb627 applies from
global routing on. (19) run 24's global-route database
through detailed routing on twelve threads, capped at eight passes; the
figures are from the ECO stage's report on the route's extracted
parasitics, in which 433 clock nets named like cells lost their coupling
capacitors (top_25.rst). The sign-off row is from ``signoff run``, with
the router's count in the DRC column. (20) run 26's placement through the
tree stage with the scripts of fb9adae but without the setup slack rule of
leaf balancing (top_26.rst). (21) twelve threads, capped at eight passes;
figures from the ECO stage's report on the route's extracted parasitics.
(22) ``signoff run`` on the final stage's database of run 26 with the
configuration of that commit, the router's count in the DRC column. (23)
run 26's clock tree database through global routing with the region
shares of that commit (top_27.rst). (24) twelve threads, capped at eight
passes; figures from the ECO stage's report on the route's extracted
parasitics. (25) ``signoff run --only slack,electrical,clocks,routing,lvs``
on the final stage's result of the route stage's database, made in a
scratch session (top_27.rst, section 6). (26) run 27's route-stage database through the
top's ECO stage (flow/top/eco.tcl) on twelve threads, 24 passes; the final
stage stopped in check_placement (nine overlaps, 15 cells off the rows),
so the figures are from a scratch session on the ECO stage's database and
its own extraction, and the worst path runs through one of the
misplaced cells (top_28.rst). (27) the same database through the ECO stage of that commit; it was
stopped with the working session in the router's second attempt, after
DRT-1231 in pass 2 of the first, and left no result (top_30.rst). (28) the
same database through the ECO stage of that commit on twelve threads,
every signal wire taken off after the incremental global route and the
layout routed again from the guides in 16 passes; figures from the final
stage's report on its own extraction, whose hold at SS is -6.7 ps. (29)
``signoff run`` on the final database of run 30 with the configuration of
that commit; hold met at FF, -6.7 ps at SS and -1.0 ps at TT on one
endpoint (top_30.rst). (30) the tile from the floorplan stage, which now
gives every output port after the first on a net a driver of its own,
with run tile 6's synthesized netlist; SIGNOFF PASS (tile_8.rst). From run
26 on, the top's area is OpenROAD's design area, which counts the tiles
and SRAMs with the standard cells (sign-off's cell area of run 30: 7,044
um2). (31) the route stage's two passes
(ROUTE_PASSES 1), figures on the ECO stage's extraction of it with
din_valid's hold cell out. (32) the ECO stage with 10% slew margins; the
final report's figures; its repair's wire buffers moved off macros to
their edges made the setup miss (top_31.rst); a later trace put it on
the repair's unestimated new nets instead (top_32.rst). (33) the tile from
run tile 8's placement with the clock tree step that clocks sum_o_valid
with its data registers, built at three threads where make's default is
eight; SIGNOFF PASS (tile_9.rst); the top is not built on it. (34) run
31's route stage through the ECO stage of that commit: the violations
after its 17th router pass; the stage stopped before it wrote its
database, because its script was edited while it ran (top_32.rst). (35) the tile
from the floorplan on at make's default of eight threads, with the ECO
stage's setup repair routed from the guides; SIGNOFF PASS (tile_10.rst). (36) the route
stage's two passes, figures on the ECO stage's extraction of it with
din_valid's hold cell out. (37) the ECO stage's edits, on its own
parasitics (extraction with estimates for changed nets), before its
routing, which had not ended when this table was written (top_33.rst). (38) run tile 11, the tile rebuilt
by make from an empty build folder on a new machine; every figure equals
run tile 10's (top_34.rst). (39) run 33's flow and RTL rebuilt in a work
tree of their own on run tile 11's views, to global routing; it repeats
run 33. (40) the stage stopped in its hold repair, whose own legalization
could not place 444 cells, among them the slew repair's buffers that
stood in the sponge's fence and on an SRAM (DPL-0036; top_34.rst, section
4); setup is after its setup repair and hold before its hold repair. (41) 8835885 with the reset gates set at their pins at placement,
as committed with top_34.rst. (42) run tile 11's tile, unchanged (its global route
stage rebuilt to the same database), signed off again with ``signoff run
-j 4 --record``; SIGNOFF PASS with the same figures (top_35.rst). (43) the
route stage's two passes, figures on the ECO stage's extraction of it with
din_valid's hold cell out. (44) the ECO stage's edits, on its own
parasitics, before its routing (top_35.rst). (45) ``signoff run --record`` on run 35's layout with the
configuration and shift constraints of the commit that records it; the
router's count in the DRC column; SIGNOFF FAIL (top_35.rst, section 5).

2 Records
=========

The record of each run is in the file named after its level and number,
such as ``tile_4.rst``. The top's placement runs are described together in
``top.rst`` and its clock tree trials in ``top_clock.rst``. The layout
pictures are ``scu_tile_place.png`` (run 4), ``scu_place.png`` (the
placement of runs 22 and 24, with the challenge unit's fence in the west
margin and the taller stream strip under the sponge's fence; drawn by
``make top-image``), ``scu_tile_route.png`` (run tile 10, wires M2 to M6 from the GDS)
and ``scu_route.png`` (run 35, wires from its GDS).
Run 25, the top from global routing to GDS and its first whole sign-off
run, is recorded in ``top_25.rst``; run 26, the top from a changed
floorplan to GDS and its sign-off run, in ``top_26.rst``; run 27, its
routing with the control unit's lowest rows kept clearer, in
``top_27.rst``; run 28, the top's first ECO stage on run 27's routed
database, which ended without a final database, in ``top_28.rst``; runs 29
and 30, the ECO stage run again, to GDS and a whole sign-off run in run 30,
in ``top_30.rst``; run tile 8, the tile with a driver for each output
port, in ``tile_8.rst``; run 31, the top rebuilt on run tile 8, in
``top_31.rst``; run 32, its ECO stage again with estimated new nets, in
``top_32.rst``; run tile 9, the tile's valid register clocked with its
data, in ``tile_9.rst``; run tile 10, the tile at make's defaults with
the ECO stage's setup repair, in ``tile_10.rst``; run 33, the top rebuilt
on run tile 10 with the current flow, in ``top_33.rst``; run tile 11, run
33's repetition and run 34, the top with the reset mend to global routing,
in ``top_34.rst``; run 35, that top routed and signed off, and run tile
12, the tile's sign-off repeated, in ``top_35.rst``. The figures of
the last whole sign-off run of each level are in ``signoff.csv``.
