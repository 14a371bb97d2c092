Release notes
=============

nav_decoder is released as a hard block timed at the slow corner. Releases 1.0 to 1.2
are the 115 MHz grade (clk period 8.695 ns), and releases 2.0 to 3.0 the 140 MHz grade
(7.142 ns) of the same block.

Each release is a commit of this repository whose layout was built from an empty
build folder in a clean clone and signed off there, and its run record in ``runs/``
holds the commands, the report lines and the figures. The hand-off views of the latest
release are committed in ``views/``, and ``make views`` builds its GDS, netlist and
SPEF. You can rebuild every release from its commit. Release 2.2 rebuilds release
2.1's layout from its commit before it changes it, and its commit holds the stages
that do so.

Release 3.0
-----------

Release 3.0 mends two faults of the code access crossing that every earlier release
has (design review rows A1 and A2). A code access that the clk domain refuses, and
that ``rst_n`` cuts while the refusal is on its way to the hclk side, could end OKAY
with nothing done, and a refused write then moved CODE_ADDRESS on. ``hresetn``
cleared the access kind, code address and low word of a code access while the clk
domain could still take it, which could turn a write into a read of word 0 or, in
silicon, write a word that software did not write. The clk domain's error flag now
has no reset, and the clk domain reads hold registers that are loaded with the
request and never reset. The registers that software reads keep their reset values,
and every other behaviour is release 2.2's, the saturating counters included.

Software that repeats a code write on ERROR, as the interface description asks, now
loses no word of the code stream when ``rst_n`` cuts a refused write. The interface
description gives the outcome of an access that either reset cuts (Resets), and
corrects what it said about ``hresetn`` and the clk domain's settings.

