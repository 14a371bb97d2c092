r31: mutant survivors in the Viterbi core and output stream
===========================================================

The mutant draw of release 1.1 (run r29) left six survivors. This record covers
three of them, numbered as in the default draw: 9 in the Viterbi core's frame
lengths, 12 in the traceback and 13 in the output unit's bit sequence. The RTL is that
of release 1.1 and was not changed. The ``clk_reset`` run changed (commit 51314af),
and it now catches survivor 12. Survivor 9 changes no output under any input.
Survivor 13 changes only the timing of the decoded stream, which no document fixed at
first. The interface description now gives that timing (commit ce118f8), and the
testbench checks it in every run (commit 6f87f88), which catches survivor 13.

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

No document fixed a rate for the decoded stream, so no run could fail on this
mutant. Yet a user of the block needs that rate, because the decoder takes its next
frame, and a half goes back to the intake, only after the status word has moved. The
rate follows from the output unit. While the unit sends, the decoder is idle, so its
reads on bank port A are granted at once. The read of the first group takes five
cycles from ``SEND_DATA`` to the load, and each later group is read while the one
before it shifts out, so it is always ready when that group's last bit steps. One bit
enters the data word each cycle, padding bits included, and a full word takes one
cycle more to reach the output register. The first data word therefore moves 38
cycles after the header, each later one 33 cycles after the one before, and the
status word two cycles after the last. With ``m_axis_tready`` high the time from
header to status is exactly 33 x ceil(n / 32) + 7 cycles for n decoded bits, and one
cycle for a dropped frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits
     - Figure (cycles)
     - Clean RTL (cycles)
     - Survivor 13 on (cycles)
   * - L1C
     - 874
     - 931
     - 931
     - 1,013
   * - L2C, L5
     - 300
     - 337
     - 337
     - 365
   * - I/NAV
     - 120
     - 139
     - 139
     - 150
   * - F/NAV
     - 244
     - 271
     - 271
     - 294
   * - C/NAV
     - 492
     - 535
     - 535
     - 581
   * - SBAS
     - 250
     - 271
     - 271
     - 295
   * - dropped
     - 0
     - 1
     - 1
     - 1

With the mutant each group boundary inside a data word costs one cycle, which is 82
cycles for the 109 later groups of an L1C frame less its 27 word boundaries. The
interface description gives the formula and the table (section Decoded stream), and
the specification's frame flow says that a data word takes 33 cycles.

The sink of the testbench now times every frame whose header and later words met
``m_axis_tready`` high, from the first edge with the header valid to the edge at which
the status word moved, and reports an error when the time differs from the figure.
Each run prints the times it found by type. A frame whose header waited is left out,
because the unit goes on while the header waits and the time then comes out shorter.
A run that ends with ready set high at every cycle and times no frame fails. No run was added and
no vector changed. The ``workload`` and ``ldpc_stall`` runs lower ready at random in
every frame, so they time nothing and say so. The other ten runs timed 107 frames on
the clean RTL, every one at its figure:

.. code-block:: text

   run clk_reset: type 0, 2 frames with m_axis_tready high, header to status 931 to 931 cycles
   run clk_reset: type 5, 1 frames with m_axis_tready high, header to status 535 to 535 cycles
   run clk_reset: dropped frames, 1 frames with m_axis_tready high, header to status 1 to 1 cycles
   run clk_reset: header-to-status timing checked on 21 frames
   run prescan: type 0, 17 frames with m_axis_tready high, header to status 931 to 931 cycles
   run prescan: header-to-status timing checked on 20 frames

With survivor 13 on, eight of the twelve runs fail, all but ``workload``,
``ldpc_stall``, ``channel_state`` and ``padding_and_errors``, whose timed frames are
dropped ones. The mutant check caught it with ``long_backpressure``:

