r39: release 2.0
================

Release 2.0 is commit 4b4f5d5, the 140 MHz grade. Its layout and figures come from
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 4819174,
with an empty build folder. The recorded figures, ``runs/signoff.csv``, were then
committed as 4b4f5d5 on top of the records of runs r37 and r38, which change no input
of the sign-off, and ``signoff run signoff/nav_decoder.toml --release`` ran in the same
clone on that commit and the same layout, with its own ``--out``.

The RTL, pins, outline, macro positions and the clock tree's structure are those of
release 1.2. What changed is the clk period (7.142 ns, commit 6abf9c8) and the layout
settings at the notch's inner corner (run r38).

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   ECO: after, func, slow: hold WNS 0.172 ns, TNS 0.000 ns; setup WNS 0.370 ns
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  coverage     6 of 6 items passed, 191 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  gatesim      24 of 24 items passed, 915 s
   PASS  lvs          11 of 11 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  mutants      2 of 2 items passed, 2141 s
   PASS  rtl          7 of 7 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 3569 s
           ran 862 KLayout rules
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4 synth_cells=31296
     die_area_um2=4.2271e+06 core_area_um2=4.1358e+06 cell_area_um2=7.2649e+05 wire_length_um=2.79e+06
     power_mw=21.735 period_ns=7.142 setup_slack_ns=0.37239 hold_slack_ns=0.052562
   SIGNOFF PASS nav_decoder: 29 passed; not applicable: lock, frozen, levels, faults, record
   Spread: 0.822 ns, from stage 4 (6.327 ns) to stage 3 (7.149 ns), limit 2.143 ns
   Register fanout: 4464 registers, worst 24 loads, 0 over the limit of 24
   Scan shift: 8 chains, longest 857 flops, 3428 shift cycles
   Scan shift: PASS
   Four-state: 968 samples, 0 with an unknown control output
   Four-state: PASS
   Antenna strict: deck finished in 1437 s with status 0
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Antenna strict: PASS, every marker at a ratio of 220 or less

   signoff run ... --release:
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1291 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=21.735 period_ns=7.142 setup_slack_ns=0.37239 hold_slack_ns=0.052562
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

The lock check was not applicable in the recorded run, because the clean clone had no
locked copy beside it. A link to it was added before the release run, where the lock
check ran (``signoff lock`` on the clone: LOCK PASS). The clean clone's routed DEF
equals byte for byte the one that ``make eco`` built in the working checkout (run
r38), so the layout repeats at 8 threads. The flow took 4.5 minutes from synthesis
to the ECO's DEF, the sign-off run 60 minutes, most of it the DRC deck with the
kit's extra rules, and the whole target 94 minutes with the own checks. The release
run took 30 minutes.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r36), 8.695 ns
     - Release 2.0, 7.142 ns
   * - Setup slack, func, slow, typical, fast
     - +1.116, +3.165, +3.659 ns
     - +0.372, +1.750, +2.190 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.050 ns
     - +0.053 ns
   * - Output hold, worst, fast
     - +0.155 ns (``hrdata[2]``)
     - +0.191 ns (``m_axis_tdata[7]``)
   * - Power, workload, typical corner
     - 18.09 mW
     - 21.73 mW (clock 5.23, registers 10.15, SRAM 3.51, logic 2.84, leakage 0.06)
   * - Clock skew, port skew
     - 0.303, 0.102 ns
     - 0.271, 0.114 ns
   * - Static IR drop, VDD and VSS
     - 0.031%, 0.030%
     - 0.342%, 0.042%
   * - Stage spread (limit)
     - 1.941 ns (2.61 ns)
     - 0.822 ns (2.143 ns)
   * - Standard cells after synthesis
     - 31,403
     - 31,296
   * - Cell area, wire length
     - 726,201 um2, 2,794,249 um
     - 726,488 um2, 2,790,009 um
   * - Components, LVS nets
     - 122,371, 39,625
     - 121,740, 39,407
   * - Coverage, lines and branches
     - 99.2%, 97.6%
     - 99.2%, 97.6%
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90% (survivors 9, 23, 108, 110, as before)

The worst VDD drop, 4.1 mV, is at the clock tree's root buffer ``clkbuf_0_clk`` at
(1,114, 666) um, between two TopMetal1 straps, where release 1.2 had no such buffer.
It is a tenth of the block's 1% share of the limit.

