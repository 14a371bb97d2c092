r32: mutant survivors in the LDPC core
======================================

Release 1.1's mutant draw (commit 988055c, RTL unchanged since) leaves three
survivors in the LDPC core: 23, 108 and 110. Each was worked from the specification,
then traced in the mutated netlist of the release's mutant run to the exact gate that
it forces. None of the three changes an output for an input that the specification
defines, so no testbench run can fail on it. No run was changed, and all three stay
listed. ``make mutant_proofs`` (``tests/mutants/``) now proves each of them on copies
of the RTL, beside a faulty case that the same proof must refute. The sign-off's own
proofs of these mutants end without a verdict (their logs are empty), which is why
they count as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - When an output could differ
     - Proof
   * - 23 (all), ``ldpc_core.sv:493``
     - ``first_iteration`` is also set by ``ldpc_start`` in ``CORE_PREPARE``,
       ``CORE_LAUNCH``, ``CORE_PRELUDE`` and ``CORE_FINISH``
     - never, because the frame controller starts the core only while it is idle
     - ``first_iteration``, 1-induction, 10 properties
   * - 108 (control), ``bank_scheduler.sv:126``
     - the product of "at least one read" and "at least one write" of one bank, in
       the two-cycle bit of its count, is forced to 1
     - never, because the term is read only when a read and a write meet on one word
       of that bank, and then it is already 1
     - ``bank_least``, SAT over every input and register value
   * - 110 (control), ``check_node_lane.sv:537``
     - lane 3's stage 3 also loads its sign vector in a position without an edge
     - only with an idle step inside a row, whose result the specification leaves
       undefined
     - ``stage3_signs``, 1-induction, 7 properties and the schedule rule as an
       assumption

Survivor 23: first-iteration flag
---------------------------------

In the mutated netlist the case match ``state == CORE_IDLE`` is forced to 1 in the
next-state logic of ``first_iteration`` alone, so outside ``CORE_RUN`` the flag takes
``first_iteration | ldpc_start``. The flag could then turn 1 in the middle of a
decode, and a later iteration would skip its message reads. That needs a start while
the core is busy. The specification (Frame flow) has the decoder take the next half
only when it is idle, and the RTL keeps to it. ``ldpc_start`` is
``FRAME_DECODE & current_l1c``, ``FRAME_DECODE`` is entered once a frame and left
after one cycle, and ``FRAME_DECODE_WAIT`` is left only on ``ldpc_done``, which the
core raises on the edge at which it returns to ``CORE_IDLE``. The frame type cannot
change under a waiting frame, because the intake fills only the other half. Both units
share ``clk_rst_n``. So no sequence at the ports makes the mutant visible, since a
start that meets a busy core has no input behind it.

The proof joins the intake, the frame controller and the core's control. The core's
memories, fetch, scheduler, crossbars and lanes are cut out, so their outputs (such as
``fetch_ready`` and ``lane_failed``) are free, as are ``scan_en`` and every port. The
property "a start finds the core idle" is proved by 1-induction with nine invariants,
among them "a busy core has an L1C frame in ``FRAME_DECODE_WAIT`` that holds its half"
and "the intake completes a frame only into a free half". The faulty case lets
``FRAME_DECODE_WAIT`` end on either core's done, and the solver finds a start that
meets the core in ``CORE_RUN`` within 20 steps of reset.

Survivor 108: bank cycle count
------------------------------

Line 126 builds, for each bank, the thermometer code of R + W from the read and write
counts. The release run's mutated netlist forces the gate ``read_least[b][1] &
write_least[b][1]`` in the sum for k = 2 (one read and one write give two cycles).
That sum is used only when ``collision[b]`` is 1, that is when a read and a write of
the bank address one word, and such a read and write make both factors 1. The code
with the term forced is therefore the same function, for every request and every
register value, and the scheduler's position length and slots cannot change. The
``ldpc_stall`` run, whose stall schedule was made for such conflicts, already drives
4,486 bank positions with a same-word read and write (probe below).

The proof compares the bank counts of a copy with the forced term (all four banks
at once) against the original with SAT. The faulty case forces the k = 3 term
instead, and SAT finds one read and one write of a word, which then costs three
cycles.