.. code-block:: text

   ERROR at 210456.244 ns: frame 1 (type 4, 244 bits) took 294 cycles from header to status, expected 271
   ERROR at 217126.076 ns: frame 2 (type 3, 120 bits) took 150 cycles from header to status, expected 139
   ERROR at 280241.644 ns: frame 4 (type 0, 874 bits) took 1013 cycles from header to status, expected 931
   run long_backpressure: header-to-status timing checked on 10 frames
   run long_backpressure: 12 frames received, 10 errors, 449.4 us simulated
   BENCH FAIL

A copy of ``output_stream.sv`` in the build folder, with ``data_finished`` a cycle
late, served as one more planted slow-down of a single cycle a frame. It was not
committed. The ``prescan`` and ``halves`` runs failed on it at once, for example
``frame 0 (type 0, 874 bits) took 932 cycles from header to status, expected 931``.

Results
-------

``signoff run signoff/nav_decoder.toml --only bench,coverage,mutants -j 4`` ran twice
in this branch's worktree: on commit 51314af with the new ``clk_reset`` run, and on
commit 6f87f88 with the timing check as well. The commits after each run change only
documents. The second run gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     6 of 6 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 507 s
           note: survivor 9 (all): rtl/viterbi_core.sv:173: u_viterbi_core.frame_type[2] stuck at 1 in 'TYPE_FNAV: begin', in the logic of u_viterbi_core.frame_steps (Yosys's $eq, pin A, bit 2 of 3)
           note: survivor 23 (all): rtl/ldpc_core.sv:493: the case match for 'if (ldpc_start) begin' stuck at 1, in the logic of u_ldpc_core.first_iteration
           note: survivor 108 (control): rtl/bank_scheduler.sv:126: 'read_least[b][i] & write_least[b][k - i]' stuck at 1, in the logic of u_ldpc_core.u_scheduler.bank_least
           note: survivor 110 (control): rtl/check_node_lane.sv:537: u_ldpc_core.u_lane3.stage2_valid stuck at 1 as the condition of 'if (stage2_valid) begin', in the logic of u_ldpc_core.u_lane3.stage3_signs
   figures: bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4
   SIGNOFF PARTIAL nav_decoder (not signed off): 3 passed; not run: lock, design, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its report gives these items:

.. code-block:: text

   coverage lines: 99.178 % (at least 90), 1689 of 1703 covered
   coverage branches: 97.634 % (at least 90), 784 of 803 covered
   mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The first run gave 90% (27 of 30) for the whole draw with the same coverage, and its
survivors included 13. In the second run the twelve runs took 19.7 s of simulation in
the bench check, from 0.97 s (``halves``) to 3.04 s (``ldpc_stall``). The mutant check
caught mutant 12 with ``clk_reset`` and mutant 13 with ``long_backpressure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29)
     - Commit 51314af
     - Commit 6f87f88
   * - Mutants, all
     - 86.7% (26 of 30)
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
   * - Mutants, control
     - 90% (18 of 20)
     - 90% (18 of 20)
     - 90% (18 of 20)
   * - Survivors
     - 9, 12, 13, 23, 108, 110
     - 9, 13, 23, 108, 110
     - 9, 23, 108, 110
   * - Coverage, lines and branches
     - 99.2%, 97.6%
     - 99.2%, 97.6%
     - 99.2%, 97.6%
   * - Twelve runs in the bench check
     - not recorded
     - 19.1 s
     - 19.7 s
   * - Twelve runs in the mutant check's clean pass
     - 22.6 s
     - 24.8 s
     - 26.5 s

Survivors 23, 108 and 110 lie in the LDPC core and are not covered here. ``make
model_test`` passed after both changes. For the ``clk_reset`` change the vectors were
written again with the three generators in the order of the test case notes, and only
the ``clk_reset`` files changed. The timing check changed no generator and no vector.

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
- The timing check was not run on the netlists either, and the gate-level runs
  were not part of this sign-off run.
- The check's own guard, which fails a run that keeps ready high and times no frame,
  was never seen to fail. The timing comparison itself failed with survivor 13 and
  with the planted slow-down.
