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
