.. ============================================================================
.. units.rst : Duisburg-PRS unit interfaces
.. ============================================================================

===============================
Duisburg-PRS Unit Interfaces
===============================

1. Hierarchy
============

``prs_top`` holds the boundary registers, the reset tree and the following
units, one module each.

.. list-table:: Units.
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_seq``
     - ``prs_stripe_seq``
     - counters, framing checks, flush, contexts, quarter jobs
   * - ``u_regs``
     - ``prs_regs``
     - AXI4-Lite engine, programmed registers, ring-table banks
   * - ``u_decimator``
     - ``prs_decimator``
     - 4x4 averages, partial-sum SRAM
   * - ``u_quarter_rows``
     - ``prs_quarter_rows``
     - quarter-row ring, job events, quarter columns
   * - ``u_mask_refiner``
     - ``prs_mask_refiner``
     - guided filter, both stages
   * - ``u_base_filter``
     - ``prs_base_filter``
     - range-weighted 5x5 low-pass
   * - ``u_coef_store``
     - ``prs_coef_store``
     - coefficient SRAMs, job and output ports
   * - ``u_line_store``
     - ``prs_line_store``
     - line SRAMs, 5x5 full-resolution window
   * - ``u_blend``
     - ``prs_blend``
     - upsampling, mask, band split, variance test, gain, output

Every unit runs on ``clk`` with the synchronous active-high ``reset`` from the
reset tree, except the AXI4-Lite engine inside ``prs_regs``. Memory instances
are ``u_line_store/g_line[i].u_sram``, ``u_decimator/u_psum_sram``,
``u_quarter_rows/g_half[i].u_sram`` and ``u_coef_store/g_half[i].u_sram``.

2. Input stream
===============

The sequencer presents one accepted pixel per cycle at most, from registers.

.. list-table:: Input stream.
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``in_valid``
     - 1
     - accepted pixel
   * - ``in_luma``, ``in_mask``
     - 10, 8
     - pixel
   * - ``in_row``, ``in_col``
     - 12, 11
     - position in the stripe
   * - ``in_last_col``
     - 1
     - column W - 1
   * - ``in_width``
     - 11
     - W of the stripe
   * - ``in_line_slot``
     - 4
     - line SRAM of this row (global row count mod 16)

3. Output stream
================

The output stream carries output slots. Context fields are stable while
``out_valid`` is high and change only in a cycle with ``out_first``.

.. list-table:: Output stream.
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``out_valid``
     - 1
     - output slot
   * - ``out_row``, ``out_col``
     - 12, 11
     - output pixel (r, c)
   * - ``out_first``
     - 1
     - pixel (0, 0)
   * - ``out_last_col``
     - 1
     - column W - 1
   * - ``out_width``, ``out_height``
     - 11, 12
     - W and H
   * - ``out_line_base``
     - 4
     - line SRAM of stripe row 0
   * - ``out_par_base``
     - 1
     - coefficient SRAM of quarter row 0 (global quarter count mod 2)
   * - ``out_enable``, ``out_strength``, ``out_var_thresh``, ``out_gain_shift``
     - 1, 9, 16, 3
     - active blend fields

``prs_blend`` returns ``pix_valid``, ``pix_data[9:0]``, ``pix_first`` and
``pix_last`` exactly 20 cycles after the slot's ``out_valid``, and
``prs_top`` registers them into the ``m_axis`` ports.

4. Quarter jobs
===============

The sequencer starts a job with a one-cycle ``job_start`` and the fields
below, valid in that cycle.

.. list-table:: Job fields.
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``job_arrival``
     - 1
     - events are the decimator's outputs of the current input row; else
       the job makes its own, one every four cycles
   * - ``job_row``
     - 11
     - n
   * - ``job_qrows``, ``job_qcols``
     - 10, 9
     - Q and K of the job's stripe
   * - ``job_slot_base``
     - 3
     - ring slot of the stripe's quarter row 0 (global quarter count mod 5)
   * - ``job_par_base``
     - 1
     - coefficient SRAM of the stripe's quarter row 0
   * - ``job_bank``, ``job_eps``, ``job_range_shift``
     - 1, 16, 3
     - active fields of the job's stripe
   * - ``job_do_ab``
     - 1
     - compute and store a, b of row n - 1
   * - ``job_do_result``
     - 1
     - compute and store the results of row n - 2

An arrival job writes each decimator output to ring slot
(job_slot_base + n) mod 5. At most one arrival job and one own-timer job are
active together, and the arrival job is then write-only.

5. Coefficient read port
========================

``prs_blend`` reads the coefficient SRAMs through a port that is served in
every cycle it is used. Both SRAMs are read at the same address.

.. list-table:: Coefficient read port.
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``coef_rd_en``
     - 1
     - read request, from a register
   * - ``coef_rd_addr``
     - 8
     - pair j (quarter columns 2j and 2j + 1)
   * - ``coef_rd_data0``, ``coef_rd_data1``
     - 104, 104
     - words of SRAM 0 and 1, registered, two cycles after the request

Each word holds, from bit 0: the results of column 2j
({base[9:0], mean_b[10:0], mean_a[9:0]}, 31 bits), the results of column
2j + 1, then a, b of column 2j ({b[10:0], a[9:0]}, 21 bits) and of column
2j + 1.

6. Ring tables
==============

``prs_regs`` drives both banks as ``ring_table0`` and ``ring_table1``
(864 bits each). Entry (ring, i) is at bits [9 x (16 x ring + i) +: 9].
