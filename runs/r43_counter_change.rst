r43: metal-only change of release 2.1
=====================================

Release 2.2 makes FRAMES_DROPPED and CRC_FAILURES saturate at 0xFFFF through 42 spare
gates of release 2.1's layout (specification, Metal-only change of release 2.2). This
record covers the change stage: ``make start_layout``, ``make change`` and
``make change_timing`` on 8 threads, on the working tree that became commits 1c19a60
and 069d203, and the trials of the spare choice that came before the final stage.

Start layout
------------

``make start_layout`` took the files of commit 87adc56 from git into the build folder
and ran the release's flow there in 4 minutes. The DEF and GDS carried run r41's sums.

.. code-block:: text

   start: files of commit 87adc56 in build/nav_decoder/start/source
   start: PASS, DEF and GDS of commit 87adc56 carry the release's SHA-256 sums

What the stage found
--------------------

.. code-block:: text

   Change: frames_dropped counts u_output_stream.frame_dropped; chain starts at _30561_/A, _30560_/B;
     kept: u_ldpc_core.jump$_DFFE_PP0P_/SCD
   Change: crc_failures counts u_output_stream.crc_failed; chain starts at _30530_/A, _30529_/B;
     kept: u_ldpc_core.first_iteration$_DFFE_PP1P_/SCD
   Change: spares from groups 32, 17, 23, 24, 16, 11, 33, nearest first
   Change: first choice, slowest path 2.743 ns
   Change: pass 6, 0 moves, slowest path 2.598 ns
   Change: 42 new nets, 95 nets to route

Each event net had the bit-0 XOR gate, the chain's first NAND gate and one scan data
input as its loads, as the plan expected. The detailed router left the 90 markers that
every routed layout of this outline shows at the notch edge and no other, and the
antenna check found no violation.

Choice of spares
----------------

The first stage gave each gate the free spare nearest to its drivers, from the
registers towards the chain, in the five groups that cover the plan. The counter paths
then kept 0.096 ns of setup slack at the slow corner, against 2.549 ns before the
change. The path ran from ``crc_failures[14]`` through an XNOR2 used as an inverter
(0.83 ns on 61 fF), four more one-size gates on wires of up to 500 um, and the 15
stages of the carry chain (2.8 ns). Each gate that was placed late took what was left
in the far groups.

Two changes followed from that path. The gates are now taken from the chain back to
the registers, each nearest to the pins that it drives, and then moved one at a time
while that shortens the slowest path of an estimate that weighs each wire by its
driver. The stage also takes two groups beyond the five that cover the plan, because
the five hold exactly the ten NOR2 gates that the change needs. Thirteen trials on the
same start, each timed as below, gave these slow-corner counter slacks. The first column is
the choice of the first stage, and the estimate was changed between trials, not tuned
on their results.

.. list-table::
   :header-rows: 1

   * - Choice, then moves by
     - Five groups
     - Six groups
     - Seven groups
   * - nearest to drivers, wire length
     - +0.096 ns
     -
     -
   * - nearest to drivers, squared wire length
     - +0.001 ns
     - -0.561 ns
     - +0.556 ns
   * - nearest to drivers, longest path in wire length
     - +0.007 ns
     - -0.661 ns
     - +0.202 ns
   * - nearest to drivers, slowest estimated path
     - +0.064 ns
     - -0.163 ns
     - -0.230 ns
   * - nearest to loads, slowest estimated path (final)
     - +0.075 ns
     - +0.114 ns
     - +0.611 ns

The spread shows that the estimate ranks choices only roughly: which far group holds a
gate of the slowest path decides most of it. The final stage keeps 0.611 ns, and no
trial had a better result.

Spares used
-----------

42 spares from seven groups: 10 NAND2, 4 AOI21 as NAND gates, 10 NOR2, 4 MUX2 as AND
gates, 10 inverters, 2 XNOR2 as inverters and 2 OAI21. The wire length of each new net
is the routed length that the stage records (``build/nav_decoder/change/spares_used.tsv``
and its ``.wires`` file): 1.8 um at least, 39.8 um median, 496.3 um at most and
6,472 um in all.

