r13: make signoff from a clean clone
====================================

``make signoff`` in a clean clone of commit f06605a, with an empty build folder and
8 threads: synthesis through the hold ECO, the whole ``signoff run`` (without
``--record``, so the record check compares against r12), then the project's own
checks. It took 29 minutes and exited 0.

.. code-block:: text

   ECO: after, setup WNS 1.295 ns, hold WNS 0.114 ns, TNS 0.000 ns      (func)
   ECO: after, setup WNS 17.893 ns, hold WNS 0.101 ns, TNS 0.000 ns     (shift)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Spread: 1.416 ns, from stage 4 (7.574 ns) to stage 2 (8.990 ns), limit 2.608 ns
   Register fanout: 4471 registers, worst 24 loads, 0 over the limit of 24
   SCAN SHIFT PASS
   FOUR-STATE PASS
   Clock report: clk slow registers 6560 insertion_mean_ns 2.790 skew_ns 0.228

The ECO figures, the stage table and the sign-off figures equal r12's, so the flow
repeats exactly at a fixed thread count, and the commits after cedf85f (the
Makefile's signoff target, the ECO layout as the own checks' default, the view
targets) changed no result.

Worst paths
-----------

The twelve path reports of this run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``) are byte for byte those of r12 (compared with ``cmp``), so its worst
paths are r12's. Slow, typical and fast are slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, times are in ns, and names leave out ``u_control.``,
``u_ldpc_core.`` and the register suffixes.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Start and end
     - Stages that take the time
   * - func, slow, setup
     - +0.864
     - ``hwrite`` to ``u_ahb_slave.hrdata[11]/D``
     - 6.39 after the 8.3 input delay. Five hold buffers 2.27 (``hold16083``,
       ``hold16084``, ``hold16110``, ``hold18712``, ``hold18713``), ``input7064``
       (buf_1, 148 fF) 0.64, ``rebuffer14057`` (inv_1, 124 fF) 0.60.
   * - func, slow, hold
     - +0.360
     - ``u_lane1.stage1_edge[1]`` to ``u_lane1.stage2_edge[1]/D``
     - Q straight to D, 0.34. The capture register's gated branch is 0.38 later.
   * - func, typical, setup
     - +2.848
     - ``m_axis_tready`` to ``u_output_stream.crc_failed/D``
     - 1.31 after the 3.9 input delay. ``_51354_`` (inv_1, 80 fF) 0.47,
       ``_49004_`` (nand3_1) 0.35, ``_51355_`` (and4_1) 0.33.
   * - func, typical, hold
     - +0.217
     - as at slow
     - Q straight to D, 0.21.
   * - func, fast, setup
     - +3.490
     - as at typical
     - 0.81 through the same three cells.
   * - func, fast, hold
     - +0.090
     - ``u_ahb_slave.hrdata[29]`` to ``u_ahb_slave.hrdata[13]/SCD`` (scan chain)
     - 0.53. ``hold16076`` (dlygate4sd2_1, 111 fF) 0.27, Q 0.14.
   * - shift, slow, setup
     - +17.718
     - ``u_register_file.high_hold[24]`` to ``scan_lockup_0_1/D``
     - 1.82. ``hold16090`` 1.03, Q (106 fF) 0.78. The latch is checked when it
       opens, 20 ns into the 40 ns shift cycle.
   * - shift, typical, setup
     - +18.433
     - as at slow
     - 1.08.
   * - shift, fast, setup
     - +18.828
     - as at slow
     - 0.68.
   * - shift, slow, hold
     - +0.224
     - ``u_settings_crossing.transmit[17]`` (hclk) to
       ``u_settings_crossing.settings_copy[17]/D`` (clk)
     - 0.56. Q 0.31, ``hold18786`` 0.10. clk captures 0.52 after hclk launches.
   * - shift, typical, hold
     - +0.139
     - ``u_register_file.data_low[7]`` (hclk) to
       ``u_clk_access.code_write_data[7]/D`` (clk)
     - 0.35. Q 0.19, ``hold18784`` 0.07. clk captures 0.30 later.
   * - shift, fast, hold
     - +0.016
     - ``u_clk_access.access_read_data[23]`` (clk) to ``u_ahb_slave.hrdata[23]/D``
       (hclk)
     - 0.49 with no hold buffer. Q (78 fF) 0.25, ``_30116_`` (a22oi_1) 0.19.
       hclk captures 0.07 after clk launches.

The limits and next steps are those of r12's record. The worst setup is the
AHB-Lite input path from ``hwrite`` to ``hrdata[11]/D``, where hold buffers of the
flow's repair and of the ECO's shift pass take 2.27 ns and two weak drivers
1.24 ns. Sizing up those drivers and padding the clk to hclk read-data paths ahead
of the ``hrdata`` multiplexer would be tried next. The worst hold is the clk to hclk
read-data path into ``hrdata[23]/D`` in shift at fast, bounded by hclk's 0.5 ns hold
uncertainty and left unpadded by the ECO, which r14 takes up.
