.. ============================================================================
.. interface.rst : ports, registers and streams of Neepawa-SCU
.. ============================================================================

=======================
Neepawa-SCU interface
=======================

1 Overview
==========

Neepawa-SCU proves one sumcheck instance at a time over the product of two
multilinear tables A and B of 2^n entries each (n from 1 to 12) in the
BabyBear field, p = 2^31 - 2^27 + 1 = 0x78000001. Software writes n and eight
seed words over AHB-Lite and writes START. The host then streams the tables
on the 512-bit input stream, and the unit returns one 128-bit result beat for
every round and a final beat with the evaluations at the challenge point.

The unit has two clock domains. core_clk (1.0 GHz) runs the datapath and both
streams. fabric_clk (500 MHz, asynchronous to core_clk) runs the AHB-Lite
slave and the interrupt. fabric_clk must not be faster than core_clk.

2 Ports
=======

The top-level ports are listed in the following table. Every stream and
AHB-Lite output comes from a register, and every input goes into a register
before it is used. din_ready, dout_valid, hreadyout, hresp and irq are also
gated by their domain's reset input, so that they answer its fall without
waiting for a clock edge (Section 6.1).

.. table:: Top-level ports

   ================  ======  =====  ===========  =====================================
   Port              Dir     Width  Clock        Function
   ================  ======  =====  ===========  =====================================
   core_clk          in      1                   datapath clock, 1.0 GHz
   core_rst_n        in      1      async        core reset, active low
   fabric_clk        in      1                   AHB-Lite clock, 500 MHz
   fabric_rst_n      in      1      async        fabric reset, active low
   din_valid         in      1      core_clk     table beat valid
   din_ready         out     1      core_clk     table beat ready
   din_data          in      512    core_clk     table beat, four pairs
   dout_valid        out     1      core_clk     result beat valid
   dout_ready        in      1      core_clk     result beat ready
   dout_data         out     128    core_clk     result beat
   dout_last         out     1      core_clk     last beat of an instance
   hsel              in      1      fabric_clk   AHB-Lite slave select
   haddr             in      12     fabric_clk   byte address
   htrans            in      2      fabric_clk   transfer type
   hwrite            in      1      fabric_clk   write
   hsize             in      3      fabric_clk   transfer size
   hwdata            in      32     fabric_clk   write data
   hready            in      1      fabric_clk   previous transfer done
   hrdata            out     32     fabric_clk   read data
   hreadyout         out     1      fabric_clk   slave ready
   hresp             out     1      fabric_clk   0 OKAY, 1 ERROR
   irq               out     1      fabric_clk   instance done, level
   scan_en           in      1      both         scan shift enable
   scan_in           in      9      both         scan chain inputs
   scan_out          out     9      both         scan chain outputs
   ================  ======  =====  ===========  =====================================

Scan chains 0 to 7 are clocked by core_clk and chain 8 by fabric_clk. In
functional mode scan_en must be held low.

3 Number format
===============

Every table entry on din_data is a field element in Montgomery form with
R = 2^32, that is x·R mod p, fully reduced (below p). The host converts its
entries before sending them. An entry at or above p gives undefined results,
but never stops the unit.

Every value that leaves the unit on dout_data is canonical: the plain integer
in the range 0 to p - 1, not in Montgomery form.

4 Operation
===========

4.1 Instance sequence
---------------------

An instance runs as follows.

1. Software writes NUM_VARS and SEED0 to SEED7, then writes START to CONTROL.
2. The unit copies n and the seeds into core_clk registers, clears the
   transcript and absorbs the header block. din_ready first rises once the
   header permutation has finished.
3. The host sends max(1, 2^(n-3)) table beats. din_ready stays high from then
   until the last beat of the instance is accepted, whatever din_valid does,
   and falls after that beat.
4. The unit returns n round beats and one final beat on dout. dout_last is
   set on the final beat.
