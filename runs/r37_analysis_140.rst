r37: release 1.2's layout timed at 140 MHz
==========================================

Before any change for the 140 MHz grade, the routed layout of release 1.2 (commit
9a3acc7, built in run r36) was timed with the clk period at 7.142 ns. The run used a
checkout of commit 25a375b in which only ``set clk_period`` in the functional
constraints and the clk period and target in ``design.json`` read 7.142. Every other
constraint is unchanged, and the figures that the constraints derive from the period
(the clk-hclk crossing bounds, the 25% budgets of the scan and reset ports) followed it.
The layout was not rebuilt: the DEF and GDS are those of r36.

``signoff run signoff/nav_decoder.toml --only slack,clocks,power`` ran with its own
build folder and ``--out`` on 8 threads. It extracted the parasitics, timed both modes
at the three corners and ran the workload at 7.142 ns for the power check. The
classes, the SRAM table and the stage spread come from ``make path_classes`` (new in
this run, ``scripts/path_classes.tcl``, ``scripts/sram_floor.tcl`` and
``scripts/sram_floor.py``) on the same DEF and the sign-off's parasitics, and from the
stage balance script with the 7.142 ns constraints.

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.43658 ns
   setup_slack_func_typ_1p20V_25C_ns=1.6119  setup_slack_func_fast_1p32V_m40C_ns=2.1059
   hold_slack_ns=0.049895  clock_skew_ns=0.3033  port_skew_ns=0.10167
   power_mw=21.519 clock_power_mw=5.0626 sequential_power_mw=10.159 combinational_power_mw=2.7813
     macro_power_mw=3.516 leakage_power_mw=0.059427 workload_ns=9.7737e+05

Failing endpoints by class
--------------------------

At the slow corner 21 endpoints fail, with a total of -6.687 ns. The typical corner's
worst slack is +1.612 ns and the fast corner's +2.106 ns, so nothing fails there. Hold
is unchanged at +0.050 ns, since no hold check depends on the period.

A path counts in every class whose rule it meets. The worst slack of a class is given
even where it is positive. Distances are between instance centres, so a path that
starts or ends at a memory reads up to 400 um long at the memory's end.

.. list-table::
   :header-rows: 1

   * - Class (slow corner)
     - Failing endpoints
     - Worst slack
     - Total negative slack
   * - Lane stage 0, address crossbar to bank port A
     - 0
     - +0.309 ns
     - 0
   * - Lane stage 1, bank read to the read-data registers
     - 0
     - +0.421 ns
     - 0
   * - Lane stage 2, read crossbar, Q = P - R_old
     - 14
     - -0.437 ns
     - -5.511 ns
   * - Lane stage 3, minimum, second minimum, index, sign
     - 0
     - +0.387 ns
     - 0
   * - Lane stage 4, row result, offset, clip
     - 0
     - +1.419 ns
     - 0
   * - Lane stage 5, R_new and P_new
     - 0
     - +0.906 ns
     - 0
   * - Lane stage 6, write crossbar to bank port B
     - 0
     - +0.554 ns
     - 0
   * - Other lane registers (read queue, trackers, iteration status)
     - 1
     - -0.414 ns
     - -0.414 ns
   * - SRAM read, DOUT to the read-data registers
     - 0
     - +0.011 ns
     - 0
   * - SRAM inputs of all eight memories
     - 2
     - -0.243 ns
     - -0.483 ns
   * - Bank-conflict stall, scheduler into the lanes
     - 0
     - +1.007 ns
     - 0
   * - Bank scheduler registers
     - 0
     - +0.184 ns
     - 0
   * - Edge fetch and LDPC core control
     - 0
     - +0.126 ns
     - 0
   * - Branch metrics, into the branch registers and the ACS units
     - 4
     - -0.073 ns
     - -0.279 ns
   * - ACS update
     - 0
     - +0.984 ns
     - 0
   * - Traceback
     - 0
     - +0.491 ns
     - 0
   * - Output stream and ``m_axis_*``
     - 0
     - +0.626 ns
     - 0
   * - Intake and ``s_axis_*``
     - 0
     - +0.609 ns
     - 0
   * - Control (registers, counters, settings)
     - 0
     - +0.287 ns
     - 0
   * - clk-hclk crossings, bounded to one clk period
     - 0
     - +1.181 ns
     - 0