The 46 hold flops could not be taken from the spare cells without a change of the
clock tree, so release 3.0 is a new layout of the mended RTL with release 2.2's
outline, pins, macro positions, spare-cell plan and flow. Its spare cells are all
free. The chip takes it in place of release 2.2, with a full mask set. Its commit is
34b38a9, and its records are runs r46 (mend and tests) and r47 (layout and sign-off).

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit fc913e9, and the release run on the commit that adds the recorded figures and
the documents (run r47).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r45)
     - Release 3.0 (r47)
   * - Setup slack, func, slow, typical, fast
     - +0.389, +1.702, +2.164 ns
     - +0.113, +1.497, +2.026 ns
   * - Hold slack, worst
     - +0.047 ns
     - +0.051 ns
   * - Output hold, fast
     - +0.206 ns
     - +0.186 ns
   * - Power on the workload, typical corner
     - 21.85 mW
     - 22.06 mW
   * - Static IR drop, VDD and VSS
     - 0.066%, 0.044%
     - 0.044%, 0.039%
   * - Clock skew, port skew
     - 0.235, 0.075 ns
     - 0.261, 0.125 ns
   * - Cells after synthesis, placed
     - 31,296, 39,736 (release 2.1's layout)
     - 31,533, 40,202
   * - Wire length
     - 2.8148 m
     - 2.8089 m
   * - Scan chains
     - 8 of 857 flops
     - 8, longest 864 flops
   * - Spares free, farthest register from a free spare of each type
     - 570, 606.2 um
     - 612, 290.2 um
   * - DRC, LVS
     - clean, extra rules included
     - clean, extra rules included
   * - Coverage, lines and branches
     - 99.18%, 97.63%
     - 99.41%, 97.89%
   * - Integration trial, worst AHB-Lite hold, fast
     - +0.117 ns
     - +0.162 ns

The setup slack fell because the new placement spread the Viterbi core's issue
counter and branch-metric logic, whose one-size gates now drive longer wires. The
control unit moved from beside its AHB-Lite pins to the notch's inner corner, which
the 16.666 ns hclk period absorbs.

Release 2.2
-----------

Release 2.2 makes FRAMES_DROPPED and CRC_FAILURES saturate: each stops at 0xFFFF and
holds it until ``rst_n``, so that a large count never reads as a small one, however
seldom software reads them. FRAMES_DONE keeps wrapping, and every other behaviour is release 2.1's.
Software written for release 2.1 that takes differences of the error counters must
treat 0xFFFF as 65,535 or more. The change is a metal-only change of release 2.1: the
cells, their places, the clock tree, the pins and the outline are release 2.1's, and
42 of its spare gates form a full-flag tree for each counter that gates the counter's
event (the specification's Metal-only change of release 2.2). The chip takes it in
place of release 2.1, with new masks for Metal1 to Metal5 and Via1 to Via4 only. Its
commit is 897f343, and its records are runs r42 (tests), r43 (the change), r44 (gating
proof) and r45 (sign-off).

Writing the tests of the change showed that the documents described two timings of the
counters that the RTL, release 2.1's included, does not have: a frame is counted one clk edge after
its status word moves, and a counter read that ``rst_n`` interrupts after the clk
domain took it can end OKAY. The interface description now follows the RTL.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit b48e739, and the release run on the commit that adds the recorded figures and
the documents (run r45).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r41)
     - Release 2.2 (r45)
   * - Setup slack, func, slow, typical, fast
     - +0.389, +1.702, +2.165 ns
     - +0.389, +1.702, +2.164 ns
   * - Setup slack into the changed counters, slow
     - +2.549 ns (r43)
     - +0.611 ns (r43)
   * - Hold slack, worst
     - +0.049 ns
     - +0.047 ns
   * - Output hold, fast
     - +0.202 ns
     - +0.206 ns
   * - Power on the workload, typical corner
     - 21.85 mW
     - 21.85 mW
   * - Wire length
     - 2.8006 m
     - 2.8148 m
   * - Cells added, removed, resized or moved against release 2.1
     -
     - 0, 99 nets rerouted
   * - Spares free
     - 612
     - 570
   * - Farthest register from a free spare of each type
     - 307.1 um
     - 606.2 um (inverter, control unit)
   * - DRC, LVS
     - clean, extra rules included
     - clean, extra rules included
   * - Integration trial, worst AHB-Lite hold, fast
     - +0.135 ns
     - +0.117 ns

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a fault found
after tape-out can be fixed by a metal-only change. The RTL, testbench, pins, outline,
macros and the 7.142 ns period are release 2.0's, and the chip can take it in place of
release 2.0. Its commit is 87adc56, and its record is run r41.

The 612 spares (2.0% of the synthesized cells) stand in 36 groups of one mix: two
scan flip-flops of the design's register type, NAND2, NOR2 and inverters, an AND-OR
and an OR-AND gate, XOR, XNOR, a 2:1 multiplexer, three buffer sizes and a tie-high
cell. Five tie-low cells in each group hold every input, the flip-flops' clock and
reset included, so the spares never switch and their outputs stay open. The groups
stand on a staggered pattern over the L and beside the control unit, the frame
controller, the output stream and the intake, and every register lies within 320 um
of a spare of each type. A script places and fixes them before global placement, and
``make spare_report`` holds the layout to the plan. The groups keep out of the wires
from the notch corner, and the corner's density zone now reaches 300 um above the
corner, with a second zone over the strip above ``u_trace`` (run r40). The integration
notes give the procedure and the sign-off entry for a change, which a trial change
through two spares passed, and run r41 the checksums of the release's routed DEF and
GDS, the start database of a change.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 819babb, and the release run on 87adc56, which adds the recorded figures and
the documents (run r41).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r39)
     - Release 2.1 (r41)
   * - Setup slack, func, slow, typical, fast
     - +0.372, +1.750, +2.190 ns
     - +0.389, +1.702, +2.165 ns
   * - Hold slack, worst
     - +0.053 ns
     - +0.049 ns
   * - Output hold, fast
     - +0.191 ns
     - +0.202 ns
   * - Power on the workload, typical corner
     - 21.73 mW
     - 21.85 mW, of which 0.15 uW is the spares' leakage
   * - Stage spread, limit 2.143 ns
     - 0.822 ns
     - 0.860 ns
   * - Clock skew, port skew
     - 0.271, 0.114 ns
     - 0.235, 0.074 ns
   * - Static IR drop, VDD and VSS
     - 0.342%, 0.042%
     - 0.066%, 0.044%
   * - Cells placed, cell area
     - 38,921, 726,488 um2
     - 39,736, 738,729 um2
   * - Spare and tie cells
     - none
     - 612 and 180 in 36 groups, farthest register 307.1 um (bound 320 um)
   * - Global-route overflow
     - 0
     - 0
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - 0 markers (862 rules), clean
   * - Integration trial
     - passed at 140 MHz, worst AHB-Lite hold +0.123 ns
     - passed at 140 MHz, worst AHB-Lite hold +0.135 ns

