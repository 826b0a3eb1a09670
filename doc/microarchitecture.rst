.. ============================================================================
.. microarchitecture.rst : units and internal interfaces of Neepawa-SCU
.. ============================================================================

================================
Neepawa-SCU microarchitecture
================================

1 Levels and units
==================

The unit is hardened at two levels. The tile ``scu_tile`` is one fold lane
and is placed eight times as ``u_tile_r{row}c{col}`` in two rows of four. Row
0 is the lower row and column 0 the west column. The top ``scu`` holds the
SRAMs, the sponge, the feeders, the sequencer, the streams and the AHB-Lite
slave. Shared constants are in ``scu_pkg``.

.. table:: RTL units

   ==========  ===================  ==================================================
   Level       Module               Function
   ==========  ===================  ==================================================
   tile        scu_tile             lane, chain hop, command hop, feedthrough
   tile        scu_montmul          pipelined carry-save Montgomery multiply-add
   tile        scu_lane             folds, half-differences, products, accumulators
   tile        scu_chain            sum-chain hop and command register
   tile        scu_feedthrough      one register stage for the upper tile's buses
   top         scu                  top level
   top         scu_sponge           Keccak-f[1600] sponge, one round per cycle
   top         scu_challenge        64-bit reduction and conversion to Montgomery form
   top         scu_join             row join and conversion to canonical form
   top         scu_feeder           one per column: two SRAMs, addresses, bus steering
   top         scu_sequencer        rounds, passes, memory map, tail bus
   top         scu_ingress          table stream
   top         scu_egress           result stream and its FIFO
   top         scu_ahb              AHB-Lite registers on fabric_clk
   top         scu_cdc              crossings between fabric_clk and core_clk
   both        scu_sram             wrapper of fakeram_256x128
   both        scu_clock_gate       wrapper of the ICG cell
   both        scu_sync             two-flop synchronizer
   ==========  ===================  ==================================================

2 Arithmetic
============

Values inside the unit are in Montgomery form with R = 2^32 and fully
reduced, so they fit in 31 bits. ``scu_montmul`` computes

    y = (a·b + c·R) · R^-1 mod p = a·b·R^-1 + c mod p

for a, b, c below p, with y below p. A fold X + r·d is one call with a = r,
b = d and c = X, and a product is one call with c = 0. The partial products,
the quotient q = t·p^-1 mod 2^32 and q·p are kept in carry-save form and the
carries are resolved once, as in the carry-save kernels of "Low-Power
Multiplication Method for Public-Key Cryptosystem", Section 6.1. Since p^-1
mod 2^32 = 2^31 + 2^27 + 1 and p = 2^31 - 2^27 + 1, q and q·p are
shift-and-add terms. The last stage selects among u - p, u and u + p.

The multiplier takes operands in cycle t and presents y in cycle
t + MONTMUL_LATENCY (5). It accepts new operands in every cycle.

Conversion from Montgomery to canonical form is a multiply by 1 (REDC), and
the reverse a multiply by R^2 mod p.

3 Data layout
=============

3.1 Difference form
-------------------

Every SRAM word holds one pair of a table in difference form, with
d = X[j+P] - X[j] mod p:

.. table:: SRAM word layout

   ============  =======
   Bits          Field
   ============  =======
   [31:0]        A[j]
   [63:32]       dA
   [95:64]       B[j]
   [127:96]      dB
   ============  =======

The top bit of every field is 0, since every field is below p.

3.2 Tables and sets
-------------------

Set 0 is the four SRAMs S0_c and set 1 the four SRAMs S1_c, one of each per
column c = 0 to 3. Table k (k = 1 to n) has P_k = 2^(n-k) words. Word j of
every table lives in column j mod 4, at address j >> 2, and is worked on by
the tile in column j mod 4 whose row is bit 2 of j.

- Table 1 is split. Word j is in set 1 at address (j - P_1/2) >> 2 when
  P_1 >= 2 and j >= P_1/2, and in set 0 at address j >> 2 otherwise.
- Table k for k >= 2 is in set 0 when k is even and in set 1 when k is odd.
  Pass 2 writes table 2 into set 0 in place.

4 Passes
========

Every pass starts with a command on the command chain, which each tile
registers once and forwards east.

.. table:: Pass kinds

   ============  ========================================  ===========================
   Kind          Tile input per group                      Tile output
   ============  ========================================  ===========================
   PASS_ROUND1   one natural pair (din slot layout)        difference-form word
   PASS_FOLD     word j then word j+P' of table k          word j of table k+1
   PASS_FINAL    word 0 of table n                         none
   ============  ========================================  ===========================

