.. ============================================================================
.. tile_4.rst : tile placement that meets 1 GHz
.. ============================================================================

=========================================
Run tile 4: placed tile meets 1 GHz at SS
=========================================

The whole hop, x + y and x + y - p with the select, is one module
(``scu_hop_adder``) that the synthesis script keeps through ABC, so it is
mapped for delay on its own. The placed tile then meets 1,000 ps at SS with
scan flops, clock gates, 5% OCV and 30 ps uncertainty, and the worst paths
are still the hop's, from ``sum_i`` with its 250 ps input delay::

   worst slack max 20.5
   tns max 0.0
   worst slack min 10.0
   Startpoint: sum_i_g2[2] (input port clocked by core_clk)
   Endpoint: u_chain.sum_o_g2[1]_reg
                              20.5   slack (MET)

The placed tile has 27,836 instances and 3,654 um2 of cells at 59.2% of the
80.73 um square core, 97.2% LVT and 2.8% RVT, with no SLVT. The floorplan
check passed (323 facing pin pairs at zero offset) and rejected its bad
input, and ``signoff run --early`` on the placed database gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing.
Clocks are still ideal, so hold at FF and the hop's skew are judged only
after clock tree synthesis.

.. table:: Before and after

   ==========  ========  ===========  ========
   Run         WNS ps    TNS ps       Hold ps
   ==========  ========  ===========  ========
   tile 3      -103.2    -5,356.9     +9.8
   tile 4      +20.5     0.0          +10.0
   ==========  ========  ===========  ========
