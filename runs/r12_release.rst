r12: release layout and whole sign-off
======================================

``make eco`` in a clean clone of commit cedf85f, with its own empty build folder,
then ``signoff run signoff/nav_decoder.toml --record`` on
``build/nav_decoder/eco/6_final.def`` and ``.gds``. The flow took four minutes from
synthesis to the merged GDS and the sign-off run 23 minutes. Building in a clone
keeps the layout and the checks on one commit, which r11 did not.

.. code-block:: text

   ECO: before, hold WNS -0.146 ns, TNS -0.781 ns          (func)
   ECO: after, setup WNS 1.295 ns, hold WNS 0.114 ns
   ECO: before, hold WNS -0.433 ns, TNS -35.535 ns         (shift)
   ECO: after, setup WNS 17.893 ns, hold WNS 0.101 ns
   SIGNOFF PASS nav_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Setup slack, func slow (worst over modes and corners)
     - +0.478 ns
     - +0.864 ns
   * - Hold slack, worst (shift, fast)
     - +0.065 ns
     - +0.016 ns
   * - Cells after synthesis
     - about 35,000 (ACS_UNITS 32 in part of the RTL)
     - 32,582
   * - Cell area, placed cells
     - 758,673 um2
     - 764,294 um2, 43,483
   * - clk latency, skew, port skew
     - 3.135, 0.288, 0.082 ns
     - 2.896, 0.290, 0.151 ns
   * - Workload power (typical corner)
     - 32.7 mW
     - 32.9 mW, clock 10.5 mW
   * - IR drop, fed at the chip straps' crossings
     - 0.056%
     - 0.062% (0.75 mV)
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 90%, 90%
   * - Coverage, lines and branches
     - 99.1%, 97.9%
     - 99.1%, 97.9%

The project's own checks on the same layout:

.. code-block:: text

   Stage  Endpoints   Arrival/ns   Slack/ns  Worst endpoint
   0             44        8.972      1.335  u_llr_banks.u_bank0.u_macro/A_ADDR[5]
   2            156        8.990      1.835  u_ldpc_core.u_lane0.stage2_q[0]$_DFF_P_/D
   3            195        8.969      1.873  u_ldpc_core.u_lane1.stage3_min2[6]$_DFFE_PP_/D
   4            320        7.574      3.287  u_ldpc_core.u_lane3.stage4_pair_high[1]$_DFFE_PP_/D
   5             96        8.064      2.923  u_ldpc_core.u_lane3.stage5_sum[7]$_DFF_P_/D
   6            172        8.185      2.304  u_llr_banks.u_bank2.u_macro/B_BM[0]
   Spread: 1.416 ns, from stage 4 (7.574 ns) to stage 2 (8.990 ns), limit 2.608 ns
   Register fanout: 4471 registers, worst 24 loads, 0 over the limit of 24
   SCAN SHIFT PASS  (8 chains, longest 858 flops, 3432 shift cycles)
   FOUR-STATE PASS  (968 samples, 0 with an unknown control output)
   check_floorplan: 42 passed, 0 failed; 52.9% over the L at the floorplan, 57.9% placed;
                    placed density: lane channel 48.4%, edge-fetch channel 5.9%, Viterbi channel 49.5%

The SRAM clock advance at the slow corner, from the clock report on the routed
layout before the ECO, is 0.77 to 1.38 ns (u_check 0.95, u_code0 1.06, u_code1 1.22,
banks 0.77 to 1.38 ns), and 0.34 to 0.58 ns at the fast corner.

Global routing left 1,539 tracks of overflow on 820 gcell edges, most of them
around the notch corner, where the 64-bit code-port data run from the control unit
in the south-east to the code memories in the north-west. Every edge still had
free tracks, and detailed routing ended with no marker. Detailed routing was started
with overflow left, which the project's own practice avoids; a placement region for
those registers is the next step.

What this run did not check: the kit's extra DRC rules (``[decks] extra_rules =
false``, as the sign-off does at a release of this size), the density rules, and
the stricter antenna deck of the tool notes. The rtl check rests 11 of 22,539
compare points on 20,000 random cycles. The edge-fetch channel between the code
memories holds almost no cells, because the placer put the fetch logic next to the
lanes; the plan's intent for that channel is not met, and routing is clean.

The RTL is frozen at commit cedf85f. A later change to rtl/ needs a reason from a
report, a review or a failing test.

Worst paths
-----------

The run's path reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in its
output folder) give the worst path of each mode, corner and check below. Slow,
typical and fast are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, times are
in ns, and names leave out ``u_control.``, ``u_ldpc_core.`` and the register
suffixes. ``python3 scripts/worst_paths.py SIGNOFF_OUT/timing --paths 3`` lists
these paths. Its stage delays were checked against the reports on the paths of this
table, and it stops with a message on a report that it cannot read, or whose stage
delays do not add up to the arrival time (seen on a copy of
``func/fast_1p32V_m40C/setup.rpt`` cut off in the middle of a path, and on one with
a stage line taken out).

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

The worst setup path is an AHB-Lite input. The input delay takes 8.3 ns of the
16.666 ns hclk period and the uncertainty 0.5 ns, and of the 6.39 ns left to
``hrdata[11]/D`` the hold buffers take 2.27 ns. Three of them were inserted by the
flow's hold repair, and ``hold18712`` and ``hold18713`` by the ECO's shift pass for
the clk to hclk paths into the same D pin (they are not in the layout before the
ECO, and they are among the last 140 hold buffers, which is the shift pass's count).
Two weak drivers take another 1.24 ns. The input delay counts from the late clock
at its reference register and the capture from the early one, with no common-path
credit, so the 5% derates over the hclk tree and its three delay cells cost
0.27 ns. To gain here, you would size up ``input7064`` and ``rebuffer14057`` and
have the shift pass pad the read-data paths ahead of the ``hrdata`` multiplexer
rather than at the D pin that the input paths share.

The next clk paths at slow end at SRAM pins: ``u_scheduler.cycle_index[1]`` to
``u_llr_banks.u_bank0.u_macro/A_MEN`` (+0.902 ns) and ``u_fetch.queue_count[1]`` to
``u_code0.u_macro/A_WEN`` (+0.905 ns). The SRAM clock advance, 1.12 and 1.32 ns
against the launch registers, comes out of their budget, and ``queue_count[1]``
(sdfrbpq_1) drives 246 fF in 1.38 ns, because the fetch logic stands beside the
lanes, away from the code memories. A placement region for the edge fetch between
the code memories and a stronger driver for ``queue_count`` are the next steps for
these. No path from an SRAM output is among the reported paths.

The worst hold is the clk to hclk read-data path in shift at the fast corner. In
shift both clocks are driven in phase, hclk captures only 0.07 ns after clk
launches, and hclk's 0.5 ns hold uncertainty takes almost all of the 0.49 ns path.
The ECO estimated 165 fF on ``access_read_data[23]/Q`` where extraction finds 78 fF,
so it left the path unpadded (r14). The func hold at fast is a scan chain path
inside hclk, bounded by the same uncertainty. r14 times the ECO on sign-off's
parasitics and reads +0.085 ns in both modes. The other holds (+0.14 to +0.36 ns),
the shift setup at 25 MHz and the ``m_axis_tready`` paths at typical and fast need
no work.