5. When the final beat has been accepted, the core goes idle, IRQ_STATUS.DONE
   is set, and irq is asserted if IRQ_ENABLE.DONE is set.

Between two instances din_ready stays low. The unit never drops a beat that
it has accepted, and it never stalls computation on dout backpressure, since
the result FIFO holds all n + 1 beats of an instance.

4.2 Table stream
----------------

A beat is transferred in every core_clk cycle in which din_valid and
din_ready are both high at the rising edge. With half-size P = 2^(n-1), beat
b carries pairs 4b to 4b+3. Slot s (0 to 3) of beat b holds pair j = 4b + s
in bits [128s+127:128s], in the layout of the next table.

.. table:: Table beat slot layout (slot s, pair j = 4b + s)

   ==================  =========
   Bits within slot    Entry
   ==================  =========
   [31:0]              A[j]
   [63:32]             A[j+P]
   [95:64]             B[j]
   [127:96]            B[j+P]
   ==================  =========

When P is below 4 (n = 1 or 2), the single beat carries pairs in slots 0 to
P - 1 only. Slots with pair index P or higher are ignored, whatever they
hold.

The unit accepts one beat per cycle when din_valid is held high, with no
bubble, for every n. din_valid may fall at any beat, and a gap of any length
changes no result.

4.3 Transcript and challenges
-----------------------------

The transcript is a Keccak-f[1600] sponge with rate 1088 bits (136 bytes) and
capacity 512 bits, all zero at the start of an instance. Words are absorbed
as 32-bit little-endian values into the rate, from byte 0. A block is padded
with pad10*1: byte 0x01 follows the data, and 0x80 is ORed into byte 135.
Each block is followed by one permutation.

The header block holds 9 words: n, then SEED0 to SEED7. Round k's block holds
3 words: g_k(0), g_k(1) and g_k(2) in canonical form. After the permutation
that follows round k's block, the first 8 bytes of the state, read as a
little-endian 64-bit integer, reduced mod p, give the challenge r_k.

4.4 Rounds
----------

For round k (k = 1 to n) the tables have 2^(n-k+1) entries and half-size
P = 2^(n-k). With pairs (X[j], X[j+P]) for j below P:

- g_k(0) = sum of A[j]·B[j]
- g_k(1) = sum of A[j+P]·B[j+P]
- g_k(2) = sum of (2A[j+P] - A[j])·(2B[j+P] - B[j])

All arithmetic is mod p. The tables are then folded with r_k:
X'[j] = X[j] + r_k·(X[j+P] - X[j]). After round n each table has one entry,
A(r) and B(r), the evaluations at r = (r_1, ..., r_n).

4.5 Result stream
-----------------

A beat is transferred in every core_clk cycle in which dout_valid and
dout_ready are both high at the rising edge. dout_valid, dout_data and
dout_last hold while dout_ready is low. The beats of an instance leave in
the order given in the following table.

.. table:: Result beats

   ==========  =========  ==========  ===========  ============  =========
   Beat        [31:0]     [63:32]     [95:64]      [127:96]      dout_last
   ==========  =========  ==========  ===========  ============  =========
   round k     g_k(0)     g_k(1)      g_k(2)       r_k           0
   final       A(r)       B(r)        A(r)·B(r)    status        1
   ==========  =========  ==========  ===========  ============  =========

The status word of the final beat is described in the following table.

.. table:: Final beat status word

   =======  ================  ===============================================
   Bits     Field             Value
   =======  ================  ===============================================
   [3:0]    NUM_VARS          n of the instance
   [7:4]    reserved          0
   [15:8]   LOOP_CYCLES       longest challenge loop of the instance, cycles
   [31:16]  INSTANCE_CYCLES   core_clk cycles from the first table beat
                              accepted to the final beat entering the result
                              FIFO, saturating at 0xFFFF
   =======  ================  ===============================================

