r36: release 1.2
================

Release 1.2 is commit 9a3acc7. Its layout and figures come from ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3e51242, with an empty build
folder and 8 threads. The recorded figures, ``runs/signoff.csv``, were then committed
as 9a3acc7, which changes nothing else, and ``signoff run signoff/nav_decoder.toml
--release`` ran in the same clone on that commit and the same layout. The sign-off
configuration now keeps the kit's extra DRC rules on (run r34), so the recorded run
read the layout against all 862 rules. The release run read the 590 main rules only,
because the command leaves the extra ones out of a release of a block of over 10,000
cells.

The RTL is that of release 1.1. What changed is the testbench (runs r31 and r35),
the proofs of the mutants that no test can reach (r32), the proof of the clock gating
against release 1.0 (r33), the hold ECO's output margin and the sign-off's DRC rules
(r34).

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   ECO: round 1, 95 endpoints under their hold margin (0.05 ns, 0.16 ns at outputs)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  lvs          11 of 11 items passed, 2131 s
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  mutants      2 of 2 items passed, 2297 s
   PASS  rtl          7 of 7 items passed, 2349 s
   PASS  drc          3 of 3 items passed, 3396 s
           ran 862 KLayout rules
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31403
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.262e+05 wire_length_um=2.7942e+06
     power_mw=18.089 period_ns=8.695 setup_slack_ns=1.1164 hold_slack_ns=0.049895
   SIGNOFF PASS nav_decoder: 30 passed; not applicable: frozen, levels, faults, record
   Spread: 1.941 ns, from stage 4 (6.618 ns) to stage 2 (8.559 ns), limit 2.608 ns
   Register fanout: 4466 registers, worst 24 loads, 0 over the limit of 24
   Scan shift: 8 chains, longest 858 flops, 3432 shift cycles
   Scan shift: PASS
   Four-state: 968 samples, 0 with an unknown control output
   Four-state: PASS
   Antenna strict: deck finished in 1417 s with status 0
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Antenna strict: PASS, every marker at a ratio of 220 or less

   signoff run ... --release:
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1205 s
           ran 590 KLayout rules
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.089 period_ns=8.695 setup_slack_ns=1.1164 hold_slack_ns=0.049895
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

The flow from synthesis to the ECO's GDS took about 5 minutes and the views 5. The
sign-off run took 57 minutes, most of it the drc check with the extra rules. The routed DEF of the clean clone equals, byte for byte, the one that
``make eco`` built in the working checkout from the same flow, so the layout repeats
at 8 threads.

Against release 1.1
-------------------

The layout differs from release 1.1's only where the hold ECO pads the outputs to its
new margin. Leaving out fill and decap cells, 12 instances of release 1.1 are not in
this layout under the same name and master, and 14 of this layout are not in release
1.1's: a few hold delay cells changed size (``sg13g2_buf_1`` and
``sg13g2_dlygate4sd1_1``), two were added, and three launch delay cells of the shift
pass took other names. Release 1.1 had 122,372 components, this layout 122,371. The LEF, the netlist's pin list and every SDC of the
views equal release 1.1's. The Liberty models of both corners changed in their
output arcs and load indices, and were rebuilt into ``views/`` before the run
([[rebuilt]] 8 of 8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29)
     - Release 1.2
   * - Power, workload, typical corner
     - 18.09 mW
     - 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06)
   * - Setup slack, func, slow, typical, fast
     - +1.116, +3.165, +3.659 ns
     - +1.116, +3.165, +3.659 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.050 ns
     - +0.050 ns
   * - Output hold, worst, fast
     - +0.148 ns (``hrdata[8]``)
     - +0.155 ns (``hrdata[2]``)
   * - Clock skew, port skew
     - 0.303, 0.102 ns
     - 0.303, 0.102 ns
   * - Static IR drop, VDD and VSS
     - 0.031%, 0.030%
     - 0.031%, 0.030%
   * - Cell area, wire length
     - 726,172 um2, 2,794,219 um
     - 726,201 um2, 2,794,249 um
   * - DRC rules read
     - main rules (590)
     - main and extra rules (862), 0 markers
   * - Coverage, lines and branches
     - 99.2%, 97.6%
     - 99.2%, 97.6%
   * - Mutants, all and control
     - 86.7%, 90%
     - 93.3%, 90%
   * - Mutants with ``--seed 2``, all and control (a probe, r35)
     - 73.3%, 95%
     - 96.7%, 100%
   * - Testbench, twelve runs
     - 22.6 s
     - 17.9 s of simulation in the sign-off's bench check

Survivors
---------

Four of the 30 mutants survive, and two of the 20 in control logic:

.. code-block:: text

   survivor 9 (all): rtl/viterbi_core.sv:173: u_viterbi_core.frame_type[2] stuck at 1 in 'TYPE_FNAV: begin'
   survivor 23 (all): rtl/ldpc_core.sv:493: the case match for 'if (ldpc_start) begin' stuck at 1
   survivor 108 (control): rtl/bank_scheduler.sv:126: 'read_least[b][i] & write_least[b][k - i]' stuck at 1
   survivor 110 (control): rtl/check_node_lane.sv:537: u_ldpc_core.u_lane3.stage2_valid stuck at 1 ...

Survivor 12 is now caught by the ``clk_reset`` run and 13 by the decoded stream's
timing check (r31). None of the four that remain changes an output for an input that
the specification defines. 9 changes only the length of a frame type that never
reaches the Viterbi core (r31). 23 needs a start that meets a busy core, 108 forces a
term that is read only when it is already 1, and 110 needs an idle step inside a row,
whose result the specification leaves undefined. ``make mutant_proofs`` proves the
last three on copies of the RTL, each beside a faulty case that the proof refutes
(r32). The sign-off's own proofs leave all four undecided.

The integration trial
---------------------

``make integration_trial THREADS=4`` ran in the same clone on the views and sign-off
run of this release, and passed in 173 s. The chip's detailed route ended with 0
violations, every layout and supply check passed, and every interface had positive
slack at both corners. The worst AHB-Lite hold at the fast corner is +0.086 ns at
``hreadyout`` (r30: +0.078 ns at ``hrdata[13]``), and the models differ from the
block's netlist by up to 0.083 ns (slow) and 0.064 ns (fast), against the check's
limit of 0.15 ns.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 965471c, the last but this record's wording,
with no HOME, passed every step in 557 s: the model tests 90 s, unit testbenches 30 s,
mutant proofs 15 s, testbench 36 s, coverage 37 s, placement 39 s, floorplan check
1 s, equivalence 12 s, early sign-off 44 s and mutants 253 s.

Not checked
-----------

Density is the chip's, since the block is not filled with metal. The SRAMs are black
boxes to the DRC decks. Gate-level runs of the extended testbench ran only as the
sign-off's gatesim check does, on the synthesized and final netlists with no delays.
