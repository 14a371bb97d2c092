r31: mutant survivors in the Viterbi core and output stream
===========================================================

The mutant draw of release 1.1 (run r29) left six survivors. This record covers
three of them, numbered as in the default draw: 9 in the Viterbi core's frame
lengths, 12 in the traceback and 13 in the output unit's bit sequence. The RTL is that
of release 1.1 and was not changed. Only the ``clk_reset`` run changed (commit
51314af), and it now catches survivor 12. Survivor 9 changes no output under any
input. Survivor 13 changes only the timing of the decoded stream, which neither the
specification nor the interface description fixes.

The mutants were first tried on a bench built as the mutant check builds it, from
release 1.1's mutated RTL and this branch's testbench, in the build folder. A mutant
is selected with ``+signoff_mutant=N``. The clean runs were made without that
argument, because ``+signoff_mutant=0`` selects mutant 0 of the draw. A copy of the
testbench that printed the traceback's flags and the banks' write enables served as
a probe and was not committed.

Survivor 12: traceback read flags without reset
-----------------------------------------------

``read_pending`` follows each decision-word read of the traceback for the two cycles
until its data arrives. With the mutant it keeps its value through ``rst_n``.
Through the reset synchronizer the clk domain stays in reset for at least two clock
edges, the traceback's gate is open in reset and ``read_active`` is held at 0, so the
flags are flushed and nothing shows. In scan mode the synchronizer is bypassed
(specification, Clocks, resets and modes), and a pulse of ``rst_n`` between two edges
meets no edge at all. If it comes during a traceback read, the traceback then takes
up to two stale data cycles. When the second of them falls on the lowest decoded bit
of a bank word, the last that the traceback reaches, the group write flags are set on
the edge at which ``read_pending`` empties. The traceback's gate, whose enable is ``start``,
``read_active``, ``read_pending``, ``finish_delayed`` or ``done``, is closed at the
next edge, so the flags are never cleared. The decoder then holds port B of all four
banks, no intake write is granted again, and ``s_axis_tready`` stays low in the next
frame.

The interface description says that ``rst_n`` alone resets both decoders and that
the frames in the block are lost, and the requirements ask for each reset in
mid-traffic. No run reset the clk domain during a Viterbi decode. The ``channel_state``
and ``prescan`` runs reset between frames, and ``clk_reset`` reset with frames held in
both streams, during an L1C decode, with a word waiting, and in scan mode while the
output unit held words. In that last case the decoder was idle, because it takes no
frame until the output unit has finished the previous one.

The ``clk_reset`` run now ends with eight F/NAV pages, each sent alone into an idle
decoder and each followed by one frame. The decoder claims a page on the edge at which
``s_axis_tready`` rises after its last beat. The testbench pulses ``rst_n`` for 2 ns
in scan mode 1,098 cycles after the claim of the first page (its decode count of 976
plus half of its 244 trellis steps), and one cycle later in each later page, so that
the pulses meet the traceback at each of the eight decoded bits of a bank word. In
the probe the eight pulses met read steps 128 down to 121 of the 244. The frame after
each pulse must match the model, and the run fails when a page begins to leave before
its pulse. With the mutant on, the second pulse stalls the block:

.. code-block:: text

   run clk_reset: rst_n pulsed at 558788.568 ns in scan mode in a traceback, 1098 cycles after the claim
   run clk_reset: rst_n pulsed at 596668.344 ns in scan mode in a traceback, 1099 cycles after the claim
   ERROR at 770635.172 ns: frames before a reset in a traceback: beat 2181 of 2209 moved after 20000 cycles
   ERROR at 944563.868 ns: frames before a reset in a traceback: word 290 of 296 received after 20000 cycles
   ERROR at 944563.868 ns: the decoded stream stalled after a reset in a traceback
   BENCH FAIL

The probe showed the cause. After the second pulse ``read_pending`` read 11 and then
10, and the write enables of all four banks then stayed high at word 0x110 (half 1,
LLR indices 128 to 135). Without the mutant it read 00 on the first edge after every
pulse, and the run passes. Exactly one of the eight pulses lands on the failing bit,
whatever the delay from the claim to the traceback, as long as that delay does not
move the pulses out of the traceback.

Survivor 9: F/NAV match of the frame length
-------------------------------------------

The mutant forces bit 2 of ``frame_type`` to 1 in the compare that selects the F/NAV
length of ``frame_steps``. That compare is then true for type 0 as well as type 4, so
a type 0 frame in the Viterbi core would run 244 trellis steps instead of 332. Types
1 to 7 are unchanged.

No input brings type 0 into the Viterbi core. An L1C frame, the only type 0, is
decoded by the LDPC core (specification, Signals). The frame controller raises
``viterbi_start`` only in ``FRAME_DECODE`` for a frame whose queued type is not L1C,
and ``viterbi_type`` is that same queued type. Type 7 and every other dropped frame go
to the output unit without a decode. ``frame_type`` loads only with ``viterbi_start``.
``frame_steps`` reaches a register only through ``issue_real``, ``last_step`` and
``last_word``, which act while ``forward_active`` is set or at ``traceback_start``.
Both are set only after a start and cleared by reset, and the traceback takes
``last_step`` only at its start. The branch metrics reload in every cycle, but the
path metrics take them only with a valid issue. A reset in any state or in scan mode
therefore leaves the mutant without effect, and every run already sends frames of
every type. The survivor stays listed as equivalent for every input. The mutant check
did not prove it.