The worst path of every class, failing or not. Cell delay counts from the start pin
(a register's Q or a memory's DOUT), so it leaves out the clock-to-output:

.. code-block:: text

   stage0: 0.309 ns, u_ldpc_core.u_scheduler.cycle_index[2]/Q -> u_llr_banks.u_bank1.u_macro/A_MEN
     11 cells, cell 4.152 ns, wire 0.043 ns, fanout 6, 699 um start to end, 1,166 um along
   stage1: 0.421 ns, u_llr_banks.u_bank1.u_macro/A_DOUT[10] -> u_llr_banks.u_bank1.read_data[10]/D
     2 cells, cell 0.240 ns, wire 0.004 ns, fanout 1, 247 um start to end, 434 um along
   stage2: -0.437 ns, u_check_store.u_check.read_data[11]/Q -> u_ldpc_core.u_lane3.stage2_q[0]/D
     21 cells, cell 5.440 ns, wire 0.233 ns, fanout 7, 805 um start to end, 2,529 um along
   stage3: 0.387 ns, u_ldpc_core.u_lane0.stage2_edge[0]/Q -> u_ldpc_core.u_lane0.stage3_index[3]/D
     27 cells, cell 5.449 ns, wire 0.078 ns, fanout 8, 177 um start to end, 1,226 um along
   stage4: 1.419 ns, u_ldpc_core.u_lane3.u_stage4_row_fifo.head_valid/Q -> u_ldpc_core.u_lane3.u_stage4_row_fifo.slot_data[1][10]/D
     17 cells, cell 4.460 ns, wire 0.220 ns, fanout 8, 186 um start to end, 1,876 um along
   stage5: 0.906 ns, u_ldpc_core.u_lane1.u_stage4_row_fifo.head_data[11]/Q -> u_ldpc_core.u_lane1.stage5_sum[7]/D
     19 cells, cell 4.868 ns, wire 0.032 ns, fanout 6, 799 um start to end, 841 um along
   stage6: 0.554 ns, u_ldpc_core.u_scheduler.cycle_index[2]/Q -> u_llr_banks.u_bank0.u_macro/B_MEN
     14 cells, cell 3.903 ns, wire 0.035 ns, fanout 8, 1,160 um start to end, 1,172 um along
   lane_other: -0.414 ns, u_ldpc_core.u_lane2.stage5_edge[1]/Q -> u_ldpc_core.u_lane2.iteration_failed/D
     23 cells, cell 6.241 ns, wire 0.196 ns, fanout 6, 156 um start to end, 2,185 um along
   sram_read: 0.011 ns, u_ldpc_core.u_code0.u_macro/A_DOUT[13] -> u_ldpc_core.u_code0.read_data[13]/D
     2 cells, cell 0.480 ns, wire 0.061 ns, fanout 1, 641 um start to end, 1,061 um along
   sram_input: -0.243 ns, u_ldpc_core.u_fetch.generator_code/Q -> u_ldpc_core.u_code0.u_macro/A_ADDR[6]
     23 cells, cell 5.454 ns, wire 0.190 ns, fanout 8, 1,949 um start to end, 2,615 um along
   stall: 1.007 ns, u_ldpc_core.u_scheduler.advance/Q -> u_ldpc_core.u_lane3.read_queue[2][3]/D
     13 cells, cell 4.412 ns, wire 0.061 ns, fanout 6, 983 um start to end, 1,159 um along
   scheduler: 0.184 ns, u_ldpc_core.u_lane0.u_stage4_row_fifo.head_valid/Q -> u_ldpc_core.u_scheduler.held_read_slot[11]/D
     20 cells, cell 5.728 ns, wire 0.092 ns, fanout 6, 874 um start to end, 1,032 um along
   edge_fetch: 0.126 ns, u_ldpc_core.state[0]/Q -> u_ldpc_core.u_fetch.next_valid[3]/D
     26 cells, cell 5.702 ns, wire 0.144 ns, fanout 8, 1,294 um start to end, 3,172 um along
   branch_metric: -0.073 ns, u_viterbi_core.issue_step[0]/Q -> u_viterbi_core.u_branch_metric.branch[9]/D
     19 cells, cell 5.488 ns, wire 0.173 ns, fanout 7, 1,677 um start to end, 2,218 um along
   acs_update: 0.984 ns, u_viterbi_core.u_path_metric_store.lower_select[14]/Q -> u_viterbi_core.u_path_metric_store.g_quarter[3].metric_register[144]/D
     23 cells, cell 4.767 ns, wire 0.028 ns, fanout 8, 169 um start to end, 562 um along
   traceback: 0.491 ns, u_viterbi_core.frame_type[2]/Q -> u_viterbi_core.u_traceback.bit_value[3]/D
     20 cells, cell 4.965 ns, wire 0.025 ns, fanout 6, 433 um start to end, 534 um along
   output_stream: 0.626 ns, m_axis_tready -> u_output_stream.crc_failed/D
     4 cells, cell 1.712 ns, wire 0.092 ns, fanout 4, 652 um start to end, 734 um along
   intake: 0.609 ns, u_ldpc_core.u_scheduler.cycle_index[2]/Q -> u_intake.g_buffer[0].tail_entry[17]/D
     18 cells, cell 5.097 ns, wire 0.038 ns, fanout 8, 731 um start to end, 913 um along
   control: 0.287 ns, u_output_stream.crc_failed/Q -> u_control.u_event_counters.crc_failures[15]/D
     17 cells, cell 5.238 ns, wire 0.183 ns, fanout 3, 1,583 um start to end, 1,823 um along
   crossing: 1.181 ns, u_control.u_clk_access.access_error/Q -> u_control.u_ahb_slave.hrdata[30]/D
     11 cells, cell 5.073 ns, wire 0.129 ns, fanout 6, 99 um start to end, 2,141 um along
   other: 0.999 ns, u_frame_control.process_half/Q -> u_viterbi_core.u_forward_gate.u_cell/GATE
     17 cells, cell 4.145 ns, wire 0.182 ns, fanout 8, 712 um start to end, 2,895 um along

