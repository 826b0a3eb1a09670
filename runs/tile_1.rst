.. ============================================================================
.. tile_1.rst : first tile placement at full size
.. ============================================================================

==========================================
Run tile 1: first placement of scu_tile
==========================================

The first placement of the full tile (three multipliers per lane, 1,962
scan flops, 26 clock gates) missed 1 GHz at SS. Synthesis gave 26,375 cells
and 3,423 um2, and the floorplan was set to an 80.73 um square at 58%. All
93 failing endpoints were in the sum-chain hop of ``scu_chain``, every other
path kept at least 18.7 ps.

The report lines of the worst path follow::

   Startpoint: sum_i_g1[3] (input port clocked by core_clk)
   Endpoint: u_chain.sum_o_g1[8]_reg
         250.0  250.0 ^ input external delay
   ...   (22 gates, XNOR/OA/AO/MAJ, a ripple pattern)
               1097.9   data arrival time
                -156.0   slack (VIOLATED)

The hop computes x + y and x + y - p and selects on the sign. The netlist
had the two adders in series, about 20 gate levels from ``sum_i``, where
the input budget leaves 720 ps. The fix tried next formed acc - p apart from
``sum_i`` (run 2).

.. table:: Before and after

   ==========  ========  ==========  ========
   Run         WNS ps    TNS ps      Failing
   ==========  ========  ==========  ========
   tile 1      -156.0    -9,667.6    93
   ==========  ========  ==========  ========
