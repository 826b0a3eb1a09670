.. ============================================================================
.. top_34.rst : scu with the reset mend, to global routing
.. ============================================================================

==================================================
Run 34: scu with the reset mend, to global routing
==================================================

1 What the run is
=================

Run 34 is the top built by make from a clean build folder on a new machine,
with the RTL and constraints of commit 8835885: the raw resets gate the
handshake outputs, the slave's data_refuse register takes the raw core
reset, fabric_rst_n's pin stands beside hreadyout, and the functional
constraints leave the port driver out of the views. The tile under it is
run tile 11, ``make tile-gds tile-views`` from an empty build folder at
eight threads (flow of 6b4155c): every stage, its ECO stage's routing from
the guides (0 violations) and ``signoff run -j 4 --record
signoff/scu_tile.toml`` repeat run tile 10 exactly, with SIGNOFF PASS,
setup +19.6 ps at SS and hold +12.5 ps at FF. runs/signoff.csv did not
change.

The run did not reach detailed routing. Both of its starts stopped in the
global route stage's hold repair, whose own placement of its buffers
failed.

2 Stages
========

From make's log and the stages' reports (34a: commit 8835885; 34b: the same
with the reset gates set at their pins at placement, committed with this
record):

=====  ==============  ==========================================================
Run    Stage           Result
=====  ==============  ==========================================================
34a    synthesis       46 s; 8,245 flops, 47 clock gates
34a    placement       263 s; 54,573 instances (71.8%); setup -99.9 ps on
                       ideal clocks (TNS -27,786 ps), the reset paths to
                       hreadyout, hresp and irq -37.9 to -32.4 ps
34a    clock tree      243 s; setup repaired to -36.5 ps (the reset paths),
                       then 3,880 hold buffers and legalization (cells moved up
                       to 97.8 um): setup -116.6 ps at SS (TNS -65,437.6 ps),
                       hold +9.2 ps at FF
34a    global route    setup -173.1 ps before repair, -142.6 ps after (din_valid
                       to u_icg_copy1/ENA); hold -140.8 ps at FF on 2,464
                       endpoints; the hold repair's placement of its buffers
                       failed (DPL-0036, 524 cells)
34b    placement       301 s; setup -99.9 ps, the reset paths met (+5.5 ps on
                       hresp)
34b    clock tree      258 s; setup repaired to +10.1 ps, then 3,880 hold
                       buffers: setup -116.6 ps (TNS -65,343.5 ps), hold
                       +9.2 ps at FF
34b    global route    setup -86.4 ps after repair (4 endpoints), hold -81.2
                       ps at FF on 1,566 endpoints (u_sequencer.held_sums);
                       the hold repair's placement of its buffers failed
                       (DPL-0036, 444 cells)
=====  ==============  ==========================================================

3 The reset paths at the ports
==============================

The constraints bound each raw reset at 1 ns. From fabric_rst_n to
hreadyout, hresp and irq that leaves 100 ps inside the macro after their
900 ps output budget. In run 34a the placer had pulled the port buffers and
gates towards the slave (the input buffer 62 um from its pin), and the path
read -37.9 ps at placement::

   fabric_rst_n (in)                 13.1 fF   33.2   33.2
   input7120/Y (BUFx12f)              4.2 fF   32.7   65.8
   _39003_/Y (AND2x2)                 1.3 fF   24.9   90.7
   output7311/Y (BUFx6f)             15.8 fF   28.4  119.1
   irq (out)                                   18.2  137.3   slack -37.3

The placement stage now sets fabric_rst_n's input buffer, the three gates
and their output buffers at their pins, in the group of the region that
holds the pins (the join unit's region; a first try without the group let
legalization move them 62 um away again). In run 34b the worst of the
three reads +5.5 ps at placement and +10.1 ps after the clock tree's
repair. core_rst_n to din_ready and dout_valid (650 ps bound) met with
48.0 and 63.2 ps from the start.

4 Why the run stopped
=====================

