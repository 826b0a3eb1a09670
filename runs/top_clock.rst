.. ============================================================================
.. top_clock.rst : clock tree trials of the top level
.. ============================================================================

==================================
Top clock tree trials, runs 11-15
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
