r10: whole sign-off run on the ECO layout
=========================================

``signoff run signoff/nav_decoder.toml --record --out build/signoff_full`` on
``build/nav_decoder/eco/6_final.def`` and ``.gds`` (r09), with the synthesized
netlist of 00:47 (commit 088efa0 with the rtl/ working copy of 00:42). The run
took 21 minutes and wrote ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL nav_decoder (not signed off): 27 passed; failed: structure, crossings;
   not applicable: frozen, rebuilt, levels, faults, record

Both failing items are outside the layout: ``htrans[0]`` is read by nothing and
is not listed under ``[[allow]]`` (structure), and the sign-off configuration
has no ``[[crossing]]`` entries for the 617 crossings it finds (crossings).
Every timing, layout and deck check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Setup slack, func slow (worst)
     - +0.744 ns
     - +0.478 ns
   * - Hold slack, worst over modes and corners
     - -2.052 ns (shift, slow)
     - +0.065 ns (func, fast)
   * - Hold slack, shift slow, typical, fast
     - -2.052, -1.250, -0.820 ns
     - +0.194, +0.173, +0.065 ns
   * - clk latency, skew (sign-off's figures)
     - not kept
     - 3.135 ns, 0.288 ns
   * - Port skew, clock slew
     - not kept
     - 0.082 ns, 84 ps
   * - Power of the workload
     - 32.7 mW
     - 32.7 mW (clock 10.5 mW)
   * - IR drop, fed at the 94 and 96 TopMetal2 crossings
     - passed
     - 0.67 mV (0.056%)
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
   * - Cell area, wire length
     - 752,770 um2, 2.864 m
     - 758,673 um2, 2.879 m
   * - ldpc_edges_per_cycle, viterbi_cycles_per_bit
     - 3.688, 4.0
     - 3.688, 4.0

The setup slack fell by 0.27 ns against r08, which had neither the hclk delay
cells nor the ECO's hold cells; the worst path was not read for this record.

Checks of the project on the same layout
----------------------------------------

.. code-block:: text

   Register fanout: 4439 registers, worst 24 loads, 0 over the limit of 24
   Register fanout: PASS
   Scan shift: PASS            (8 chains of 853 or 854 flops, 0 wrong bits)
   Spread: 3.153 ns, from stage 4 (6.255 ns) to stage 2 (9.408 ns), limit 2.608 ns
   Stage balance: FAIL

The decks ran with the kit's extra rules left out (``[decks] extra_rules =
false``), as at a release; the stricter antenna deck of the closing notes was not
run.

Worst paths
-----------

The run's path reports were kept in ``build/signoff_full/timing`` and were read
after this record was first written. That folder belongs to this run: its
``report.json`` carries the figures above (setup +0.478 ns, shift hold +0.194,
+0.173 and +0.065 ns, 758,673 um2, 0.67 mV) and its files span the run's 21
minutes. Slow, typical and fast are slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, times are in ns, and names leave out ``u_control.``,
``u_viterbi_core.u_path_metric_store.`` and the register suffixes.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Start and end
     - Stages that take the time
   * - func, slow, setup
     - +0.478
     - ``haddr[4]`` to ``u_ahb_slave.hrdata[12]/D``
     - 6.72 after the 8.3 input delay. Four hold buffers 2.85 (``hold16346``,
       ``hold16348``, ``hold17893``, ``hold17894``), ``_29913_`` (and4_1, 96 fF)
       0.76, ``rebuffer7199`` (inv_1, 106 fF) 0.53.
   * - func, slow, hold
     - +0.330
     - ``g_quarter[0].metric_register[52]`` to
       ``g_quarter[2].metric_register[52]/SCD`` (scan chain)
     - Q straight to SCD, 0.32. The capture clock is 0.35 later.
   * - func, typical, setup
     - +2.859
     - ``m_axis_tready`` to ``u_output_stream.frame_dropped/D``
     - 1.15 after the 3.9 input delay. ``_51619_`` (nor2_1) 0.59, ``_49169_``
       (nand3_1) 0.46.
   * - func, typical, hold
     - +0.184
     - as at slow
     - Q straight to SCD, 0.19.
   * - func, fast, setup
     - +3.512
     - as at typical
     - 0.70 through the same cells.
   * - func, fast, hold
     - +0.065
     - ``u_ahb_slave.hrdata[13]`` to ``u_ahb_slave.hrdata[31]/SCD`` (scan chain)
     - 0.43. ``hold16390`` (dlygate4sd2_1) 0.26, Q 0.13.
   * - shift, slow, setup
     - +17.833
     - ``u_register_file.data_low[20]`` to ``scan_lockup_0_1/D``
     - 1.73. ``hold16405`` 0.69, ``rebuffer7712`` (buf_1) 0.56, Q 0.46. The latch
       is checked when it opens, 20 ns into the 40 ns shift cycle.
   * - shift, typical, setup
     - +18.466
     - as at slow
     - 1.05.
   * - shift, fast, setup
     - +18.819
     - as at slow
     - 0.67.
   * - shift, slow, hold
     - +0.194
     - ``u_ahb_slave.access_request`` (hclk) to
       ``u_clk_access.u_request_sync.first_stage/D`` (clk)
     - Q straight to D, 0.31. clk captures 0.29 after hclk launches.
   * - shift, typical, hold
     - +0.173
     - as at slow
     - Q straight to D, 0.19. clk captures 0.11 later.
   * - shift, fast, hold
     - +0.065
     - as func at fast
     - 0.43, as in func.

The setup slack that fell against r08 sits on an AHB-Lite input path. Of the
6.72 ns from ``haddr[4]`` to ``hrdata[12]/D``, hold buffers take 2.85 ns, and
``hold16348`` alone drives four loads in 0.94 ns. The input delay counts from the
late clock at its reference register and the capture from the early one, with no
common-path credit, so the 5% derates over the hclk tree and its four delay cells
cost 0.32 ns. r08's reports were not kept, so the comparison with r08 rests on this
path alone. Keeping hold buffers off the AHB-Lite input paths and sizing up
``_29913_`` and ``rebuffer7199`` would be tried next. The worst hold, +0.065 ns at
fast in both modes, is a scan chain path inside hclk, bounded by hclk's 0.5 ns hold
uncertainty. The shift holds at slow and typical are now on the request
synchronizer's input, with clk capturing later than hclk launches, and have margin.
