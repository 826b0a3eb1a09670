.. ============================================================================
.. integration.rst : notes for integrating Neepawa-SCU into the chip
.. ============================================================================

=============================
Neepawa-SCU integration notes
=============================

1 Macro
=======

Neepawa-SCU is delivered as one hard macro, ``scu``, that contains eight
placements of the hard tile ``scu_tile``. The chip instantiates ``scu``
only. The macro's signals use M1 to M7, and its power grid is on M8 and M9,
where the chip's grid connects. The south-west corner of the macro, 40 x 40
um, is kept free of cells, pins and routing for the chip's process monitor
and thermal sensor.

2 Clocks and resets
===================

The clocks and resets are listed in the following table.

.. table:: Clocks and resets

   ==============  ============  ======  =====================================================
   Port            Frequency     Edge    Notes
   ==============  ============  ======  =====================================================
   core_clk        1.0 GHz       south   datapath, streams, SRAMs
   fabric_clk      500 MHz       west    AHB-Lite slave, irq; asynchronous to core_clk
   core_rst_n      async         south   low for at least 16 core_clk and 4 fabric_clk cycles
   fabric_rst_n    async         west    low for at least 16 core_clk and 4 fabric_clk cycles
   ==============  ============  ======  =====================================================

fabric_clk must not be faster than core_clk. Both clocks must run while
either reset is asserted. The resets may be asserted and released at any
time, in either order. A fabric reset alone leaves a running instance to
finish. A core reset alone ends it.

3 Port timing
=============

Every stream and AHB-Lite port is registered inside the macro. The budgets
that the macro meets, counted from the mean clock arrival at its port
registers, are given in the following table. Each port is driven by a
BUFx4_ASAP7_75t_R and loaded with 5 fF in sign-off.

.. table:: Port budgets

   ================================  ===========  ===============================
   Ports                             Clock        Budget outside the macro
   ================================  ===========  ===============================
   din_valid, din_data, din_ready    core_clk     500 ps in and out
   dout_ready, dout_valid,           core_clk     450 ps in and out
   dout_data, dout_last
   hsel ... hwdata, hready, hrdata,  fabric_clk   900 ps in and out
   hreadyout, hresp, irq
   scan_in, scan_out, scan_en        both         30% of the period
   ================================  ===========  ===============================

4 Software
==========

Software converts table entries to Montgomery form (x·2^32 mod p) before it
streams them, and reads canonical results. The register map, the error
responses and the order of operations are given in the interface document.
Writes to NUM_VARS while idle, and writes to CONTROL while busy or in core
reset, take one wait state.

5 Test
======

The macro has nine scan chains, eight on core_clk and one on fabric_clk,
shifted at 100 MHz with scan_en high. The chains are stitched at placement,
so their lengths follow from the final netlist. While the chains shift,
only scan_out carries data: the functional outputs are not to be sampled,
and the paths from core_rst_n and fabric_rst_n to the handshake outputs
(din_ready, dout_valid, hreadyout, hresp, irq) are not timed in shift mode.

6 Views
=======

``make tile-views`` writes the tile's abstract LEF and its SS, TT and FF
Liberty views, each from an OpenROAD session with only that corner loaded,
and ``make top-views`` writes the top's in the same way from the routed
top. Both are written without a driver ahead of the inputs; the chip's
netlist provides it. ``make handoff`` collects them with the GDS, the
netlists, the SPEF and the constraints.
