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
