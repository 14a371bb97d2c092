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