Release 2.0
-----------

Release 2.0 is the 140 MHz grade: the compute clock clk runs at 7.142 ns at the slow
corner instead of 8.695 ns, in the same notched slot, with the same pins, RTL and
macros as release 1.2, so that the chip can take it in place of release 1.2. Each
decoded frame takes the same number of cycles, so the decoder's throughput rises by
22%. Its commit is 4b4f5d5, and its record is run r39.

Run r37 first timed release 1.2's layout at 7.142 ns: 21 endpoints failed at the slow
corner, the worst -0.437 ns in lane stage 2, and all of them were chains of small
gates that the flow had sized for 8.695 ns. The clk period is set in the constraints
and ``design.json``, which ``make period_check`` holds equal, and every figure that
follows it (the crossing bounds, the scan and reset budgets, the stage-spread limit,
the testbench runs and the stand-in chip's clocks) is derived from there. Synthesis
and the timing repair at the new period met setup, but the repair's buffers on the
wires through the notch's inner corner left the global route with 204 tracks of
overflow there. The corner's 30% density zone was widened from 150 to 250 um, the
placer's estimate holds back 50% of Metal2 instead of 60%, and the global route
itself holds back less (35%, 30%, 5% and 0% of Metal2 to Metal5). No macro, pin or
register moved, and the SRAM clock advance stays at the least of 1 ns (run r38).

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 4819174, and the release run on 4b4f5d5, which adds only the recorded
figures (run r39).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r36), 8.695 ns
     - Release 2.0 (r39), 7.142 ns
   * - Setup slack, func, slow, typical, fast
     - +1.116, +3.165, +3.659 ns
     - +0.372, +1.750, +2.190 ns
   * - Hold slack, worst
     - +0.050 ns
     - +0.053 ns
   * - Output hold, fast
     - +0.155 ns
     - +0.191 ns
   * - Power on the workload, typical corner
     - 18.09 mW
     - 21.73 mW
   * - Stage spread, limit 30% of the period
     - 1.941 ns (2.61 ns)
     - 0.822 ns (2.143 ns)
   * - Clock skew, port skew
     - 0.303, 0.102 ns
     - 0.271, 0.114 ns
   * - Static IR drop, VDD and VSS
     - 0.031%, 0.030%
     - 0.342%, 0.042%
   * - Standard cells after synthesis, as the sign-off counts them
     - 31,403
     - 31,296
   * - Global-route overflow
     - 0
     - 0
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - 0 markers (862 rules), clean
   * - Integration trial
     - passed, worst AHB-Lite hold +0.086 ns
     - passed at 140 MHz, worst AHB-Lite hold +0.123 ns

Release 1.2
-----------

Release 1.2 is commit 9a3acc7, and its record is run r36. It has the RTL, outline,
pins and clock tree of release 1.1, and its layout differs only where the hold ECO
pads the output ports to a new margin. The release closes what release 1.1 left open
in the testbench, the surviving mutants and the DRC rules.

The layout and figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 3e51242, with 8 threads, which also built and checked the hand-off
views. Commit 9a3acc7 adds only the recorded figures (``runs/signoff.csv``). The
release run, ``signoff run signoff/nav_decoder.toml --release``, which allows nothing
open, then passed on that commit in the same clone and on the same layout. The routed
DEF of the clean clone equals byte for byte the one that ``make eco`` built in a
working checkout, so the layout repeats at 8 threads.

Changes
~~~~~~~

- The testbench was unlocked and now drives the cases that the surviving mutants
  showed undriven. The ``clk_reset`` run resets the clk domain in the middle of eight
  Viterbi tracebacks, and every run times each decoded frame from header to status
  against the interface description (33 cycles a data word, 931 cycles an L1C frame).
  These two catch survivors 12 and 13 (r31).
- A second mutant draw (``--seed 2``) found gaps that four runs were extended for: a
  reset during an ERROR response, continuation flags on every frame type, a last beat
  without ``tlast``, counters past 1,024 and a settings write behind a copy in flight
  (r35). No fault was found in the RTL.
- ``make mutant_proofs`` proves on copies of the RTL that survivors 23, 108 and 110
  change no output for an input that the specification defines, each beside a faulty
  case that the proof must refute (r32). Survivor 23 needs a start that meets a busy
  core, 108 forces a term that is read only when it is already 1, and 110 needs an
  idle step inside a row, whose result is undefined. Survivor 9 changes only the
  length of a frame type that never reaches the Viterbi core (r31). The sign-off's
  proofs leave all four undecided.