Each failing path is a long chain of small gates (19 to 23 cells, most of them
one-drive NAND, AOI and OAI cells) whose wires take under 0.25 ns. The stage 2 path
takes the old check message from the message store's read-data register, 805 um away
in the east part, through the lane's subtraction. The layout was built and repaired
for 8.695 ns, so none of these cones was sized or buffered for 7.142 ns. The
iteration status path runs from stage 5 through the lane's parity and hard-decision
compare, within one lane. The code memory's address path starts at the edge fetch's
generator register, 1.9 mm from the memory.

The SRAM clock advance
----------------------

``make path_classes`` also times every SRAM clock pin at the slow and fast corners:
its advance on the mean register arrival, the worst setup slack of the paths from its
outputs (read side) and the worst setup and fast-corner hold slack at its inputs
(input side). The table moves the advance of every pin by the same amount, as a delay
at the register tree's root does. The read side gains what the advance gains, the
input side loses it, and the fast-corner hold gains it scaled by each pin's own ratio
of fast to slow advance. The 5% derates on the added delay are left out of this
estimate.

.. code-block:: text

   Clock pins: 12, least advance now 1.040 ns at slow, clk period 7.142 ns
   | Advance, slow (ns) | Worst read slack, slow | Worst input setup slack, slow | Worst input hold slack, fast |
   | 0.60 | -0.429 | +0.196 | -0.101 |
   | 0.80 | -0.229 | -0.004 | -0.022 |
   | 1.00 | -0.029 | -0.204 | +0.058 |
   | 1.20 | +0.171 | -0.404 | +0.137 |
   | 1.40 | +0.371 | -0.604 | +0.216 |
   Least period with both sides met: 7.261 ns, at an advance of 0.91 ns
   Worst read now: +0.011 ns at u_ldpc_core.u_code0.u_macro/A_CLK (code), advance 1.145 ns slow, 0.435 ns fast
   Worst input setup now: -0.243 ns at u_ldpc_core.u_code0.u_macro/A_CLK (code), advance 1.145 ns slow, 0.435 ns fast
   Worst input hold, fast now: +0.073 ns at u_viterbi_core.u_trace.u_macro/A_CLK (trace), advance 1.040 ns slow