The challenge loop of a round runs from the cycle in which both row chain
ends present valid sums to the cycle in which the challenge is registered in
the farthest lane (tile r1c3). The final beat's sums, which have no
challenge, are not counted. The final beat enters the result FIFO 2 core_clk
cycles before it can first be taken from dout when no earlier beat is
waiting. LOOP_CYCLES and INSTANCE_CYCLES depend on the host's pacing and are
not part of the bit-exact result.

5 Registers
===========

5.1 Access rules
----------------

The AHB-Lite slave decodes haddr[11:0]. A transfer is taken when hsel, hready
and htrans[1] are high. OKAY transfers complete with no wait state, except
two kinds of write whose response depends on the write data, which arrives
in the data phase: a write to NUM_VARS while STATUS.BUSY is clear, and a
write to CONTROL while STATUS.BUSY or STATUS.CORE_RESET is set. Each takes
exactly one wait state (hreadyout low, hresp low) and then completes with
OKAY or with ERROR. A transfer is answered with the two-cycle ERROR response
(hresp high with hreadyout low, then hresp high with hreadyout high) in the
following cases, and has no effect. STATUS.BUSY and STATUS.CORE_RESET are
judged at the transfer's address phase, and a START completing in the data
phase at that edge already counts.

- hsize other than word (3'b010), or haddr[1:0] not zero
- an address that no register decodes
- a write to NUM_VARS whose bits [3:0] are outside 1 to 12 (bits [31:4] are
  ignored)
- a write to NUM_VARS or SEED0 to SEED7 while STATUS.BUSY is set
- a write to CONTROL with START set while STATUS.BUSY or STATUS.CORE_RESET is
  set

A transfer of the wrong size or alignment, or to an undecoded address, gets
the two-cycle ERROR without a wait state, even when it is also one of the
writes above that otherwise take a wait state (a byte write to CONTROL while
busy, for example).

Reads of write-only bits return 0. IDLE and BUSY transfers complete with OKAY
and no effect.

5.2 Register map
----------------

The register map is given in the following table. All registers are 32 bits
wide, and unlisted bits read 0 and ignore writes.

.. table:: Register map

   =======  ============  ======  ===========  ======================================
   Offset   Name          Access  Reset        Fields
   =======  ============  ======  ===========  ======================================
   0x000    CONTROL       W       0            [0] START, write 1 to start an instance
   0x004    STATUS        R       0            [0] BUSY, [1] CORE_RESET
   0x008    IRQ_STATUS    R/W1C   0            [0] DONE
   0x00C    IRQ_ENABLE    R/W     0            [0] DONE
   0x010    NUM_VARS      R/W     0x0000000C   [3:0] n, 1 to 12
   0x020    SEED0         R/W     0            [31:0] seed word 0
   ...      ...           ...     ...          ...
   0x03C    SEED7         R/W     0            [31:0] seed word 7
   =======  ============  ======  ===========  ======================================

STATUS.BUSY is set from an accepted START until the core's busy level, having
risen for that instance, has fallen again. After a fabric reset it follows
the core's busy level alone. A core reset ends this as well, so that BUSY
follows the core's busy level alone from the second fabric_clk edge after
the first edge at which STATUS.CORE_RESET is set. STATUS.CORE_RESET is set
while the fabric side holds its copy of the core reset (Section 6).

IRQ_STATUS.DONE is set when an instance that this fabric side started ends
normally. irq is IRQ_STATUS.DONE AND IRQ_ENABLE.DONE. If a write of 1 to
IRQ_STATUS.DONE meets the setting event in the same cycle, DONE stays set.
When DONE is set, it is set at the same fabric_clk edge at which STATUS.BUSY
clears.

6 Resets
========

6.1 Reset lengths
-----------------

Both resets are asynchronous inputs, active low, and are synchronized inside
the unit in their own domain and in the other one. Each must be held low for
at least 16 core_clk cycles and at least 4 fabric_clk cycles, with both
clocks running. This covers the two-flop synchronizers, the reset register
at the top, the reset register in each tile and one gated clock edge.

A fall is answered at once at the ports. core_rst_n gates din_ready and
dout_valid, and it reaches the START refusal and STATUS.CORE_RESET without a
synchronizer. fabric_rst_n gates hreadyout, hresp and irq. Only the release
of each reset is synchronized. The following table gives the time from a
fall to the first clock edge at which its effect is certain, with the port
budgets of the integration notes. At an edge that comes sooner, either
outcome can occur, and a transfer completes whole in one or the other.

.. table:: Reset fall to its effect

   ==============  =====================================  ===========  =======
   Reset           Effect                                 Clock        Time
   ==============  =====================================  ===========  =======
   core_rst_n      din_ready and dout_valid low           core_clk     0.65 ns
   core_rst_n      STATUS.CORE_RESET set, START refused   fabric_clk   1.0 ns
   fabric_rst_n    hreadyout high, hresp OKAY, irq low    fabric_clk   1.0 ns
   ==============  =====================================  ===========  =======

6.2 Core reset alone
--------------------

core_rst_n low ends any running instance. Accepted table beats and pending
result beats are discarded, din_ready and dout_valid are low, and no table
beat is accepted until a new instance starts. The fabric side holds its copy
of the core reset, STATUS.CORE_RESET, from the fall (Section 6.1) until a
core-out-of-reset level, taken after the tile reset stages, has crossed
back. While it is held, START is answered with ERROR. An instance that ends
by a core reset does not set IRQ_STATUS.DONE. If core_rst_n falls less than
2 fabric_clk cycles after the final beat is accepted, DONE may stay clear as
well, because the fabric side can see the end of the instance and the core
reset at the same edge. The fabric registers keep their values.

6.3 Fabric reset alone
----------------------

fabric_rst_n low resets every fabric_clk register to its reset value,
including NUM_VARS, the seeds, IRQ_STATUS and IRQ_ENABLE. A running instance
continues with the n and seeds that it copied at its start, and its result
beats leave as usual. After the reset the fabric side takes STATUS.BUSY from
the core's busy level, and does not set IRQ_STATUS.DONE for that instance,
since this fabric side did not start it. While fabric_rst_n is low, and
until the second rising edge of fabric_clk after it rises, the slave
performs no transfer, with hreadyout high, hresp OKAY and irq low. The
fabric reset ends at that second edge, so the first transfer that the slave
performs is one whose address phase is sampled at the third rising edge of
fabric_clk after fabric_rst_n rises, or later. STATUS.BUSY and
STATUS.CORE_RESET are valid from that edge.

Neither reset alone starts an instance. The core ignores the start toggle
while either reset is asserted and for 3 core_clk cycles after its
synchronized release, and takes the toggle's value as its new reference. A
change of the toggle that reaches the core while an instance runs is
ignored. A START whose data phase ends less than 2 fabric_clk cycles before
fabric_rst_n falls may or may not start its instance. An instance that starts
uses the n and seeds written before the reset.

6.4 Both resets
---------------

With both resets low, every register of the unit takes its reset value, and
the first START after both are released starts an instance normally.

7 Ordering and collisions
=========================

The cases in which two requests meet on one resource are settled as follows.

.. table:: Collisions

   ===============================================  ===========================================
   Case                                             Outcome
   ===============================================  ===========================================
   START write while an instance runs               ERROR, running instance unaffected
   NUM_VARS or SEED write while busy                ERROR, register unchanged
   IRQ_STATUS W1C in the cycle DONE is set          DONE stays set
   START write in the first fabric cycle after a    ERROR if STATUS.CORE_RESET is still set,
   core reset ends                                  otherwise accepted
   din beats beyond the instance's count            not accepted, din_ready is low
   din_valid before din_ready rises                 no transfer until din_ready rises
   core_rst_n during a din or dout transfer         the transfer does not complete
   ===============================================  ===========================================
