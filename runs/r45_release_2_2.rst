r45: release 2.2
================

Release 2.2 is release 2.1 with FRAMES_DROPPED and CRC_FAILURES saturating at 0xFFFF,
made as a metal-only change through 42 of its spare gates (runs r42 to r44). Its layout
and figures come from ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit b48e739 with an empty build folder and the locked limits beside it. The
target rebuilt release 2.1's layout from commit 87adc56 (DEF and GDS with run r41's
sums), ran the change stage on it, synthesized the changed RTL for the equivalence
check, built the views, ran the sign-off command and then the project's own checks.
The recorded figures, ``runs/signoff.csv``, were committed with this record and the
documents as commit 897f343, the release, after commit 6a652ff, which changes only the
layout picture. ``signoff run signoff/nav_decoder.toml --release`` ran in the same clone
on 897f343 and the same layout, with its own ``--out``, and passed all 32 checks in 33
minutes, the recorded figures among them.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   start: PASS, DEF and GDS of commit 87adc56 carry the release's SHA-256 sums
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  coverage     6 of 6 items passed, 222 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  frozen       8 of 8 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  equiv        6 of 6 items passed, 840 s
   PASS  lvs          11 of 11 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2124 s
   PASS  rtl          7 of 7 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 3355 s
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31258
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.3873e+05 wire_length_um=2.8148e+06
     power_mw=21.852 period_ns=7.142 setup_slack_ns=0.38932 hold_slack_ns=0.047431
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: levels, faults, record
   Spread: 0.857 ns, from stage 4 (6.378 ns) to stage 3 (7.236 ns), limit 2.143 ns
   Register fanout: 4464 registers, worst 24 loads, 0 over the limit of 24
   Four-state: 968 samples, 0 with an unknown control output
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Spare cells: PASS
   GDS compare: PASS, 9 metal and via layers differ, and every base layer, cell placement and cell is equal
   Scan shift: 8 chains, longest 857 flops, 3428 shift cycles
   Scan shift: PASS

   signoff run ... --release (commit 897f343):
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1588 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1957 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nav_decoder: 32 passed; not applicable: levels, faults

The frozen check compared the changed layout with release 2.1's DEF as make rebuilt it:
base layers, pins, outline, clock tree and the supply grid's layers unchanged, no cell
added, removed, resized or moved, 99 nets rerouted, and no ``except``. ``equiv``
proved the changed layout's netlist equal to the changed RTL's synthesis
(``synth_cells`` 31,258, where release 2.1's synthesis gave 31,296) and ``rtl`` to the
changed RTL, with the counter registers under their names. The bench ran 12 runs, one
of them ``padding_and_errors`` followed by ``counters``, which takes FRAMES_DROPPED to
0xFFFF by traffic, and ``gatesim`` ran the same runs on the synthesized and the final
netlists from three random start states and all ones. Coverage is 99.18% of lines and
97.63% of branches, and 28 of 30 mutants (18 of 20 in control logic) were caught, the
survivors being those of run r41. The DRC ran the kit's main and extra rules (862 rules,
0 markers). The whole target took 94 minutes, the sign-off command about an hour of them and
the stricter antenna deck 26 minutes.

The layout
----------

The clean clone's changed layout has the SHA-256 sums of the working build's (run r43):

.. code-block:: text

   83fb999010f0cd1ff43b23f7784916414d99821c4674aab327f905677e52939d  6_final.def
   5765a7f9d0d9df68684d5f4cf3afbbb34321b19fa2ce41f76afae99290aa5aeb  6_final.gds

``make gds_compare`` compared it with release 2.1's GDS:

.. code-block:: text

   Layer                      GDS  Kind    Shapes A   Shapes B   Only A   Only B    XOR um2
   Metal1.drawing           8/0    metal  6,004,099  6,004,139       17       57      0.000
   Metal2.drawing          10/0    metal  3,130,061  3,130,288      279      506    161.117
   Via1.drawing            19/0    via    2,118,943  2,118,983       17       57      2.301
   Via2.drawing            29/0    via    1,080,067  1,080,189       77      199      9.829
   Metal3.drawing          30/0    metal  1,295,548  1,295,979      159      590    751.206
   Via3.drawing            49/0    via      559,728    559,864        9      145      5.559
   Metal4.drawing          50/0    metal    157,735    158,224       32      521   1637.831
   Via4.drawing            66/0    via      325,206    325,344        4      142      5.271
   Metal5.drawing          67/0    metal     60,124     60,370        8      254   1068.151

The change timing (``make change_timing``) gave the figures of run r43: setup into the
counters +0.611 ns at the slow corner against +2.549 ns before, the block's worst setup
+0.380 ns in the project's extraction before and after, and hold unchanged but for the
shift mode's fast corner (+0.049 to +0.047 ns, also the sign-off's worst hold).

The spare-cell report of the changed layout, on its database with the change's record:

.. code-block:: text

   master              found   plan   used   free
   sg13g2_nand2_1         72     72     10     62
   sg13g2_nor2_1          72     72     10     62
   sg13g2_inv_1           72     72     10     62
   sg13g2_a21oi_1         36     36      4     32
   sg13g2_o21ai_1         36     36      2     34
   sg13g2_xnor2_1         36     36      2     34
   sg13g2_mux2_1          36     36      4     32
   Registers beyond the bound of 320 um from a free spare: 7, reported and not counted on a changed layout
     sg13g2_inv_1: u_control.u_clk_access.code_write_data[63]$_DFFE_PP_ at (2020.56, 795.69) is 606.2 um from spare_g22_inv_1_1
   Spare cells: PASS

