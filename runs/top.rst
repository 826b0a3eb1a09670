.. ============================================================================
.. top.rst : top-level placement runs
.. ============================================================================

================================
Top-level placement runs 5 to 10
================================

The top was placed with the eight tiles and eight SRAMs fixed, the sponge in
its fence at x 40 to 100 um over the band, and the AHB-Lite slave, the
crossings and the sequencer above the keep-out. Runs 5 to 8 miss the -50 ps
target on the sponge and the join, and runs 9 and 10 meet it. The tiles are timed
by their placed SS view, with ideal clocks.

Run 5 missed by 364 ps on the absorb controls, which gate every state bit
and were driven from the sequencer across the band::

   Startpoint: u_sequencer.absorb_header_reg
   Endpoint: u_sponge.state[222]_reg
     7   29.7  366.2  173.5  248.5 ^ u_sequencer._4751_/Y (INVx1_ASAP7_75t_L)
    28   40.4  230.6  259.3  681.2 ^ place7173/Y (BUFx3_ASAP7_75t_R)
                 -364.4   slack (VIOLATED)

Commit 6067d30 moved those registers into the sponge, requested one cycle
ahead so that the challenge loop stays at 38 cycles. Run 6, with repair
buffers joined to the regions they serve, reached -181 ps, where the join's
adders, flattened into the top, had become ripple chains. Commit f3debfa maps
the join and the challenge as modules of their own. Run 7 (-526 ps) had the
join's cells stretched between the west margin and the sponge; run 8 gives
the join a region above the control region, and the join then keeps 118 ps.
Run 8's worst path is the Keccak round itself, with its rho and pi wiring
across the fence::

   Startpoint: u_sponge.absorb_header_reg
   Endpoint: u_sponge.state[1583]_reg
     3   19.0  155.2  103.8  918.4 ^ rebuffer7916/Y (BUFx2_ASAP7_75t_R)
     1    2.0   26.3   90.4 1008.8 ^ place3869/Y (BUFx2_ASAP7_75t_R)
                 -247.0   slack (VIOLATED)

.. table:: Worst slack by unit, runs 6 and 8 (ps)

   ==================  ========  ========
   Unit                Run 6     Run 8
   ==================  ========  ========
   feeders             -34.8     +11.6
   u_challenge         -21.1     +0.2
   u_egress            +12.0     -79.2
   u_join              -181.3    +118.5
   u_sponge            -95.4     -247.0
   u_sequencer         n/r       +30.5
   ==================  ========  ========

In run 8 the sponge's cells in the fence fill only 35.9% of it, and the
layout picture shows them as an open diamond of registers. The cause was in
synthesis: ABC's cells of the kept units have
private names, which flatten does not prefix, so the fences held only the
units' flops and their logic was placed anywhere. Commit 4f01751 enumerates
the names before flattening. With that, repair buffers joined to their
regions and ``repair_timing`` on the legal placement, run 9 reached -17 ps
(from -445 ps before repair) with hold at +9.4 ps, and the Keccak round
keeps +165 ps from state to state. The remaining worst paths start at the
sponge's absorb-control registers, which drive all 1,600 state bits through
four buffer levels (about 320 ps before round 0).

.. table:: Run 9

   ===============================  ============
   Item                             Value
   ===============================  ============
   WNS, TNS                         -17.0 ps, -133 ps
   Synthesized cells                38,640
   Flops, clock gates               8,244, 47
   Placed instances                 53,363, 94% LVT
   Sponge fence utilization         35.0%
   Control, join regions            54.7%, 42.8%
   Band utilization                 29.5%
   Run time                         about 20 min at 4 threads
   ===============================  ============

Run 10 rebuilt the top from a clean build folder with the committed scripts
(commit ed3f769) and gave the same figures as run 9: WNS -17.0 ps, TNS
-133.1 ps, hold +9.4 ps, 38,640 synthesized cells and 53,363 placed
instances. Placement took 798 s at 4 threads. The worst endpoint is in the
sponge (-17.0 ps), the result FIFO keeps +10.5 ps and the challenge +49.9 ps.