The advance column is the least advance over the twelve clock pins. Both sides are
bound by the same code memory, whose own advance is 0.1 ns above the least. With the
paths as placed, the read and input sides meet only at 7.261 ns, 0.12 ns above the
grade's period. The input side is not at a floor, though: its worst path is the
23-cell address cone from the edge fetch above, and the next memory input (the
message store) has +0.285 ns. The banks have +0.42 ns or more on the read side and
+0.31 ns or more on the input side. So the advance stays at about 1 ns, and the code
memory's address cone is a repair target, not a reason to move the advance.

Stage spread and power
----------------------

The stage balance check with the 7.142 ns constraints, on the routed database and
the flow's own parasitics, gives the spread of r36 against the new limit:

.. code-block:: text

   Stage  Endpoints   Arrival/ns   Slack/ns  Worst endpoint
   2            156        8.559     -0.084  u_ldpc_core.u_lane3.stage2_q[0]$_DFF_P_/D
   4            321        6.618      1.836  u_ldpc_core.u_lane3.stage4_pair_high[8]$_DFFE_PP_/D
   Spread: 1.941 ns, from stage 4 (6.618 ns) to stage 2 (8.559 ns), limit 2.143 ns
   Stage balance: PASS

The spread is within 30% of 7.142 ns (2.143 ns) with 0.2 ns to spare. Stage 2 is the
latest stage and stage 4 the earliest, 1.4 ns apart in slack, so work could move from
stage 2 only backwards into the SRAM read stage, which the rule leaves out; stage 3
lies between them and cannot take stage 2's work without moving the minimum search.

The power of the same layout on the workload at 7.142 ns is 21.52 mW at the typical
corner (clock 5.06, registers 10.16, logic 2.78, SRAM 3.52, leakage 0.06), against the
26.1 mW budget. At 8.695 ns it was 18.09 mW (r36). The workload takes 977 us of
simulated time at the new period.

Ranking of the means
--------------------

1. Repair at the new period. Every failing path is a chain of one-drive gates that
   the flow sized for 8.695 ns, the worst 0.44 ns short. Synthesis and the timing
   repair after the clock tree, run with the 7.142 ns constraints, reach them all.
   This is the period change itself.
2. Placement of the long cones. The stage 2 path crosses 805 um from the message
   store, the code memory's address 1.9 mm from the edge fetch, and the branch metric
   1.7 mm. Placement and register clones can shorten them if repair alone does not.
3. Clock advance. Not a first measure: the table shows the read and input sides of
   the code memory pulling against each other, and the banks need no change.
4. Stage rebalance. Not needed for the spread rule, and stage 2's neighbours (the SRAM
   read and the minimum search) cannot take its subtraction.

What was not run: no layout was built in this run, hold was read only at the layout's
own figures, and the typical and fast corners' classes were read only for their worst
slack.
