.. ============================================================================
.. tile_3.rst : hop adder kept, acc - p outside it
.. ============================================================================

=================================================
Run tile 3: hop adder kept as its own module
=================================================

The two adders and the select moved into ``scu_hop_adder``, which the
synthesis script keeps through ABC and flattens afterwards, with acc - p
still formed in ``scu_chain``. The path from ``sum_i`` closed, but acc - p,
now mapped with the flattened tile, became a ripple chain of 16 AND gates
in front of the kept adder::

   Startpoint: u_lane.acc_g2[0]_reg
   Endpoint: u_chain.sum_o_g2[19]_reg
      ...  16 x AND2/AND3 ...
                -103.2   slack (VIOLATED)

ABC saw the outputs of acc - p as ends of short paths and recovered area on
them. The subtraction of the constant went into the kept module (run 4),
where ABC maps the whole hop for delay.

.. table:: Before and after

   ==========  ========  ===========
   Run         WNS ps    TNS ps
   ==========  ========  ===========
   tile 2      -570.8    -87,312.4
   tile 3      -103.2    -5,356.9
   ==========  ========  ===========
