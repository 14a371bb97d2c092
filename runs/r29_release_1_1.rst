r29: release 1.1
================

Release 1.1 is commit 988055c. Its layout and figures come from ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 9facd8a, with an empty build
folder and 8 threads. The recorded figures, ``runs/signoff.csv``, were then committed
as 988055c, which changes nothing else, and ``signoff run signoff/nav_decoder.toml
--release``, which allows nothing open, ran in the same clone on that commit and the
same layout. The working tree stayed clean apart from the recorded file.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   Global route check: 0 tracks of overflow on 0 gcell edges after the incremental routes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  power        4 of 4 items passed, 519 s
   PASS  lvs          11 of 11 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1475 s
   PASS  routing      6 of 6 items passed, 1605 s
   PASS  mutants      2 of 2 items passed, 1676 s
   PASS  rtl          7 of 7 items passed, 1738 s
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31403
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.2617e+05 wire_length_um=2.7942e+06
     power_mw=18.089 period_ns=8.695 setup_slack_ns=1.1164 hold_slack_ns=0.049895
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, levels, faults, record
   Spread: 1.941 ns, from stage 4 (6.618 ns) to stage 2 (8.559 ns), limit 2.608 ns
   Stage balance: PASS
   Register fanout: 4466 registers, worst 24 loads, 0 over the limit of 24
   Scan shift: 8 chains, longest 858 flops, 3432 shift cycles
   Scan shift: PASS
   Four-state: 968 samples, 0 with an unknown control output
   Four-state: PASS
   Antenna strict: 0 markers on 0 gates over the limit of 200

   signoff run ... --release:
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.089 period_ns=8.695 setup_slack_ns=1.1164 hold_slack_ns=0.049895
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

The flow from synthesis to the GDS after the hold ECO took about 4 minutes, the
hand-off views 5, the sign-off run 29, the project's own checks 25 (most of it the
stricter antenna deck) and the release run, which overlapped the own checks, 33.

The LEF's pin shapes were compared with release 1.0's LEF (commit 961e9ed) pin by
pin, all 190 pins and their ports, and are equal. The floorplan check holds the
outline and every pin to the fixed pin table; it passed in the continuous-integration
run on commit 78ba995, whose placement this layout shares.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r23)
     - Release 1.1
   * - Power, workload, typical corner
     - 32.63 mW
     - 18.09 mW
   * - Clock, registers, SRAM, logic, leakage
     - 9.95, 17.13, 3.01, 2.55, 0.01 mW
     - 4.23, 8.51, 3.00, 2.34, 0.06 mW
   * - Setup slack, func, slow, typical, fast
     - +0.509, +2.798, +3.465 ns
     - +1.116, +3.165, +3.659 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.088 ns
     - +0.050 ns
   * - Clock skew, port skew
     - 0.535, 0.273 ns
     - 0.303, 0.102 ns
   * - clk arrival, mean, slow and fast
     - 3.4 and 1.4 ns
     - 2.01 and 0.84 ns
   * - Static IR drop, VDD and VSS
     - 0.070%, 0.045%
     - 0.031%, 0.030%
   * - Stage spread
     - 1.491 ns
     - 1.941 ns
   * - Cells after synthesis, cell area
     - 32,583, 764,290 um2
     - 31,403, 726,172 um2
   * - Wire length
     - 2,767,690 um
     - 2,794,219 um
   * - Coverage, lines and branches
     - 99.2%, 98.0%
     - 99.2%, 97.6%
   * - Mutants, all and control
     - 93.3%, 90%
     - 86.7%, 90%

The stage spread grew with the shorter tree, whose SRAM clock pins now run on a tree
of their own, and stays within the limit. Power includes the decap cells' leakage,
which is most of the 0.06 mW of leakage, since ``power/instances.tsv`` lists the
decap cells.

Survivors
---------

The mutant draw changed with the gated RTL. Four of the 30 and two of the 20 in
control logic survive:

.. code-block:: text

   survivor 9 (all): rtl/viterbi_core.sv:173: u_viterbi_core.frame_type[2] stuck at 1 in 'TYPE_FNAV: begin'
   survivor 12 (all): rtl/traceback.sv:88: u_viterbi_core.u_traceback.read_pending is never reset
   survivor 13 (all): rtl/output_stream.sv:291: u_output_stream.bit_step inverted in '(group_count == 4'd1) & bit_step'
   survivor 23 (all): rtl/ldpc_core.sv:493: the case match for 'if (ldpc_start) begin' stuck at 1
   survivor 108 (control): rtl/bank_scheduler.sv:126: 'read_least[b][i] & write_least[b][k - i]' stuck at 1
   survivor 110 (control): rtl/check_node_lane.sv:537: u_ldpc_core.u_lane3.stage2_valid stuck at 1 ...

Survivors 9, 13, 108 and 110 are the four of run r16 under their new numbers. 12 and
23 are new in the draw. The testbench is locked, so no test was added for any of
them.

Not checked
-----------

The release run keeps ``extra_rules = false``, and the kit's extra DRC rules were
not run on this layout. Density is the chip's, since the block is not filled with
metal. The integration trial of these views is run r30.
