.. ============================================================================
.. interface.rst : Duisburg-PRS ports, registers and resets
.. ============================================================================

=======================================
Duisburg-PRS Interface
=======================================

1. Ports
========

Every port of the pixel, register and interrupt groups is registered at the
boundary. The exceptions are ``s_axil_bready`` and ``s_axil_rready``, which
feed the next state of ``s_axil_bvalid`` and ``s_axil_rvalid`` directly. The
ports are listed in the following table.

.. list-table:: Ports.
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, synchronous
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - input pixel valid
   * - ``s_axis_tdata``
     - in
     - 18
     - clk
     - west
     - {mask[7:0], luma[9:0]}
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - west
     - first pixel of a stripe
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last pixel of a row
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - output pixel valid
   * - ``m_axis_tdata``
     - out
     - 10
     - clk
     - east
     - output luma
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - east
     - first pixel of a stripe
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - last pixel of a row
   * - ``s_axil_aclk``
     - in
     - 1
     - 
     - north
     - register clock, 1,777.8 ps, 2:1 with ``clk``
   * - ``s_axil_aresetn``
     - in
     - 1
     - s_axil_aclk
     - north
     - register interface reset, active low, synchronous
   * - ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``
     - 
     - 
     - s_axil_aclk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - out
     - 1
     - s_axil_aclk
     - north
     - level interrupt, STATUS and IRQ_ENABLE
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - chain inputs (chains 0 to 6 on ``clk``, 7 on ``s_axil_aclk``)
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - chain outputs

2. Pixel interface
==================

A pixel is accepted in every cycle in which ``s_axis_tvalid`` is high,
``rst_n`` is high and a stripe is being received or ``s_axis_tuser`` starts
one. Stripe sizes, the gap rule and framing errors are given in sections 2.2
and 2.3 of the specification.

Output pixel (r, c) leaves ``m_axis`` exactly L = 24 cycles after the cycle
of its output slot at the input pins. For r < H - 14 the slot is input pixel
(r + 14, c). For the last 14 rows it is flush slot i = (r - H + 14) x W + c,
whose cycle is i + 1 cycles after the cycle of the stripe's last input
pixel. ``m_axis_tvalid`` is low in every other cycle, and ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are then zero.

3. Registers
============

The registers are 32 bits wide at word addresses. Address bits [1:0] select
no register. An access reaches the word that holds its address, in the
register range and the table range alike, and the byte strobes of a write
select the bytes that it changes. An address whose word holds no register or
table entry reads zero and responds SLVERR, and a write to it is ignored with
SLVERR. The register map is given in the following table, where P marks a
programmed field (copied to its active copy at commit).

.. list-table:: Register map.
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x5052_5301
     - block identifier; writes respond SLVERR
   * - 0x004
     - CTRL
     - [0] ENABLE
     - RW, P
     - 1
     - smoothing on; when clear the output equals the input luma
   * - 0x008
     - COMMIT
     - [0] COMMIT
     - W1S
     - 0
     - copy programmed fields and switch table bank at the next stripe start
   * - 0x00C
     - STATUS
     - [0] TUSER_ERR, [1] TLAST_ERR, [2] GAP_ERR
     - W1C
     - 0
     - sticky framing errors
   * - 
     - 
     - [8] BANK, [9] FLUSH, [10] RECEIVING
     - RO
     - 0
     - active table bank, flush running, stripe being received
   * - 0x010
     - IRQ_ENABLE
     - [2:0]
     - RW
     - 0
     - ``irq`` = OR of STATUS[2:0] and IRQ_ENABLE[2:0]
   * - 0x014
     - STRIPE
     - [10:0] WIDTH, [27:16] HEIGHT
     - RW, P
     - 1536, 1080
     - stripe size; a write that leaves an invalid size responds SLVERR
       and changes nothing
   * - 0x018
     - STRENGTH
     - [8:0]
     - RW, P
     - 256
     - Q1.8 smoothing strength
   * - 0x01C
     - VAR_THRESH
     - [15:0]
     - RW, P
     - 200
     - variance threshold of the detail test
   * - 0x020
     - EPS
     - [15:0]
     - RW, P
     - 1296
     - guided-filter regularization (in units of 81 x variance)
   * - 0x024
     - SHIFTS
     - [2:0] RANGE_SHIFT, [6:4] GAIN_SHIFT
     - RW, P
     - 2, 2
     - base-filter range quantization and gain recursion step, bits
       [10:8] reserved
   * - 0x400 to 0x57C
     - RING[ring][i]
     - [8:0]
     - RW
     - see below
     - ring table entry at 0x400 + 4 x (16 x ring + i), idle bank