- The sign-off configuration keeps the kit's extra DRC rules on, so the recorded run
  read the layout against all 862 rules with 0 markers (r34, r36). The release run
  reads the 590 main rules only, because the sign-off command leaves the extra ones
  out of a release of a block of over 10,000 cells.
- The 90 markers at the notch edge in the flow's report, which lists each of the
  router's 45 markers twice, were traced to the router counting the notch as an
  obstruction. No rule of the kit is broken, and the chip's router enters all 45 pins
  from the notch in the integration trial (r34).
- The hold ECO pads output ports to 0.16 ns, 0.01 ns above its earlier 0.15 ns,
  because its two-corner session picks another budget reference register than the
  sign-off does at the fast corner. The worst output hold at the fast corner rose
  from +0.148 ns (``hrdata[8]``) to +0.155 ns (``hrdata[2]``) (r34, r36).

Apart from fill and decap cells, 12 instances of release 1.1 are not in this layout
under the same name and master, and 14 of this layout are not in release 1.1. They
are hold delay cells that changed size or were added, and three launch delay cells
of the shift pass that took other names. The LEF, the netlist's pin list and every
SDC of the views equal release 1.1's. The Liberty models of both corners changed in
their output arcs and load indices, so you must take the new ones (r36).

Figures
~~~~~~~

All figures are from run r36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - Sign-off, both modes, slow and fast corners
     - SIGNOFF PASS (30 passed, 862 DRC rules), release run SIGNOFF PASS (31 passed)
   * - Power, workload, typical corner
     - 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06)
   * - Setup slack, func, slow, typical and fast
     - +1.116, +3.165, +3.659 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.050 ns
   * - Output hold, worst, fast
     - +0.155 ns (``hrdata[2]``)
   * - Clock skew, port skew
     - 0.303, 0.102 ns
   * - Static IR drop, VDD and VSS
     - 0.031%, 0.030%
   * - Check-node stage spread (limit 2.608 ns)
     - 1.941 ns
   * - Datapath register fanout
     - 24 loads worst of 4,466 registers
   * - Scan chains
     - 8, longest 858 flops, shift simulation passes
   * - LDPC and Viterbi throughput, workload
     - 3.688 edges a cycle, 4.0 cycles a bit
   * - Cells after synthesis, cell area
     - 31,403, 726,201 um2
   * - Wire length
     - 2,794,249 um
   * - DRC, LVS, stricter antenna deck
     - 0 markers, clean, 0 markers
   * - Coverage, lines and branches
     - 99.2%, 97.6%
   * - Mutants caught, all and control
     - 93.3%, 90% (with ``--seed 2`` 96.7% and 100%, from 73.3% and 95% in
       release 1.1, r35)
   * - Integration trial
     - passed, worst AHB-Lite hold +0.086 ns at ``hreadyout`` (fast)

The test command, ``.ci/run``, passed on a clean clone of commit 965471c with no HOME
in 557 s (r36).

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

Later commits change neither the layout nor an input of the sign-off. They add the
gating proof and export the flow's and kit's folders to the flow's make (221dfde).
``make gating_proof`` proves, unit by unit, that the gated RTL equals release 1.0's in
every port and register bit, with each clock gate read as an enable in both designs.
Its first run proved 10 of 11 units and left the top-level unit undecided. A second
run on commit 9e66172 proved all 12 units, the top-level unit on two properties, of
the intake and of the idle output stream, that are proved beside it (r33). Note that
the proof holds with the scan controls at 0 and both designs starting from zeros.

Release 1.1
-----------

Release 1.1 is commit 988055c, and its record is run r29. It has the function,
outline and pins of release 1.0 at 45% less power.

The layout and figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 9facd8a, with 8 threads. Commit 988055c adds only the recorded
figures, and the release run passed on it in the same clone. The LEF's pin shapes were
compared with release 1.0's, all 190 pins and their ports, and are equal (r29).

Changes
~~~~~~~