.. code-block:: text

   counter         gate         spare                 group  new net
   frames_dropped  n01          spare_g33_nand2_1_0    33     38.9 um
   crc_failures    n01          spare_g17_a21oi_1_0    17    451.4 um
   frames_dropped  n23          spare_g17_nand2_1_1    17    283.1 um
   crc_failures    n23          spare_g23_nand2_1_1    23    432.2 um
   frames_dropped  n45          spare_g11_nand2_1_1    11    254.3 um
   crc_failures    n45          spare_g32_nand2_1_0    32     39.8 um
   frames_dropped  n67          spare_g17_nand2_1_0    17    276.7 um
   crc_failures    n67          spare_g32_a21oi_1_0    32      7.2 um
   frames_dropped  a89          spare_g33_mux2_1_0     33     18.0 um
   crc_failures    a89          spare_g23_mux2_1_0     23     14.5 um
   frames_dropped  a1011        spare_g17_mux2_1_0     17    334.1 um
   crc_failures    a1011        spare_g32_mux2_1_0     32    428.3 um
   frames_dropped  i12          spare_g16_inv_1_0      16      3.1 um
   crc_failures    i12          spare_g23_inv_1_1      23      6.4 um
   frames_dropped  i13          spare_g16_inv_1_1      16      3.6 um
   crc_failures    i13          spare_g23_inv_1_0      23      2.3 um
   frames_dropped  i14          spare_g32_inv_1_0      32    158.3 um
   crc_failures    i14          spare_g24_inv_1_1      24      5.1 um
   frames_dropped  i15          spare_g17_xnor2_1_0    17     22.7 um
   crc_failures    i15          spare_g24_inv_1_0      24      2.3 um
   frames_dropped  r1213        spare_g16_nor2_1_1     16     42.3 um
   crc_failures    r1213        spare_g23_nor2_1_1     23    496.3 um
   frames_dropped  r1415        spare_g17_nor2_1_0     17    414.3 um
   crc_failures    r1415        spare_g24_nor2_1_1     24    269.8 um
   frames_dropped  p0_3         spare_g33_nor2_1_1     33      7.9 um
   crc_failures    p0_3         spare_g24_nor2_1_0     24     10.2 um
   frames_dropped  p4_7         spare_g33_nor2_1_0     33     10.7 um
   crc_failures    p4_7         spare_g32_nor2_1_1     32    312.3 um
   frames_dropped  m8_11        spare_g33_nand2_1_1    33    359.8 um
   crc_failures    m8_11        spare_g23_nand2_1_0    23    389.8 um
   frames_dropped  m12_15       spare_g16_nand2_1_1    16    407.4 um
   crc_failures    m12_15       spare_g32_nand2_1_1    32     43.7 um
   frames_dropped  m0_7         spare_g33_a21oi_1_0    33    313.7 um
   crc_failures    m0_7         spare_g24_a21oi_1_0    24    301.9 um
   frames_dropped  p8_15        spare_g17_nor2_1_1     17      1.8 um
   crc_failures    p8_15        spare_g32_nor2_1_0     32     22.0 um
   frames_dropped  m8_15        spare_g17_inv_1_0      17     10.1 um
   crc_failures    m8_15        spare_g32_xnor2_1_0    32     12.2 um
   frames_dropped  event_low    spare_g17_o21ai_1_0    17      8.5 um
   crc_failures    event_low    spare_g32_o21ai_1_0    32      8.4 um
   frames_dropped  event_gated  spare_g17_inv_1_1      17     69.2 um
   crc_failures    event_gated  spare_g32_inv_1_1      32    177.7 um

Timing before and after
-----------------------

``make change_timing`` extracted both layouts with the kit's rules and timed them in
both modes at three corners (``build/nav_decoder/change/change_timing.tsv``). The
counter columns are the worst slack into the 32 registers of FRAMES_DROPPED and
CRC_FAILURES.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Block setup, before and after (ns)
     - Block hold, before and after (ns)
     - Counter setup, before and after (ns)
     - Counter hold, before and after (ns)
   * - func, slow
     - +0.380, +0.380
     - +0.234, +0.236
     - +2.549, +0.611
     - +0.667, +0.788
   * - func, typical
     - +1.705, +1.704
     - +0.136, +0.135
     - +4.243, +3.123
     - +0.401, +0.470
   * - func, fast
     - +2.165, +2.165
     - +0.051, +0.052
     - +5.206, +4.520
     - +0.243, +0.285
   * - shift, slow
     - +17.633, +17.631
     - +0.234, +0.236
     - +35.407, +33.469
     - +0.667, +0.788
   * - shift, fast
     - +18.793, +18.792
     - +0.049, +0.047
     - +38.064, +37.378
     - +0.243, +0.285

The slowest counter path now starts at ``frames_dropped[5]`` (0.84 ns to its output on
123 fF) and runs through a NAND2 in group 11 (0.61 ns), a NOR2 and an AOI21 in group 33
(0.18 and 0.71 ns), the OAI21 and the inverter in group 17 (0.30 and 0.17 ns) into the
chain. The
block's worst setup path is elsewhere and did not move. Hold into the counters rose,
since every path into them now passes the tree or the two new gates before the chain.

Checks
------

``signoff run --only frozen`` against release 2.1's DEF passed with 8 of 8 items: base
layers, pins, outline, clock tree, and TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged. It counted no cell added, removed, resized or moved and 99 nets rerouted,
four more than the stage touched. ``make change_faults`` saw the start check fail
against other sums, and the stage stop on its own result. It stopped late there: on
the changed layout the query takes the gated event, whose two loads are the chain's
first gates, as the event net, chooses spares again and stops only when it comes to
create a net that exists (``Change: FAIL, net eco_frames_dropped_n01 exists
already``). A check that the event net is driven by a register would stop it at once,
and was not added after the release's layout had been recorded. A run of the stage on
4 threads gave the same DEF as on 8.

Not checked here
----------------

The full sign-off, the GDS comparison and the spare-cell report of this layout are in
the release's record (run r45). Scan capture patterns are not part of the block's
hand-off and were not made for the changed netlist.