Survivor 13: group reload of the output unit
--------------------------------------------

The mutant inverts ``bit_step`` in the reload term, so that the next group of eight
decoded bits loads when the group has one bit left and no bit is stepped, and not on
the step of its last bit. The first change would drop a bit, but it cannot happen. In
``SEND_DATA`` with bits left, a bit is stepped unless the data word is full. The bit
index and the group count both start at bit 0, and code B's first bit (600) lies on a
group boundary, so a group always ends at a multiple of eight bits. A word is full at a
multiple of 32 bits, where the group count is 0 or 8, and after the last bit the count
is 6, 4, 0, 4, 4 or 6 for frames of 874, 300, 120, 244, 492 or 250 bits, never 1.
Back-pressure only keeps a full word waiting at the same boundary, and reset and
``output_start`` clear both counts. The second change only delays the load from the
last bit's step to the next cycle, so each group boundary inside a data word costs one
cycle. The output gate is open throughout ``SEND_DATA``, so the late load is never
lost.

Every word therefore keeps its value and only leaves later. In the probe on the
``prescan`` run, whose frames 0 to 13 are sent alone with the decoded stream always
ready, the time from header to status grew from 931 to 1,013 cycles for an L1C frame
and from 271 to 294 for an F/NAV page. The back-to-back L1C frames at the end of the
run kept their headers on the same cycles, and their intervals stayed 1,101 to 1,322
cycles beyond their decode, the figures of the interface description, because the
intake sets that interval.

No document fixes a rate for the decoded stream, so no run can fail on this mutant,
and it stays listed. If the rate is to be held, the interface description must give
it, for example one decoded bit a cycle and 33 cycles a data word while
``m_axis_tready`` is high and port A is free. The frames that the ``prescan`` run sends
alone could then check the time from header to status.

Results
-------

``signoff run signoff/nav_decoder.toml --only bench,coverage,mutants -j 4`` ran in
this branch's worktree on commit 51314af. The later commits change only documents.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     6 of 6 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 565 s
           note: survivor 9 (all): rtl/viterbi_core.sv:173: u_viterbi_core.frame_type[2] stuck at 1 in 'TYPE_FNAV: begin', in the logic of u_viterbi_core.frame_steps (Yosys's $eq, pin A, bit 2 of 3)
           note: survivor 13 (all): rtl/output_stream.sv:291: u_output_stream.bit_step inverted in '(group_count == 4'd1) & bit_step', in the logic of u_output_stream.group_load
           note: survivor 23 (all): rtl/ldpc_core.sv:493: the case match for 'if (ldpc_start) begin' stuck at 1, in the logic of u_ldpc_core.first_iteration
           note: survivor 108 (control): rtl/bank_scheduler.sv:126: 'read_least[b][i] & write_least[b][k - i]' stuck at 1, in the logic of u_ldpc_core.u_scheduler.bank_least
           note: survivor 110 (control): rtl/check_node_lane.sv:537: u_ldpc_core.u_lane3.stage2_valid stuck at 1 as the condition of 'if (stage2_valid) begin', in the logic of u_ldpc_core.u_lane3.stage3_signs
   SIGNOFF PARTIAL nav_decoder (not signed off): 3 passed; not run: lock, design, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The report gives these items:

.. code-block:: text

   coverage lines: 99.178 % (at least 90), 1689 of 1703 covered
   coverage branches: 97.634 % (at least 90), 784 of 803 covered
   mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The twelve runs took 19.1 s of simulation in the bench check. The ``clk_reset`` run
took 1.89 s there, and simulates 817.8 us with 22 frames received. The mutant check
caught mutant 12 with ``clk_reset``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29)
     - This run
   * - Mutants, all
     - 86.7% (26 of 30)
     - 90.0% (27 of 30)
   * - Mutants, control
     - 90% (18 of 20)
     - 90% (18 of 20)
   * - Survivors
     - 9, 12, 13, 23, 108, 110
     - 9, 13, 23, 108, 110
   * - Coverage, lines and branches
     - 99.2%, 97.6%
     - 99.2%, 97.6%
   * - ``clk_reset`` run in the mutant check's clean pass
     - 1.28 s
     - 1.80 s
   * - All twelve runs in that pass
     - 22.6 s
     - 24.8 s

Survivors 23, 108 and 110 lie in the LDPC core and are not covered here. ``make
model_test`` passed. The vectors were written again with the three generators in the
order of the test case notes, and only the ``clk_reset`` files changed.

Not checked
-----------

- The gate-level runs, which the sign-off repeats on the netlists, were not run on the
  new ``clk_reset`` run.
- ``make release_compare_fault`` was not run again. ``make release_compare`` passed
  every run with the release's registers, the new ``clk_reset`` run with 143,108
  checks and no mismatch.
- The pulse times rest on the traceback reading one decision word a cycle right after
  the forward pass, which the specification does not state. The run checks only that
  no word of a page has left before its pulse. A traceback delayed or shortened by
  more than about 100 cycles would put the pulses outside it, and the run would still
  pass without meeting the case.