In PASS_ROUND1 the lane forms d, the three products and the write word. In
PASS_FOLD it folds the four entries of the two words with r_k (four
multiply-adds), forms the new pair's differences, its three products and its
write word. In PASS_FINAL it folds word 0 with r_n into A(r) and B(r) and
accumulates A(r) into g(0), B(r) into g(1) and A(r)·B(r) into g(2), which
then travel the sum chain like round sums.

The accumulators add mod p. g(2) uses (X[j+P] + d), the entry at 2.

5 Tile interface
================

5.1 Ports
---------

The tile's ports are listed in the following table. Every output comes
straight from a register. Every input goes straight into a register, except
``sum_i``, which passes through the hop's modular adder into the tile's sum
register.

.. table:: Tile ports

   ==================  ====  =====  =====  =============================================
   Port                Dir   Width  Edge   Function
   ==================  ====  =====  =====  =============================================
   core_clk            in    1      south  clock
   rst_n               in    1      south  synchronous reset, active low
   scan_en             in    1      south  scan shift enable
   scan_in             in    2      south  scan chain inputs
   scan_out            out   2      south  scan chain outputs
   feed_rd_valid       in    1      south  read beat valid
   feed_rd_last        in    1      south  end of pass for this tile
   feed_rd_data        in    128    south  read beat
   feed_wr_valid       out   1      south  write beat valid
   feed_wr_data        out   64     south  write beat
   pass_rd_i_valid     in    1      south  upper tile's read beat, in
   pass_rd_i_last      in    1      south
   pass_rd_i_data      in    128    south
   pass_rd_o_valid     out   1      north  upper tile's read beat, out
   pass_rd_o_last      out   1      north
   pass_rd_o_data      out   128    north
   pass_wr_i_valid     in    1      north  upper tile's write beat, in
   pass_wr_i_data      in    64     north
   pass_wr_o_valid     out   1      south  upper tile's write beat, out
   pass_wr_o_data      out   64     south
   sum_i_valid         in    1      east   sums from the east neighbour
   sum_i_g0            in    31     east
   sum_i_g1            in    31     east
   sum_i_g2            in    31     east
   sum_o_valid         out   1      west   sums towards the chain end
   sum_o_g0            out   31     west
   sum_o_g1            out   31     west
   sum_o_g2            out   31     west
   cmd_i_valid         in    1      west   command from the west neighbour
   cmd_i_kind          in    2      west   pass kind
   cmd_i_chal          in    31     west   challenge, Montgomery form
   cmd_o_valid         out   1      east   command to the east neighbour
   cmd_o_kind          out   2      east
   cmd_o_chal          out   31     east
   ==================  ====  =====  =====  =============================================

The pass_* ports form the feedthrough. pass_rd_i is registered once and
leaves as pass_rd_o, and pass_wr_i is registered once and leaves as
pass_wr_o. The lower tile carries the upper tile's feeder bus this way, so
the upper tile's read beats arrive one cycle after the feeder sends them and
its write beats reach the feeder one cycle after the upper tile sends them.
The upper tiles' pass_* inputs are tied low at the top.

5.2 Commands
------------

cmd_i_valid is high for one cycle per pass. The tile registers the command
and presents it on cmd_o in the next cycle. When the registered command is
valid, the lane clears its three accumulators, its done flag and the sum
register's valid flag, and takes the kind and the challenge for the pass.

5.3 Read beats
--------------

Read beats of a pass reach the tile's input register no earlier than the
edge at which its command is registered.

- PASS_ROUND1: one beat per pair, at least 2 cycles apart.
- PASS_FOLD: two beats per group in consecutive cycles, word j then word
  j+P', with the first beats of two groups at least 4 cycles apart.
- PASS_FINAL: one beat.

feed_rd_last marks the end of the tile's pass. It comes exactly once per
pass and per tile, either with the tile's last valid beat (the high word of
the last group in PASS_FOLD) or alone with feed_rd_valid low when the tile
has no more data, including a tile that has no data in the pass.

5.4 Write beats
---------------

A write word leaves as two beats in consecutive cycles on feed_wr: bits
[63:0] first ({dA, A}), then bits [127:64] ({dB, B}). The latency is fixed:

- PASS_ROUND1: the low beat is in the output register from edge
  e + LANE_R1_WR_LATENCY, where e is the edge that registered the pair.
- PASS_FOLD: the low beat is in the output register from edge
  e + LANE_FOLD_WR_LATENCY, where e is the edge that registered word j+P'.

5.5 Sum chain
-------------