Survivor 110: lane 3 stage-3 signs
----------------------------------

Stage 3 keeps a row's sign vector. With the mutant, lane 3 also loads it in a
position whose stage 2 holds no edge, from ``row_first ? 0 : stage3_signs`` and the
sign of a stale Q. The vector is read only into ``row_word``, and stage 4 takes that
only on ``stage3_row_done``, which follows a valid last edge in the previous position.
The first edge of every row starts the vector again from 0. So a bubble can change the
vector only if a later edge of the same row follows it, which takes an idle step
inside a row. The specification (Codes and the code stream) says idle steps never lie
inside a row and that a stream the schedule generator refuses gives undefined
results. No run can therefore check such a result against the model, and a bubble in
one lane alone, which every run drives many times, is harmless.

The proof adds the mutant's vector beside the original in a copy of the lane, and
proves by 1-induction that stage 4 takes the same row word, under the assumption that
an idle entry comes only at edge 0 of the row tracker. Six invariants carry it: an
entry inside a row is preceded by a valid entry at every stage from the tracker to
stage 2, and the two vectors agree whenever stage 2 holds such an entry or stage 3
has just finished a row. The faulty case drops the assumption, and within 12 steps
SAT finds a row of four edges with an idle entry after its first edge, where the two
row words differ in the sign of edge 1. The lane has no check that flags such a
schedule, and only the schedule generator refuses it.

Probe of the twelve runs
------------------------

A copy of the RTL with counters (in the build folder, not committed) ran the twelve
runs once. They reach the conditions around each mutant, and the counts show why
the outputs stay the same:

.. code-block:: text

   workload    u_ldpc_core: starts 8, starts with the core busy 0
   prescan     u_ldpc_core: starts 17, starts with the core busy 0
   ldpc_stall  u_ldpc_core.u_scheduler: banks with a same-word read and write 4486, of them with the term at 0 0
   ldpc_stall  u_ldpc_core.u_lane3: stage-2 bubbles 2561, mutant signs differ after 2067, bubbles inside a row 0
   workload    u_ldpc_core.u_lane3: stage-2 bubbles 2048, mutant signs differ after 1873, bubbles inside a row 0
   clk_reset   u_ldpc_core.u_lane3: stage-2 bubbles 534, mutant signs differ after 519, bubbles inside a row 3

No run starts the core while it is busy. Lane 3's vector differs after thousands of
bubbles and reaches no row word. The three bubbles "inside a row" in ``clk_reset``
carry edge numbers left in stage 2 by a clk-domain reset during a decode (those
registers have no reset). The tracker starts again at edge 0, so they too are
followed by a row's first edge.

Sign-off
--------

``signoff run signoff/nav_decoder.toml --only bench,coverage,mutants -j 4`` on
commit 1a86e6e, which adds the proofs and this record to release 1.1's testbench and
cases:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     6 of 6 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 529 s
   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4

The twelve runs took 17.4 s of wall time in all, with ``ldpc_stall`` at 3.1 s,
``prescan`` at 2.8 s, ``workload`` at 2.7 s and the others at 0.6 to 1.3 s each. A
run of the same command on commit 06aec79 gave the same verdicts and scores.
Coverage is 99.18% of lines and 97.63% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29)
     - This run
   * - Mutants, all
     - 86.7% (survivors 9, 12, 13, 23)
     - 86.7% (the same)
   * - Mutants, control
     - 90% (survivors 108, 110)
     - 90% (the same)

Not checked
-----------

- The proofs run on copies of the RTL with every clock gate passing the clock. A
  register that a property names either loads under a condition of its own or keeps
  its value while its gate is stopped, so this is exact for those registers, but it
  rests on that reading of the units.
- The proof of survivor 23 covers the control of the intake, the frame controller and
  the core, with the datapath units free. It does not cover silicon effects such as a
  reset that reaches the two units in different cycles.
- Survivors 9, 12 and 13 lie outside the LDPC core and were not worked here.
- ``make mutant_proofs`` is not in ``make ci``, and no gate-level run was made.
