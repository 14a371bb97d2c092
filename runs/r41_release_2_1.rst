r41: release 2.1
================

Release 2.1 is commit 87adc56. It is release 2.0 with 36 groups of spare cells in its
base layers (run r40),
at the same 7.142 ns period, outline, pins, RTL and testbench. Its layout and figures
come from ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
819babb with an empty build folder and the locked limits beside it. The recorded
figures, ``runs/signoff.csv``, were then committed with this record and the documents
as 87adc56, after commit daa4369, which adds the trial change's make target and the
picture's legend and changes no input of the sign-off. ``signoff run
signoff/nav_decoder.toml --release`` ran in the same clone on 87adc56 and the same
layout, with its own ``--out``.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   ECO: after, func, slow: hold WNS 0.234 ns, TNS 0.000 ns; setup WNS 0.380 ns
   ECO: after, shift, fast: hold WNS 0.049 ns, TNS 0.000 ns; setup WNS 18.793 ns
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     6 of 6 items passed, 200 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  power        4 of 4 items passed, 679 s
   PASS  lvs          11 of 11 items passed, 1259 s
   PASS  routing      6 of 6 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1836 s
   PASS  mutants      2 of 2 items passed, 2023 s
   PASS  rtl          7 of 7 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 3111 s
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31296
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.3873e+05 wire_length_um=2.8006e+06
     power_mw=21.849 period_ns=7.142 setup_slack_ns=0.38932 hold_slack_ns=0.049192
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, levels, faults, record
   Spread: 0.860 ns, from stage 4 (6.375 ns) to stage 3 (7.235 ns), limit 2.143 ns
   Register fanout: 4464 registers, worst 24 loads, 0 over the limit of 24
   Scan shift: 8 chains, longest 857 flops, 3428 shift cycles
   Scan shift: PASS
   Four-state: 968 samples, 0 with an unknown control output
   Four-state: PASS
   Antenna strict: deck finished in 1340 s with status 0
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Antenna strict: PASS, every marker at a ratio of 220 or less
   sg13g2_nand2_1         307.1     320.0  spare_g07_nand2_1_0      u_ldpc_core.u_lane2.u_stage3_edge_fifo.slot_data[9][15]$_DFFE_PP_
   Registers beyond the bound of 320 um: 0
   Spare cells: PASS

   signoff run ... --release (commit 87adc56):
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=21.849 period_ns=7.142 setup_slack_ns=0.38932 hold_slack_ns=0.049192
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

The sign-off command needed no setting for the spares: structure, equiv, rtl,
gatesim and crossings read the final netlist with them, and constrained and clocks
found no endpoint left by the spare flip-flops. The DRC ran the kit's main and extra
rules (862 rules, 0 markers). The flow took about 5 minutes from synthesis to the
ECO's DEF, the sign-off run 57 minutes, and the whole target 84 minutes with the own
checks. The release run took 26 minutes.

The start database
------------------

The release's routed DEF and GDS in ``build/nav_decoder/eco/`` have these SHA-256
sums (``6_final.sha256``, written by make beside them; the GDS's dates are set to
2000-01-01 by ``scripts/gds_fixed_dates.py``):

.. code-block:: text

   30ba1513dc5d8f804cd55faba52c545f9d93178b886e0337662b15b1a325621a  6_final.def
   303c690517a267709c60b3dd2b27902824917352f2df13a8715ac463c5b28c95  6_final.gds

The clean clone of commit 819babb gave these sums, and so did the working checkout's
build of the same commits (run r40), twice: once from synthesis and once from the
placement stage, on 8 threads. A metal-only change starts from
``build/nav_decoder/results/ihp-sg13g2/nav_decoder/eco/6_1_fill.odb`` of such a
build, whose DEF and GDS these sums identify.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r39)
     - Release 2.1
   * - Setup slack, func, slow, typical, fast
     - +0.372, +1.750, +2.190 ns
     - +0.389, +1.702, +2.165 ns
   * - Hold slack, worst (fast)
     - +0.053 ns (func and shift)
     - +0.049 ns (shift), +0.054 ns (func)
   * - Output hold, worst, fast
     - +0.191 ns (``m_axis_tdata[7]``)
     - +0.202 ns (``hreadyout``)
   * - Power on the workload, typical corner
     - 21.73 mW (clock 5.23, registers 10.15, SRAM 3.51, logic 2.84, leakage 0.059)
     - 21.85 mW (clock 5.32, registers 10.19, SRAM 3.51, logic 2.83, leakage 0.058)
   * - Leakage of the spare and tie cells
     - none
     - 0.15 uW (792 cells, no switching)
   * - Static IR drop, VDD and VSS
     - 0.342% (at ``clkbuf_0_clk``), 0.042%
     - 0.066% (at ``clkbuf_7_4__f_clk``), 0.044%
   * - Clock skew, port skew
     - 0.271, 0.114 ns
     - 0.235, 0.074 ns
   * - Stage spread (limit 2.143 ns)
     - 0.822 ns
     - 0.860 ns
   * - Standard cells after synthesis, placed cells in the final layout
     - 31,296; 38,921
     - 31,296; 39,736 (792 spare and tie cells)
   * - Cell area, utilization of the core
     - 726,488 um2, 40.64%
     - 738,729 um2, 40.94%
   * - Wire length, vias
     - 2,790,009 um, 304,137
     - 2,800,594 um, 308,396
   * - Global route at the notch corner
     - 0 tracks, tightest area 114%
     - 0 tracks, tightest area 109%
   * - Coverage, mutants
     - 99.2%, 97.6%; 93.3%, 90%
     - 99.2%, 97.6%; 93.3%, 90% (survivors 9, 23, 108, 110)
   * - LDPC, Viterbi throughput
     - 3.688 edges a cycle, 4.0 cycles a bit
     - the same

