r47: release 3.0
================

Release 3.0 is a new layout of the RTL of release 2.2 with the access crossing mended
(run r46). Its layout and figures come from ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit fc913e9 with an empty build folder
and the locked limits beside it, which took 85 minutes. The target synthesized the
RTL, ran the flow up to the hold ECO, built the views from the sign-off command's
extraction, ran the sign-off command and then the project's own checks. The recorded
figures, ``runs/signoff.csv``, were committed with this record and the documents as
commit 34b38a9, the release. ``signoff run signoff/nav_decoder.toml --release`` ran in
the same clone on 34b38a9 and the same layout, with its own ``--out``, and passed all
31 checks in 32 minutes, the recorded figures among them.

The same layout had been built before in the working checkout from the same inputs,
and its DEF and GDS carried the same SHA-256 sums (efd44b43... and 02799f64...). The
views committed at commit 551dd98 come from that build, and the sign-off's rebuilt
check found them equal to the clone's.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (commit fc913e9):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  coverage     6 of 6 items passed, 571 s
   PASS  lvs          11 of 11 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1514 s
   PASS  equiv        6 of 6 items passed, 1550 s
   PASS  rtl          7 of 7 items passed, 1637 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 3231 s
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31533
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.4355e+05 wire_length_um=2.8089e+06
     power_mw=22.056 period_ns=7.142 setup_slack_ns=0.11337 hold_slack_ns=0.050612
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, levels, faults, record
   Spread: 0.895 ns, from stage 6 (6.737 ns) to stage 2 (7.632 ns), limit 2.143 ns
   Register fanout: 4468 registers, worst 23 loads, 0 over the limit of 24
   Scan shift: 8 chains, longest 864 flops, 3456 shift cycles
   Four-state: 968 samples, 0 with an unknown control output
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Spare cells: PASS

   signoff run ... --release (commit 34b38a9):
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1107 s
   PASS  equiv        6 of 6 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1560 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1701 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` with an empty environment apart from PATH) passed on clean clones of
commit 87d2be0 in 875 s and of 34b38a9 in 961 s.


The DRC ran the kit's 862 rules, the extra rules (latch-up and the maximal set)
included, with 0 markers. LVS compared 120,479 instances, 40,685 nets and 190 ports.
``equiv`` proved all 6,907 registers and 69 outputs of the routed netlist equal to the
synthesized one, and ``rtl`` proved 6,903 of 6,914 registers' next states equal to the
RTL and found no difference in 64 random runs of 20,000 cycles.

Layout
------

The flow ran as for release 2.1 with one change found on the way. With the 46 new
flops the placement moved, and the global route left one Metal2 gcell edge at
(914.4, 388.8) to (921.6, 396.0) um one track over its adjusted capacity (5 tracks,
6 used, with free tracks below the adjustment), in a cluster of a22oi read-mux cells
whose select nets fan out to eight or nine of them. The route check's five rounds had
routed nothing again, since no net changed, and an incremental route that stores no
markers writes the earlier route's into its report (GRT-1279), so the check failed.
Lowering the Metal2 adjustment from 0.35 to 0.30 left the edge's capacity at 5 and
the overflow as it was, so that change was taken back. The check now pads the cells
under and beside each short edge by one more site a round, places them again and
clears the old markers before the route. Its first round padded 39 cells by one site
and left no overflow (commit 9665a70).

.. code-block:: text

   Global route check: 1 tracks of overflow on 1 gcell edges after the incremental routes
   Global route check: round 1 pads 39 cells by 1 sites
   Global route check: the route wrote no congestion report at .../congestion_final_1.rpt
   Global route check: 0 tracks of overflow on 0 gcell edges after rerouting round 1
   Completing 100% with 0 violations.
   [WARNING DRT-9950] 45 violations lie between ports or fixed metal and a notch of the die ...
   ECO: after, func, slow: hold WNS 0.249 ns, TNS 0.000 ns; setup WNS 0.113 ns
   ECO: after, func, fast: hold WNS 0.051 ns, TNS 0.000 ns; setup WNS 2.027 ns
   ECO: after, shift, fast: hold WNS 0.051 ns, TNS 0.000 ns; setup WNS 18.804 ns

The router's 90 remaining markers (two a pin) are the 45 at the notch edge's symbol
stream pins that earlier releases show too (run r34).

The worst setup path runs from ``u_viterbi_core.issue_step[0]`` to
``u_viterbi_core.u_branch_metric.branch[28]`` (+0.113 ns). A one-size NAND2 drives
130 fF and a two-size rebuffer 160 fF of wire on it, where the Viterbi core's logic
now spreads wider. The target is met, so no repair was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r45)
     - Release 3.0 (r47)
   * - Setup slack, func, slow, typical, fast
     - +0.389, +1.702, +2.164 ns
     - +0.113, +1.497, +2.026 ns
   * - Hold slack, worst (func and shift, fast)
     - +0.047 ns
     - +0.051 ns
   * - Output hold, fast
     - +0.206 ns (``hreadyout``)
     - +0.186 ns (``hrdata[14]``)
   * - Power on the workload, typical corner
     - 21.85 mW
     - 22.06 mW (clock 5.45, registers 10.21, SRAM 3.51, logic 2.89, leakage 0.06)
   * - Static IR drop, VDD and VSS
     - 0.066%, 0.044%
     - 0.044%, 0.039%
   * - Clock skew, port skew
     - 0.235, 0.075 ns
     - 0.261, 0.125 ns
   * - Stage spread (limit 2.143 ns)
     - 0.857 ns
     - 0.895 ns
   * - Standard cells after synthesis, placed cells
     - 31,258 (changed RTL); 39,736
     - 31,533; 40,202 (792 spare and tie cells among them)
   * - Cell area
     - 738,729 um2
     - 743,552 um2
   * - Wire length
     - 2.8148 m
     - 2.8089 m
   * - Scan chains
     - 8 of 857 flops
     - 8, longest 864 flops
   * - Spares free, farthest register from a free spare
     - 570, 606.2 um
     - 612, 290.2 um (tie-high cell; 289.9 um for the gates and flip-flops; bound 320 um)
   * - Coverage, lines and branches
     - 99.18%, 97.63%
     - 99.41%, 97.89%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 9, 23, 109, 111)

The control unit is placed around the notch's inner corner (median register at
1,019.3, 742.8 um), where releases 2.0 to 2.2 placed it beside its AHB-Lite pins in
the south-east region. The hclk paths keep over 2 ns of setup slack.

Integration trial
-----------------

``make integration_trial`` in the same clone placed the views in the stand-in chip with
its clk at 140 MHz and passed in 143 s. The chip-side slack of each interface at its
worst pin, with the chip constraints as they stand:

.. code-block:: text

   corner           interface       check   2.2 (r45)                 3.0 (r47)
   fast_1p32V_m40C  AHB-Lite        hold    0.117 hrdata[3]           0.162 hrdata[19]
   fast_1p32V_m40C  AHB-Lite        setup  13.791 haddr[5]           13.840 htrans[1]
   fast_1p32V_m40C  decoded stream  hold    0.158 m_axis_tready       0.170 m_axis_tdata[10]
   fast_1p32V_m40C  decoded stream  setup   5.875 m_axis_tready       5.665 m_axis_tready
   fast_1p32V_m40C  reset           hold    0.214 hresetn             0.431 hresetn
   fast_1p32V_m40C  reset           setup   6.425 rst_n               6.470 rst_n
   fast_1p32V_m40C  scan            hold    0.213 scan_in[2]          0.277 scan_in[2]
   fast_1p32V_m40C  scan            setup   5.845 scan_out[6]         5.879 scan_out[7]
   fast_1p32V_m40C  symbol stream   hold    0.201 s_axis_tdata[4]     0.200 s_axis_tdata[3]
   fast_1p32V_m40C  symbol stream   setup   5.516 s_axis_tvalid       5.502 s_axis_tvalid
   slow_1p08V_125C  AHB-Lite        hold    1.234 hready              1.154 haddr[3]
   slow_1p08V_125C  AHB-Lite        setup  10.043 haddr[5]            9.971 haddr[3]
   slow_1p08V_125C  decoded stream  hold    0.507 m_axis_tdata[7]     0.406 m_axis_tdata[10]
   slow_1p08V_125C  decoded stream  setup   4.252 m_axis_tready       3.644 m_axis_tready
   slow_1p08V_125C  reset           hold    1.183 hresetn             1.840 hresetn
   slow_1p08V_125C  reset           setup   5.818 rst_n               5.775 rst_n
   slow_1p08V_125C  scan            hold    0.711 scan_out[1]         0.861 scan_out[6]
   slow_1p08V_125C  scan            setup   4.014 scan_out[2]         4.063 scan_out[7]
   slow_1p08V_125C  symbol stream   hold    0.528 s_axis_tdata[4]     0.607 s_axis_tdata[3]
   slow_1p08V_125C  symbol stream   setup   3.534 s_axis_tvalid       3.274 s_axis_tvalid

The flat timing of the chip with the block's netlist and SPEF passed at both corners,
and the model agreed with it within 0.117 ns at the slow corner and 0.081 ns at the
fast one, against the 0.15 ns allowed. The flat check
counted 676 drivers without full parasitics, 612 of them spare-cell outputs, none with
loads.

Metal-only trial
----------------

``make metal_change_trial`` on this layout (in the working checkout) first failed the
frozen check, which freezes Metal1 in the trial: ``layer/Metal1 fail 1 changes:
u_control.u_register_file.message_base_b[7] (Via1_YY new at 1113.66 732.06)``. The
trial connects the spare NAND gate of group 32 to that register output, and in this
layout the router reached the register's pin with a new via. The trial's ``except``
list now names the net as well as the NAND's output net, and the rerun passed
``frozen`` (9 of 9 items), ``routing`` and ``antenna``.

Not run or not checked
----------------------

The release was not signed off at the 115 MHz grade's period. The integration notes'
figures were measured on this layout, and the checks of the views ran in the record
run as part of ``make views``.
