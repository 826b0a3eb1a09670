.. ============================================================================
.. tile_2.rst : hop adder with acc - p formed apart
.. ============================================================================

=============================================
Run tile 2: acc - p formed off the hop path
=============================================

The hop's function was rewritten so that acc - p is formed from the
accumulator alone and ``sum_i`` meets two adders side by side. Placement
got much worse. The worst path still starts at ``sum_i`` and now runs
through 31 gates::

   Startpoint: sum_i_g2[2] (input port clocked by core_clk)
   Endpoint: u_chain.sum_o_g2[20]_reg
               1517.6   data arrival time
                -570.8   slack (VIOLATED)

Yosys merged x + (y - p) back into one three-operand sum, and ABC, which
maps the flattened tile with every input arriving at time zero, balanced
that sum against the lane's multiplier paths and left long carry chains on
the hop. The source form of the adder cannot steer this. Run 3 therefore
mapped the adder as a module of its own.

.. table:: Before and after

   ==========  ========  ===========
   Run         WNS ps    TNS ps
   ==========  ========  ===========
   tile 1      -156.0    -9,667.6
   tile 2      -570.8    -87,312.4
   ==========  ========  ===========