Six more types lie between 386.7 um (XNOR2) and 450.8 um (NAND2) from some register of
the control unit or the frame controller; the flip-flops, XOR2, buffers and tie-high
cells keep release 2.1's figures.

Release 2.1 figures against release 2.2
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r41)
     - Release 2.2 (r45)
   * - Setup slack, func, slow, typical, fast
     - +0.389, +1.702, +2.165 ns
     - +0.389, +1.702, +2.164 ns
   * - Hold slack, worst
     - +0.049 ns (shift, fast)
     - +0.047 ns (shift, fast)
   * - Output hold, fast
     - +0.202 ns
     - +0.206 ns (``hreadyout``)
   * - Power on the workload, typical corner
     - 21.849 mW
     - 21.852 mW
   * - Stage spread, limit 2.143 ns
     - 0.860 ns
     - 0.857 ns
   * - IR drop, VDD and VSS
     - 0.066%, 0.044%
     - 0.066%, 0.044%
   * - Clock skew, port skew
     - 0.235, 0.074 ns
     - 0.235, 0.075 ns
   * - Wire length
     - 2.8006 m
     - 2.8148 m
   * - Cell area, placed cells
     - 738,729 um2, 39,736
     - 738,729 um2, 39,736

Integration trial
-----------------

``make integration_trial`` in the same clone placed the views in the stand-in chip with
its clk at 140 MHz and passed in 153 s. The chip-side slack of each interface, with the
chip constraints as they stand, against release 2.1's (run r41):

.. code-block:: text

   corner           interface       check   2.1 (r41)                 2.2 (r45)                 change
   fast_1p32V_m40C  AHB-Lite        hold    0.135 hreadyout          0.117 hrdata[3]        -0.018
   fast_1p32V_m40C  AHB-Lite        setup  13.816 haddr[5]          13.791 haddr[5]         -0.025
   fast_1p32V_m40C  decoded stream  hold    0.149 m_axis_tready      0.158 m_axis_tready    +0.009
   fast_1p32V_m40C  decoded stream  setup   5.876 m_axis_tready      5.875 m_axis_tready    -0.001
   fast_1p32V_m40C  reset           hold    0.203 hresetn            0.214 hresetn          +0.011
   fast_1p32V_m40C  reset           setup   6.489 rst_n              6.425 rst_n            -0.064
   fast_1p32V_m40C  scan            hold    0.169 scan_in[2]         0.213 scan_in[2]       +0.044
   fast_1p32V_m40C  scan            setup   5.843 scan_out[2]        5.845 scan_out[6]      +0.002
   fast_1p32V_m40C  symbol stream   hold    0.185 s_axis_tdata[11]   0.201 s_axis_tdata[4]  +0.016
   fast_1p32V_m40C  symbol stream   setup   5.525 s_axis_tvalid      5.516 s_axis_tvalid    -0.009
   slow_1p08V_125C  AHB-Lite        hold    1.183 hwdata[10]         1.234 hready           +0.051
   slow_1p08V_125C  AHB-Lite        setup  10.100 haddr[5]          10.043 haddr[5]         -0.057
   slow_1p08V_125C  decoded stream  hold    0.529 m_axis_tready      0.507 m_axis_tdata[7]  -0.022
   slow_1p08V_125C  decoded stream  setup   4.261 m_axis_tready      4.252 m_axis_tready    -0.009
   slow_1p08V_125C  reset           hold    1.164 hresetn            1.183 hresetn          +0.019
   slow_1p08V_125C  reset           setup   5.972 rst_n              5.818 rst_n            -0.154
   slow_1p08V_125C  scan            hold    0.608 scan_in[2]         0.711 scan_out[1]      +0.103
   slow_1p08V_125C  scan            setup   3.921 scan_out[2]        4.014 scan_out[2]      +0.093
   slow_1p08V_125C  symbol stream   hold    0.498 s_axis_tdata[0]    0.528 s_axis_tdata[4]  +0.030
   slow_1p08V_125C  symbol stream   setup   3.520 s_axis_tvalid      3.534 s_axis_tvalid    +0.014

The flat check of the stand-in chip counted 636 drivers without full parasitics, 572
of them spare-cell outputs, none with a load. In release 2.1 it counted 676 (run r41).
The difference is the change: 612 spares had open outputs there, and 570 free spares
and two tie cells whose loads the change took have them here. The other 64 were already
counted in release 2.0 (run r39).

Gating proof
------------

``make gating_proof`` in the same clone, on the RTL of the release:

.. code-block:: text

   control: PROVED (1 s, 203 latches, 1867 and gates assuming output_events_with_sent; ...)
   traceback: PROVED (99 s, 148 latches, 1781 and gates; ...)
   GATING PROOF PASS: 15 of 15 units and properties proved, units equal to release 961e9ed with
     saturating_counters.patch

Older releases
--------------

``signoff lock`` passed on the commits of releases 1.2 (9a3acc7), 2.0 (4b4f5d5) and 2.1
(87adc56) with the locked limits beside them. ``make eco THREADS=4`` rebuilt the routed
layouts of release 2.0 (4 min 41 s) and release 1.2 (5 min 27 s) in clean clones of
their commits, both ending with exit status 0; their sign-off was not run again.
Release 2.1's commit rebuilt run r41's DEF and GDS sums in ``make start_layout``, in the
working build (run r43) and in this run's clean clone.

Not checked
-----------

Scan capture patterns were not made for the changed netlist. ``crc_counter`` by
traffic ran in run r42 (``make bench_long``) and not in this run. The GDS comparison
does not compare net names.