Run 33's flow, rebuilt on this machine from commit 3261c19 in a work tree
of its own on run tile 11's views, repeats run 33 exactly (clock tree
setup -10.9 ps, hold +9.9 ps; global route -58.2 ps, TNS -1,512.5 ps, hold
+4.2 ps). The machine and tools are therefore not the cause. Run 34's
synthesized netlist differs from run 33's by 13 cells in the slave and the
top, and global placement already ends elsewhere: 663 setup misses on
ideal clocks (run 33: none), the worst in the sponge's absorb control
(absorb_valid through a 29-load OR2 and a chain of placement buffers into
the state registers).

The clock tree stage repaired setup to +10.1 ps, but its hold repair (3,880
buffers against run 33's 3,629) and the legalization after it moved cells
up to 97.8 um, and setup fell to -116.6 ps. At global routing the hold
misses from the tiles' sums into the sequencer (held_sums, end_sums) grew
to -81 to -141 ps at FF, and the hold repair's placement of its buffers
found no room (DPL-0036, raised inside repair_timing -hold). The sequencer
stands in the control region on the west margin. A scratch session meant
to count the stage's hold buffers by region and load, on run 34b's clock
tree database, stopped on the same error before it counted, so where the
buffers found no room is not known.

What is not known: why the hold repair at the clock tree stage displaced
cells so far in run 34 and not in run 33, and how much of the sequencer's
hold deficit comes from the core_clk tree's upper nets. clknet_1_0_0_core_clk
drives 5 leaf buffers spread 120 um, and on global-route parasitics its
wire adds 208 ps at FF (245.6 ps at SS); run 33's tree has the same net and
sinks.

Found afterwards, in scratch sessions on run 34b's clock tree database
(runs/top_35.rst, section 2): the cells on which the global route stage's
hold repair stopped were not hold buffers but buffers of the slew repair
just before it (wire* and load_slew* cells): of its 198 buffers, 94 stood
in the sponge's fence, which they do not belong to, and 11 on an SRAM, and
the hold repair's own legalization keeps cells out of fences and moves
each within about 27 um. The clock tree stage's loss of setup came from
four buffers of the sponge's absorb_header path that its legalization
moved 49 to 55 um out of the sponge's fence to the strip. The statements
above that the hold buffers found no room are therefore wrong.

5 Timing views without the port driver
======================================

The views of the placed top were written in two scratch sessions with
``flow/common/views.tcl`` (one corner, SS, on placement estimates and ideal
clocks), once with the functional constraints of 3261c19 and once with
those of 8835885. din_valid's constraint tables and core_clk's clock tree
path read:

==========================================  ===========  ==========
Table (SS)                                  3261c19      8835885
==========================================  ===========  ==========
din_valid hold_rising, rise / fall          -116.7 /     -111.9 /
                                            -124.6 ps    -119.5 ps
din_valid setup_rising, rise / fall         317.4 /      312.3 /
                                            281.9 ps     276.5 ps
core_clk min_clock_tree_path, rise / fall   1,033.1 /    0.0 /
                                            777.8 ps     0.0 ps
core_clk max_clock_tree_path, rise / fall   6,481.8 /    4,727.6 /
                                            4,934.9 ps   3,586.1 ps
==========================================  ===========  ==========

The driver added about 5 ps to each input table and its own delay into an
unbuffered core_clk net (785 fF on ideal clocks) to the clock path. In both
versions write_timing_model writes scalar constraint tables, one value for
each arc, as it does for the tile's views, so the tables are not indexed by
input slew either way. The views of a routed top are not written yet.

6 Open
======

* A routed top with the reset mend, then sign-off of both levels and every
  own check on it. The global route stage's hold repair must first find
  room for the sequencer's hold buffers, or the tree must leave the
  registers that capture the tiles' sums less late: leaf balancing put
  148 delay cells ahead of the clock gates (run 33: 128), four of them
  ahead of the sequencer's end_sums gate.
* The clock tree stage's hold repair and legalization, which took setup
  from +10.1 to -116.6 ps.