The LEF's 190 pins equal release 1.2's in shape, layer, direction and use; only the
antenna areas and the obstructions follow the new routing.

Path classes and the SRAM clock advance
---------------------------------------

``make path_classes`` on the release layout and the recorded run's parasitics
(``ANALYSIS_SIGNOFF`` set to that run's folder) gives every class of run r37 a positive
worst slack at the slow corner. The worst path of the release is now an SRAM read:

.. code-block:: text

   clock clk 7.142 ns, endpoints read below 1.500 ns: 765
   worst 0.372 ns, total 0.000 ns
   class sram_read      worst 0.372 ns   (u_ldpc_core.u_code1.u_macro read data)
   class traceback      worst 0.591 ns
   class edge_fetch     worst 0.659 ns
   class sram_input     worst 0.677 ns
   class stage6         worst 0.689 ns
   class stage1         worst 0.725 ns
   class stage2         worst 1.263 ns   (-0.437 ns in r37)
   Least period with both sides met: 6.620 ns, at an advance of 1.13 ns (read +0.527,
     input setup +0.522, fast hold +0.117 at 7.142 ns)
   Worst input hold, fast now: +0.056 ns at u_viterbi_core.u_trace.u_macro/A_CLK (trace)

The flow kept the least advance of 1 ns (0.975 to 1.097 ns over the twelve clock pins
at the slow corner in this extraction). With the paths of this layout the read and
input sides of the memories would both fit down to 6.62 ns, where r37 found 7.26 ns on
release 1.2's paths, because the repair at the new period shortened the code memory's
address cone.

The integration trial
---------------------

``make integration_trial THREADS=4`` ran in the same clone on the views and sign-off
run of this release, with the stand-in chip's clk at 140 MHz from the design
description, and passed in 148 s. The chip's detailed route ended with 0 violations,
every layout and supply check passed, and the model with the chip's derates differs
from the block's netlist by up to 0.048 ns (slow) and 0.023 ns (fast), against the
limit of 0.15 ns. The chip's worst slack at each interface, timed with the model, against
release 1.2's trial (r36):

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Slow, 1.2
     - Slow, 2.0
     - Fast, 1.2
     - Fast, 2.0
   * - Symbol stream, setup
     - 5.393
     - 3.451
     - 7.203
     - 5.497
   * - Symbol stream, hold
     - 0.640
     - 0.473
     - 0.211
     - 0.196
   * - Decoded stream, setup
     - 5.307
     - 4.237
     - 7.274
     - 5.860
   * - Decoded stream, hold
     - 0.411
     - 0.490
     - 0.134
     - 0.117
   * - AHB-Lite, setup
     - 9.885
     - 9.920
     - 13.802
     - 13.752
   * - AHB-Lite, hold
     - 1.130
     - 1.162
     - 0.086
     - 0.123
   * - Reset, setup
     - 7.290
     - 5.780
     - 7.937
     - 6.415
   * - Reset, hold
     - 1.357
     - 1.166
     - 0.222
     - 0.205
   * - Scan, setup
     - 5.503
     - 4.052
     - 7.423
     - 5.874
   * - Scan, hold
     - 0.624
     - 0.651
     - 0.198
     - 0.202

All figures are in ns. The clk interfaces lose 1.1 to 1.9 ns of setup, near the period's
change of 1.55 ns, and AHB-Lite, on hclk, keeps its slack. No slack is negative.

Other checks of this release
----------------------------

- ``make gating_proof`` on the RTL of this release, which is release 1.2's, in the
  working checkout at commit 2bae97b: GATING PROOF PASS, 15 of 15 units and
  properties proved equal to release 961e9ed, in under 2 minutes on 4 jobs.
- ``.ci/run`` on a clean clone of commit 7702095 with an empty environment apart from
  PATH: CI: PASS in 642 s (period check, model, unit benches, mutant proofs, bench,
  coverage, placement, floorplan check, equivalence, early sign-off, mutants), and on
  a clean clone of commit 9236dbc, which adds this record and the documents: CI: PASS
  in 608 s.
- Release 1.2 stays signable from its commit: its limits file and testbench equal the
  locked ones (``signoff lock`` in a checkout of 9a3acc7: LOCK PASS), and the locked
  ``period_ns`` of 8.695 ns is the longest period that the limits admit.

Not run in this release: the kit's DRC with the extra rules in the release run, which
the command leaves out for a block of over 10,000 cells (the recorded run read them
all), and a second mutant draw.