Bits not listed in the map read zero, and writes to them are ignored. A
valid STRIPE has WIDTH a multiple of 8 from 64 to 1,536 and HEIGHT a
multiple of 4 from 16 to 4,092. The ring tables reset to
T[ring][i] = (256 - 16 i) >> (ring >> 1) in both banks.

Writes to CTRL, STRIPE, STRENGTH, VAR_THRESH, EPS, SHIFTS and the ring tables
respond SLVERR and change nothing while COMMIT reads 1. Ring-table writes and
reads address the idle bank, which is not BANK. STATUS and IRQ_ENABLE can be
written at any time.

4. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. list-table:: Meeting requests.
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one address outstanding together
     - the order is free: the read returns the old or the new value
   * - a register or table write during a stripe
     - no effect on any stripe until a commit
   * - COMMIT set while a stripe is received
     - takes effect at the next accepted stripe start
   * - COMMIT set in the same cycle as a stripe start reaches the core
     - the order is free: the commit takes that start or the next
   * - a table write while COMMIT reads 1
     - SLVERR, no change
   * - COMMIT set while COMMIT reads 1
     - OKAY, no change (no second commit is queued)
   * - STATUS written with 1 in the cycle an error sets the same bit
     - the bit stays set
   * - a stripe start during the flush
     - accepted under the gap rule, the flush completes unchanged

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` resets the whole ``clk`` domain: the pipeline, the sequencer, the
programmed and active registers, IRQ_ENABLE, both table banks and STATUS. It
must be low for at least 2 ``clk`` cycles. In this section k is the ``clk``
cycle in which ``rst_n`` is first sampled low, and e the first later cycle in
which it is sampled high.

While the reset is in effect the pixel input is ignored, and
``m_axis_tvalid`` is low from cycle k + 2. The first pixel accepted after the
reset is the one presented in cycle e, and it must carry ``tuser``. No output
pixel that was in flight appears after the reset.

The register logic, including a waiting commit, is in reset from cycle k + 2
through cycle e + 1. A handshake on AW, W or AR can still be taken in cycle k
or k + 1, depending on the phase of ``s_axil_aclk``. From cycle k + 2 none is
taken until ``awready``, ``wready`` and ``arready`` are asserted again, in
cycle e + 4 or e + 5 depending on that phase. After a reset of two or three
cycles they can already be asserted in cycle e or e + 1. A transfer offered
in cycle e therefore waits for its handshake and is then served normally.

A register transfer outstanding in cycle k, or taken while ``rst_n`` is
sampled low, completes with SLVERR and no effect. One that the core has
carried out before its reset acts can respond OKAY within six ``clk`` cycles
of cycle k, and the reset clears its effect. Both rules hold however long the
transfer waits, whether for its W channel or behind a response that
``bready`` or ``rready`` holds back.

5.2 Register interface reset
----------------------------

``s_axil_aresetn`` resets the AXI4-Lite engine and ``irq`` only. It must be
low for at least one ``s_axil_aclk`` cycle. The core keeps processing with
its current registers. A write outstanding when it asserts takes effect
completely or not at all. ``bvalid``, ``rvalid`` and ``irq`` are low from the
second ``s_axil_aclk`` cycle after the cycle in which the reset is first
sampled low. In the first such cycle the response of a write or a read can
still appear, but only for a transfer that is complete, and a master reset by
the same signal does not take it. After the reset ends, ``awready``,
``wready`` and ``arready`` are first asserted in the second ``s_axil_aclk``
cycle after the cycle in which ``s_axil_aresetn`` is first sampled high, so a
transfer offered right after the reset waits for its handshake. The ready
signals of an idle channel toggle, and a handshake is taken in any cycle in
which valid and ready are both high.

5.3 Both resets
---------------

Both resets together give the state after power-up. They can end in either
order.

6. Scan
=======

In shift mode ``scan_en`` is high and both clocks run at 10 ns. Chains 0 to 6
hold the ``clk`` registers and chain 7 the ``s_axil_aclk`` registers. Scan
flip-flops have an inverting output, so a chain inverts its data at each
stage. In functional mode ``scan_en`` must be low.