- 34 more clock gates, 71 in all, stop 2,411 registers that hold their value for long
  spans of the workload. Their enables are signals that the units already compute
  (the specification's Clock gating section, r24 and r28). A register comparison with
  release 1.0's RTL through every testbench run found no difference.
- The clock tree was rebuilt without the fixed repeater distance that had made it 35
  levels deep. It has 1,330 cells instead of 2,253 and 9 levels, a separate tree
  drives the SRAM clock pins, and the gates are placed at their registers (r25). The
  check-node stage spread grew from 1.491 ns to 1.941 ns with the shorter tree and
  stays within its limit (r29).
- The hold ECO pads each endpoint on its own branch, for the check that asks for it,
  and output ports to 0.15 ns. The AHB-Lite input path that set release 1.0's setup
  slack gained 1.7 ns (r26, r30).
- Decap cells fill the free row space, about 2.17 nF (r27). Their leakage is most of
  the 0.06 mW of leakage.
- The global router holds back less capacity on Metal2, Metal3 and Metal5, which the
  gated netlist needed at the notch corner (r28).
- Each flow stage reruns on the content of its inputs, and continuous integration
  runs the unit testbenches.

The testbench was locked for this release, so six mutants survived (9, 12, 13, 23,
108 and 110) with no test added, and the kit's extra DRC rules were not run on this
layout. Release 1.2 answers both.

Figures
~~~~~~~

All figures are from run r29, apart from the output hold, which comes from run r30,
the integration trial of these views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Sign-off, both modes, slow and fast corners
     - SIGNOFF PASS (30 passed), release run SIGNOFF PASS (31 passed)
   * - Power, workload, typical corner
     - 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06)
   * - Setup slack, func, slow, typical and fast
     - +1.116, +3.165, +3.659 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.050 ns
   * - Output hold, worst, fast
     - +0.148 ns (``hrdata[8]``)
   * - Clock skew, port skew
     - 0.303, 0.102 ns
   * - Mean clk arrival, slow and fast
     - 2.01, 0.84 ns
   * - Static IR drop, VDD and VSS
     - 0.031%, 0.030%
   * - Check-node stage spread (limit 2.608 ns)
     - 1.941 ns
   * - Datapath register fanout
     - 24 loads worst of 4,466 registers
   * - Global routing overflow
     - 0 tracks
   * - Cells after synthesis, cell area
     - 31,403, 726,172 um2
   * - Wire length
     - 2,794,219 um
   * - DRC, LVS
     - 0 markers (main rules), clean
   * - Coverage, lines and branches
     - 99.2%, 97.6%
   * - Mutants caught, all and control
     - 86.7%, 90%
   * - Integration trial
     - passed (r30)

Release 1.0
-----------

Release 1.0 is commit 961e9ed, and its record is run r23. It is the first release of
the block. Its layout is that of run r18, rebuilt a third time with the same result,
and every figure equals that of the sign-off in run r20.

In a clean clone of the commit, with 8 threads, ``make signoff`` ended SIGNOFF PASS
(31 passed) and the project's checks passed. ``make views`` then built and
checked the hand-off views, and the release run ended SIGNOFF PASS. The kit's extra
DRC rules and the stricter antenna deck were run on the same layout in run r21, and
the integration trial of the views in run r22. The release run itself keeps the extra
rules off. Density is left to the chip, because the block is not filled with metal.

Figures
~~~~~~~

All figures are from run r23, and run r29 sets them beside release 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Sign-off, both modes, slow and fast corners
     - SIGNOFF PASS (31 passed), also under ``--release``
   * - Power, workload, typical corner
     - 32.63 mW (clock 9.95, registers 17.13, SRAM 3.01, logic 2.55, leakage 0.01)
   * - Setup slack, func, slow, typical and fast
     - +0.509, +2.798, +3.465 ns
   * - Hold slack, worst (fast, func and shift)
     - +0.088 ns
   * - Clock skew, port skew
     - 0.535, 0.273 ns
   * - Mean clk arrival, slow and fast
     - 3.4, 1.4 ns
   * - Static IR drop, VDD and VSS
     - 0.070%, 0.045%
   * - Check-node stage spread
     - 1.491 ns
   * - LDPC and Viterbi throughput, workload
     - 3.688 edges a cycle, 4.0 cycles a bit
   * - Cells after synthesis, cell area
     - 32,583, 764,290 um2
   * - Wire length
     - 2,767,690 um
   * - DRC, LVS, stricter antenna deck
     - passed (main rules), passed, 0 markers
   * - Coverage, lines and branches
     - 99.2%, 98.0%
   * - Mutants caught, all and control
     - 93.3%, 90%
