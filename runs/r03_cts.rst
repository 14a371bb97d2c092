r03: clock tree with the SRAM clock advance
===========================================

Same netlist and placement as r02. ``make cts`` builds the tree with
``flow/cts_prepare.tcl`` before and ``flow/cts_finish.tcl`` after the tree
builder, and ``scripts/clock_report.tcl`` records the figures in
``reports/.../clock_report.txt``.

Tree
----

The twelve SRAM clock pins are taken off the clk net before the tree, so the
tree builder balances the registers alone (leaf clusters of at most 8 sinks, a
skew limit of 0.2 ns). After the tree each memory gets one ``sg13g2_buf_8``
driving its clock pins from the tap of the clk tree, ahead of any clock gate and
with even inversion, whose predicted arrival lands nearest the aim. The
prediction is corrected from the arrival that each attempt measures.

The first aim was 1.0 ns ahead of the mean register arrival at the slow corner.
With the tree built and the constraints read again, each memory's own worst read
setup, input setup and input hold paths then set its advance: the advance moves
to share the read and input setup slacks equally, and never below what input
hold needs with the 0.1 ns margin at either corner (the fast corner's advance is
taken as the slow one scaled by the tree's delay ratio, 0.43).

.. code-block:: text

   macro                          advance read_setup input_setup hold_slow hold_fast aim
   u_check_store.u_check.u_macro    0.989      1.105       0.157     0.469     0.159 0.853
   u_ldpc_core.u_code0.u_macro      1.012      0.936       0.857     0.439     0.158 0.972
   u_ldpc_core.u_code1.u_macro      0.998      1.079       0.709     0.419     0.205 0.813
   u_llr_banks.u_bank0.u_macro      0.969      1.801       1.779     0.965     0.314 0.957
   u_llr_banks.u_bank1.u_macro      0.981      1.447       1.762     0.672     0.169 1.139
   u_llr_banks.u_bank2.u_macro      1.002      1.671       1.820     0.784     0.219 1.077
   u_llr_banks.u_bank3.u_macro      0.966      2.145       1.826     0.809     0.334 0.807
   u_viterbi_core.u_trace.u_macro   0.976      1.788       1.773     0.371     0.114 0.968

The input setup slack of ``u_check`` (0.157 ns at a 0.99 ns advance) is far
below the specification's estimate of over 6 ns: its write data come from the
lanes in the west channel, about 1 mm away.

Figures after the tree and repair (placement wires)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk insertion delay, mean (min to max)
     - 3.194 ns (3.134 to 3.295)
     - 1.367 ns (1.331 to 1.398)
   * - clk skew over 6,928 registers
     - 0.160 ns
     - 0.067 ns
   * - clk, gated registers (4,331) against free ones (2,597), mean
     - 3.194 against 3.194 ns
     - 1.373 against 1.358 ns
   * - hclk insertion delay, skew (304 registers)
     - 1.775 ns, 0.015 ns
     - 0.836 ns, 0.049 ns
   * - SRAM clock advance, per memory
     - 0.698 (u_code1) to 1.117 ns (u_bank1)
     - 0.263 to 0.444 ns

The clk tree has 2,316 buffers and up to 34 levels: its far ends in the L are
about 2.7 mm from the root, and its branches are padded to balance. The tree
builder reports the latency as 3.14 to 3.25 ns before repair.

Repair after the tree inserted 1,076 hold buffers (1,140 endpoints, the worst
-0.306 ns on a scan path into ``u_control.u_settings_crossing``), and its setup
pass ended at +0.81 ns by its own estimate.

Not met exactly: ``u_code1`` settled at 0.698 ns against an aim of 0.813 ns,
since no tap within 800 um lands closer.
