r07: routed run for the whole sign-off
======================================

The netlist was synthesized at 00:47 from commit 088efa0 with the working copy of
rtl/ of 00:42 (uncommitted edits to ``address_crossbar``, ``bank_scheduler``,
``check_node_lane``, ``ldpc_core`` and ``write_crossbar``; diff digest
925bb127da5d). It came in because the make include rebuilds from synthesis
whenever rtl/ changes, and ``make layout_image`` ran after the RTL changed.
The layout is the one that the whole sign-off run (r08) read.

Changes against r05:

- each memory keeps its best tap over six rounds, and its advance is raised
  where input hold at the fast corner falls short (r06);
- ``repair_clock_tree -no_timing -max_skew 0.15`` evens out the tree before the
  taps are joined, because the tree builder left 0.49 ns of skew beside the notch
  corner's density screen (r06); the tree's own skew was 0.112 ns after it;
- the SRAM tap buffers' nets are named ``sram_clock_MACRO`` and the clone
  inverters ``*_inverter``, since an instance and a net of one name stopped
  sign-off from reading the netlist (first attempt of r08).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, registers
     - 32,722, 6,749; 50 registers cloned into 81 copies
   * - Setup WS, TNS (flow's final report, extracted)
     - +0.769 ns, 0
   * - Hold WS, TNS
     - -0.009 ns, -0.024 ns (``hwdata[27]`` to the register file, fast)
   * - clk insertion, skew, extracted (``make clock_report_route``)
     - 2.997 ns, 0.322 ns at slow; 1.270 ns, 0.116 ns at fast
   * - SRAM clock advance, extracted, slow (fast)
     - 0.575 (``u_code0``) to 1.435 ns (``u_trace``); 0.261 to 0.606 ns
   * - Global route overflow
     - 1,712 tracks on 879 gcell edges, all with free tracks
   * - Router markers
     - 90, all between the symbol stream pins and the notch obstruction
   * - Cell area without fill, macros
     - 752,766 um2, 954,336 um2
   * - Register fanout (``make register_fanout_route``)
     - PASS, worst 24 loads, 0 over 24, 4,439 registers
   * - Scan shift (``make scan_shift_route``)
     - PASS, 8 chains of 853 or 854 flops, 0 wrong bits
   * - Stage balance (``make stage_balance_route``)
     - FAIL, spread 3.200 ns against 2.608 ns

The advance of ``u_code0`` is low by the rule that shares slack: at a 1.06 ns
advance its input setup slack was 0.357 ns, since its write data come from
``u_control.u_clk_access`` in the south-east corner.

Global route overflow
---------------------

With this RTL the overflow came back, far larger than in r06: 1,712 tracks,
centred on x 900 to 1,200 um and y 700 to 900 um, around the notch corner and
east of it. Counted by net name, the overflowing edges carry mostly
``u_control.u_clk_access`` nets (2,209 times), then the symbol stream data
(602), the edge fetch (379) and the register file (329). These are the
code-memory port's 64-bit write and read data between the control unit in the
south-east corner and the code memories in the north-west, which must pass the
corner. The detailed router routed every net with no marker but the 90 at the
notch pins. Not tried yet: a placement region that keeps the code port's
clk-side registers beside the edge-fetch channel, so that fewer of the 128 data
wires take the corner.

Stage balance
-------------

.. code-block:: text

   Stage  Endpoints   Arrival/ns   Slack/ns  Worst endpoint
   0             44        8.257      2.312  u_llr_banks.u_bank2.u_macro/A_ADDR[6]
   2            156        9.539      1.558  u_ldpc_core.u_lane0.stage2_q[0]$_DFF_P__clone1/D
   3            193        9.351      1.761  u_ldpc_core.u_lane2.stage3_min2[6]$_DFFE_PP_/D
   4             36        6.338      4.805  u_ldpc_core.u_lane2.stage4_row[6]$_DFFE_PP0P_/D
   5             76        8.446      2.527  u_ldpc_core.u_lane1.stage5_sum[7]$_DFF_P_/D
   6            172        8.561      2.024  u_llr_banks.u_bank2.u_macro/B_DIN[4]
   Spread: 3.200 ns, from stage 4 (6.338 ns) to stage 2 (9.539 ns), limit 2.608 ns

Stage 4 (offset and clip) finishes about 3 ns before stage 2, which is a matter
of the pipeline's cut, not of the layout. In the committed RTL of r05 the
spread was 2.679 ns, 0.070 ns over, with stage 2 worst on a path from
``u_check_store.u_check.read_data[11]`` through a ``sg13g2_buf_1`` that drove
0.155 pF in 0.879 ns.