Cell area, utilization, wire length and power are the sign-off's figures. The spare
and tie cells take 11,627 um2 of cell area (36 groups of 85.44 um of row, from the
cells' LEF sizes), and the other 615 um2 of the growth is timing repair. The power of the spares is their leakage
alone, summed over their instances in the sign-off's power analysis, since their
inputs never switch. The release's setup and the worst path are SRAM reads of the
code memories, as in release 2.0.

In release 2.0 the worst VDD drop (4.1 mV) sat at the clock tree's root buffer. In
this layout the tree builder put the root, an ``sg13g2_buf_8``, at (1,090, 590) um,
22 um east of a VDD strap (x = 1,068.48 um), and it sees 0.32 mV. The worst VDD drop
of the block is now 0.79 mV at a clock buffer in the lane channel. The root was not
moved.

The LEF's 190 pins equal release 2.0's in shape, layer, direction and use; only the
antenna areas and the obstructions follow the new routing.

The integration trial
---------------------

``make integration_trial THREADS=8`` ran in the same clone on the views and sign-off
run of this release, with the stand-in chip's clk at 140 MHz, and passed in 151 s. The
chip's detailed route ended with 0 violations, every layout and supply check passed,
and the model with the chip's derates differs from the block's netlist by up to
0.050 ns at the slow corner, against the limit of 0.15 ns. The chip's worst slack at
each interface, timed with the model, against release 2.0's trial (r39):

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Slow, 2.0
     - Slow, 2.1
     - Fast, 2.0
     - Fast, 2.1
   * - Symbol stream, setup
     - 3.451
     - 3.520
     - 5.497
     - 5.525
   * - Symbol stream, hold
     - 0.473
     - 0.498
     - 0.196
     - 0.185
   * - Decoded stream, setup
     - 4.237
     - 4.261
     - 5.860
     - 5.876
   * - Decoded stream, hold
     - 0.490
     - 0.529
     - 0.117
     - 0.149
   * - AHB-Lite, setup
     - 9.920
     - 10.100
     - 13.752
     - 13.816
   * - AHB-Lite, hold
     - 1.162
     - 1.183
     - 0.123
     - 0.135
   * - Reset, setup
     - 5.780
     - 5.972
     - 6.415
     - 6.489
   * - Reset, hold
     - 1.166
     - 1.164
     - 0.205
     - 0.203
   * - Scan, setup
     - 4.052
     - 3.921
     - 5.874
     - 5.843
   * - Scan, hold
     - 0.651
     - 0.608
     - 0.202
     - 0.169

All figures are in ns. No slack is negative, and none moved by more than 0.2 ns.

A trial metal-only change
-------------------------

``make metal_change_trial THREADS=4`` ran in the working checkout on the same layout
(the same DEF and GDS sums). It moved the inputs of ``spare_g32_nand2_1_0`` from their
tie net to the outputs of two registers of the register file beside the group, joined
its output to ``spare_g32_inv_1_0`` by a new net, and routed the five touched nets
again:

.. code-block:: text

   Trial: detailed_route took 2.1 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  frozen       9 of 9 items passed, 107 s
           note: layer/Metal1: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 1252 s

Without ``except`` the frozen check failed with
``fail layer/Metal1: 1 changes: eco_g32_nand_y (Via1_YY new at 2166.72 649.32)``,
the new via on the NAND's output pin. With the tie nets and register nets in
``except`` as well, it failed because four names matched no change: the router kept
the vias on the reconnected input pins and changed only their nets. No other net and
no cell changed, and a comparison of the two GDS files found differences only from
Metal2 to Metal4 and on one Via1 shape, inside (2,128.7, 641.2) to (2,179.1, 652.8)
um. Timing, DRC and LVS were not run on the trial layout. The same frozen entry with
no change, on this release's own DEF, passed 8 of 8 items.

Other checks of this release
----------------------------

- ``make gating_proof`` on the RTL of this release, which is release 2.0's, in the
  working checkout at commit 819babb: GATING PROOF PASS, 15 of 15 units and
  properties proved equal to release 961e9ed.
- ``.ci/run`` on a clean clone of commit 819babb with an empty environment apart from
  PATH: CI: PASS in 572 s, with the spare-cell report and its failing case on the
  placed layout, and on a clean clone of 87adc56: CI: PASS in 653 s.
- ``make unit_map`` on this layout (the same DEF sums, in the working checkout) gave
  the units' places that the specification's Channels section tables.
- Releases 1.2 and 2.0 stay signable from their commits: their limits files and
  testbench equal the locked ones, and neither this release's flow nor its settings
  change their commits.
