r11: sign-off on the first layout of the committed RTL
======================================================

``make eco`` rebuilt the layout from synthesis on commit 8eef6ef (33,451 cells,
6,749 registers after synthesis; ECO setup WNS +1.195 ns, hold WNS +0.091 ns in
func and +0.093 ns in shift, by the flow's own extraction). The own checks passed
on it:

.. code-block:: text

   Stage  Endpoints   Arrival/ns   Slack/ns  Worst endpoint
   0             44        8.403      1.899  u_llr_banks.u_bank2.u_macro/A_ADDR[7]
   2            156        8.915      1.685  u_ldpc_core.u_lane0.stage2_q[1]$_DFF_P_/D
   3            192        9.078      1.741  u_ldpc_core.u_lane2.stage3_min2[2]$_DFFE_PP_/D
   4            320        8.728      2.124  u_ldpc_core.u_lane1.stage4_pair_high[7]$_DFFE_PP_/D
   5             96        7.774      3.112  u_ldpc_core.u_lane0.stage5_sum[8]$_DFF_P_/D
   6            172        8.539      2.273  u_llr_banks.u_bank2.u_macro/B_DIN[0]
   Spread: 1.303 ns, from stage 5 (7.774 ns) to stage 3 (9.078 ns), limit 2.608 ns
   Register fanout: 4437 registers, worst 24 loads, 0 over the limit of 24
   SCAN SHIFT PASS  (8 chains, longest 854 flops)

The lane rework of commit 8eef6ef brought the stage spread from 3.153 ns (r10) to
1.303 ns.

The whole sign-off run that followed is not a valid result: a make target run
during it found a newer lane source in the working tree and rebuilt the layout
under the running check, so the logic and deck checks read a netlist and a GDS of
different builds (``rtl`` 48 registers differ, ``lvs`` 43,285 opens). Two of its
findings do stand, because they come from checks that finished before the rebuild:

.. code-block:: text

   FAIL  slack  hold/shift/fast_1p32V_m40C: -0.031093 ns,
         u_control.u_clk_access.access_read_data[23] to u_control.u_ahb_slave.hrdata[23]
   PASS  bench, coverage, gatesim, mutants, crossings, structure, electrical, clocks, ir

The ECO's hold margin rose from 0.05 to 0.1 ns for the next run, because the
sign-off's minimum-RC wires at the fast corner are lighter than the flow's. From
then on the release layout is built in a clean clone of a commit, apart from the
working tree.

Worst paths
-----------

The run's path reports were kept in ``build/signoff_final/timing``. Its log names
that folder and holds the FAIL line above, with the same -0.031093 ns on the same
path. The sign-off exported ``build/nav_decoder/eco/6_final.def`` into its own
folder at its start and timed that copy. The rebuild replaced that DEF five minutes
later, and the copy differs from the rebuilt one, so these reports belong to this
run's layout, as the slack finding does. Slow, typical and fast are
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, times are in ns, and names
leave out ``u_control.``, ``u_ldpc_core.`` and the register suffixes.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Start and end
     - Stages that take the time
   * - func, slow, setup
     - +0.221
     - ``haddr[3]`` to ``u_ahb_slave.hrdata[1]/D``
     - 7.02 after the 8.3 input delay. Eight hold buffers 3.90, of which
       ``hold16823`` (dlygate4sd3_1, 86 fF) 1.24, ``input7018`` (buf_1, 101 fF)
       0.46.
   * - func, slow, hold
     - +0.294
     - ``u_intake.head_value[3]`` to ``u_llr_banks.u_bank0.u_macro/B_DIN[11]``
     - 0.70. The SRAM's hold time is 0.77, and its clock arrives 0.34 before the
       launch register's.
   * - func, typical, setup
     - +3.044
     - ``m_axis_tready`` to ``u_output_stream.crc_failed/D``
     - 1.02 after the 3.9 input delay. ``_52897_`` (nor3_2) 0.52, ``_49831_``
       (nand3_1) 0.40.
   * - func, typical, hold
     - +0.202
     - ``u_lane2.read_tag_valid[1]`` to ``u_lane1.stage2_valid/SCD`` (scan chain)
     - Q straight to SCD, 0.22.
   * - func, fast, setup
     - +3.603
     - ``m_axis_tready`` to ``u_output_stream.send_state[0]/D``
     - 0.68. ``_49836_`` (o21ai_1) 0.27, ``_49831_`` 0.25.
   * - func, fast, hold
     - +0.078
     - ``u_ahb_slave.hrdata[26]`` to ``u_ahb_slave.hrdata[31]/SCD`` (scan chain)
     - 0.51. ``hold16941`` (dlygate4sd2_1) 0.26, Q 0.13.
   * - shift, slow, setup
     - +17.671
     - ``u_register_file.data_high[15]`` to ``scan_lockup_0_1/D``
     - 1.88. ``rebuffer7701`` (buf_1) 0.69, ``hold16884`` 0.61. The latch is
       checked when it opens, 20 ns into the 40 ns shift cycle.
   * - shift, typical, setup
     - +18.361
     - as at slow
     - 1.14.
   * - shift, fast, setup
     - +18.744
     - as at slow
     - 0.73.
   * - shift, slow, hold
     - +0.316
     - ``u_lane3.stage4_pair_high[17]`` to ``u_lane2.stage4_pair_high[29]/SCD``
       (scan chain)
     - 0.46. Q 0.34, ``hold18030`` 0.12.
   * - shift, typical, hold
     - +0.202
     - as func at typical
     - Q straight to SCD, 0.22.
   * - shift, fast, hold
     - -0.031
     - ``u_clk_access.access_read_data[23]`` (clk) to ``u_ahb_slave.hrdata[23]/D``
       (hclk)
     - 0.70. Q (107 fF) 0.30, ``rebuffer14023`` (dlygate4sd2_1) 0.22,
       ``_30840_`` (a22oi_1) 0.13. hclk captures 0.33 after clk launches.

The failing hold is the clk to hclk read-data path in shift at the fast corner. In
shift both clocks are driven in phase, hclk captures 0.33 ns after clk launches, and
with hclk's 0.5 ns hold uncertainty the 0.70 ns path falls 0.031 ns short. The ECO's
hold margin was raised after this run, yet r12 read +0.016 ns on the same path, and
r14 found that the ECO's shift pass had timed it on wires estimated from the
placement. The worst setup is again an AHB-Lite input path, where eight hold buffers
take 3.90 of the 7.02 ns from ``haddr[3]`` to ``hrdata[1]/D``, and ``hold16823``
alone drives three loads in 1.24 ns. Keeping hold buffers off the AHB-Lite input
paths would be tried next. The other paths have margin.