Sums flow west along each row, from column 3 to column 0, with one register
per hop. The lane sets its done flag once the last accumulation of the pass
has been made, which is at least 8 cycles after the command. When done is set,
sum_i_valid is high and the sum register is not yet valid, the tile loads
sum_i + accumulator (mod p, per value) into its sum register and sets its
valid flag, which stays set until the next command. The top ties column 3's
sum_i_valid high and its sums to 0. The chain end is column 0's sum_o.

When every tile of a row has done set in the same cycle, column 0's sum_o
is valid 4 cycles after column 3's last accumulation.

The lane's last accumulation, and its done flag, fall at a fixed edge after
the edge e that registered the pass's last beat (or a lone feed_rd_last),
as given in the following table, with MONTMUL_LATENCY = 5. Done is never set
earlier than 8 edges after the command's edge.

.. table:: Lane done latency

   ============  =====================  =======
   Pass kind     Formula                Edge
   ============  =====================  =======
   PASS_ROUND1   MONTMUL_LATENCY + 2    e + 7
   PASS_FOLD     2·MONTMUL_LATENCY + 2  e + 12
   PASS_FINAL    2·MONTMUL_LATENCY + 1  e + 11
   ============  =====================  =======

A fold group's multiplier use repeats every 4 cycles, counted from the
cycle in which the high word is folded (cycle 0). The two fold multipliers
fold the low word in cycle -1 and the high word in cycle 0. The product
multiplier takes A_lo'·B_lo' in cycle 4, A_hi'·B_hi' in cycle 5 and the
product of the entries at 2 in cycle 6. In round 1 all three multipliers
take products, one pair every 2 cycles.

The tile drops bits 31, 63, 95 and 127 of a read beat, since every field is
below p. The command kind is decoded into a flag ahead of its register, so
the multiplier operand muxes take their select straight from a flop.

6 Top internal interfaces
=========================

6.1 Sponge
----------

The sequencer requests an absorb one cycle ahead (``absorb_next``, and
``absorb_next_header`` for a header), and the sponge registers the request
inside its own region, since the absorb controls gate every state bit. The
block's words arrive on ``absorb_data`` in the cycle of the absorb. An absorb
of a header block (9 words) starts from the all-zero state, and an absorb of
a round block (3 words) XORs into the current state. The unit
adds the pad10*1 bytes, XORs the padded block into the rate and runs round 0
in the same cycle, and the state after round 23 is registered 24 cycles
after the absorb. ``squeeze_valid`` is then high for one cycle with the
state's first 64 bits on ``squeeze_data``.

6.2 Challenge
-------------

``scu_challenge`` takes the 64-bit squeeze and presents r (canonical) and
r·R mod p (Montgomery form), both below p, 6 cycles later.

6.3 Join
--------

The top registers both chain ends. ``scu_join`` adds the two rows' sums mod p
and converts them to canonical form in 2 cycles.

6.4 Column schedule
-------------------

Each column's feeder serves its two tiles in a 4-cycle frame. The frame's
read slots are given in the following table. P' is the folded table's half
size.

.. table:: Feeder read slots

   ======  ============  =================================================
   Slot    Tile          Read
   ======  ============  =================================================
   0       upper         word j
   1       upper         word j+P' (address + P'/4, or set 1 in pass 2)
   2       lower         word j
   3       lower         word j+P'
   ======  ============  =================================================

A read decided in cycle t drives the SRAM pins at t+1, is registered at
t+3 and on the tile bus at t+4. The lower tile registers the word at t+5
and the upper tile, through the feedthrough, at t+6. The lower tile's write
beats are held back 2 cycles in every pass, so that both tiles' words reach
the SRAM at odd offsets from their reads. With LANE_FOLD_WR_LATENCY = 6 the
write-backs land in slot 3 (upper tile) and slot 1 (lower tile), between the
set-0 reads of pass 2. In round 1 a beat accepted at cycle a is registered
by the lower tile at a+2 and the upper tile at a+3, and its write reaches the
SRAM pins at a+7 whatever the gaps in the stream.

For passes with P' below 4 the source column reads the word in slot 2 - P',
one register in the sequencer carries it on the tail bus, and it reaches the
destination tile in its normal slot, so the tail bus costs no cycle.

6.5 Challenge loop
------------------

The loop runs from the cycle in which both chain ends present valid sums to
the cycle in which the challenge is registered in tile r1c3, whose cmd_o
comes back to the top to mark that cycle.

.. table:: Challenge loop

   ==============================================  ======
   Step                                            Cycles
   ==============================================  ======
   Register chain-end sums at the top              1
   Join rows and reduce to canonical form          2
   Absorb and 24 Keccak rounds                     24
   Reduce the squeeze, convert to Montgomery form  6
   Broadcast register and four hops                5
   Total                                           38
   ==============================================  ======
