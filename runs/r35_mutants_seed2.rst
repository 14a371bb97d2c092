r35: a second mutant draw
=========================

The sign-off bars judge the default mutant draw. To see how strong the testbench is
beyond that draw, ``signoff run signoff/nav_decoder.toml --only mutants --seed 2 -j 4``
was run on the release 1.1 RTL (commit 06aec79, whose RTL is that of release 1.1). It
caught 22 of the 30 mutants over all modules (73.3%) and 19 of the 20 in control logic
(95%) in 485 s. Nine mutants survived. Each is read below from the specification and the
interface description. Six of them showed a case that the documents name and no run
drove, and a seventh a meeting of requests whose outcome the interface description did
not give. Four runs were extended to drive them: ``hclk_reset``, ``channel_state``,
``padding_and_errors`` and ``registers``. The RTL, the draw and the bars are unchanged.

Each new check was tried on the seed-2 draw's mutated netlist, built with the extended
testbench as the draw's own bench is built, and run with ``+signoff_mutant=N`` for the
mutant and ``+signoff_mutant=150`` (no mutant) for the clean design.

Survivors
---------

1: ``sram_2p_512x16.sv:66``, bank 3's read_pending is never reset
   The flop only opens the clock gate of the bank's read-data register. Without its
   reset, a read issued in the cycle before ``rst_n`` still loads the register on the
   first clk edge in reset, or on the first edge after the 2 ns pulse in scan mode.
   Every reader of the banks is reset at the same time (the lanes' read tags, the output
   unit's grant delays, the Viterbi core's group counter), and each issues its own read
   before it takes data, which loads the register again. The stale value is therefore
   overwritten before anything uses it, and no port can show it. It stays listed as a
   mutant that changes no output. The draw's proof did not decide it.

7: ``ahb_slave.sv:165``, hresp is never reset
   The interface description says that ``hreadyout`` is high and ``hresp`` OKAY during
   reset. With the mutant, an ``hresetn`` that comes while ``hresp`` is high leaves it high
   until the next hclk edge. The ``hclk_reset`` run asserted ``hresetn`` 4.2 ns and 7.9 ns
   after an hclk edge with no transfer in its data phase, and in a code write's wait,
   where ``hresp`` is low. Its second reset, during the L1C decode, now lands in the first
   cycle of an ERROR response (a write of ID), and the run checks both outputs 1 ns later:

   .. code-block:: text

      run hclk_reset: hresetn asserted at 376388.044 ns in the first cycle of an ERROR response
      ERROR at 376389.044 ns: hreadyout 1 and hresp 1 with hresetn low
      ERROR at 376396.377 ns: hreadyout low or hresp high while hresetn is low

8: ``frame_control.sv:168``, the L2C term of current_continuous stuck at 1
   Every type then counts as continuous. A frame of any type whose CRC passes stores a
   state and sets its channel's valid flop, and a later frame of that channel and type
   with the continuation flag reads the state and sets status bit 5. The specification
   sets the flop only after a type 1, 2 or 6 frame whose CRC passed or after an I/NAV
   even part, and bit 5 only for those types and I/NAV odd parts. The flag itself is set
   by the tracking engine on every frame that directly follows its channel's previous
   frame, but the generator set it only on continuous frames, I/NAV odd parts and a few
   dropped frames, so no run sent it on a decoded F/NAV, C/NAV or L1C frame or on an
   even part. The ``channel_state`` run now sends an F/NAV and a C/NAV page with the flag
   after a page of their channel, and an I/NAV even part with the flag after an odd part.
   The ``padding_and_errors`` run sends two L1C frames of one channel, the second with
   the flag. With the mutant all four frames report a stored state:

   .. code-block:: text

      channel_state:
      ERROR at 637351.580 ns: frame 45 word 9 (file word 433): got 0003d021 tlast 1, expected 0003d001 tlast 1
      ERROR at 689762.372 ns: frame 47 word 17 (file word 469): got 0007b021 tlast 1, expected 0007b001 tlast 1
      ERROR at 709537.076 ns: frame 50 word 5 (file word 487): got 0001e060 tlast 1, expected 0001e040 tlast 1
      padding_and_errors:
      ERROR at 572905.524 ns: frame 24 word 29 (file word 285): got 000de62f tlast 1, expected 000de60f tlast 1

10: ``event_counters.sv:38``, bit 10 of frames_done + 1 stuck at 0
   FRAMES_DONE wraps at 16 bits, so bit 10 needs 1,024 frames after a clk-domain reset,
   and the longest run sent 52. A frame of type 7 with ``s_axis_tlast`` on its first beat
   is dropped and leaves as a header and a status word, which takes about 8 clk cycles a
   frame. The ``padding_and_errors`` run now ends with 1,030 such frames (75 us of
   simulation), and its counter check reads FRAMES_DONE and FRAMES_DROPPED past 1,024.
   A run of the bench's size therefore does reach bit 10. Bits 11 to 15 would need 2,048
   to 32,768 frames and stay unreached.

   .. code-block:: text

      ERROR at 648502.159 ns: read of 030: 0000001f, expected 0000041f under mask 0000ffff

11: ``clk_access.sv:88``, the ACCESS_IDLE term of accept stuck at 1
   The clk side then loads the counter value into the response in every cycle in which
   it sees the request, not only in the cycle that takes it. The code address and data
   are loaded again too, but they are held while the request is out and the code
   memories are written in the cycle after the request, so only counter reads differ. The
   hclk side takes the response four to six clk cycles after the clk side took the
   request, and with the mutant a frame whose status word moves in between is counted
   by the read. The interface description gave no outcome for a counter read that meets
   the count of a frame, although the requirements ask for one wherever requests meet on
   one resource. It now states the RTL's rule: the count is taken on the third clk edge
   after the hclk edge that ends the read's first wait state, later only behind an
   earlier clk-domain access, and is held until the read ends. The ``registers`` run lets a held status word move one clk edge
   after that edge, during a FRAMES_DONE read, and the read must not count it:

   .. code-block:: text

      run registers: FRAMES_DONE read 9, taken at clk cycle 86652, status word of frame 8 moved at 86653
      ERROR at 753581.289 ns: FRAMES_DONE read as frame 8 left:  OKAY 9, expected 8

   Note that the mutant also lets the response change while the hclk side samples it
   without a synchronizer, which silicon could tear. The test does not show that.

16: ``path_metric_store.sv:104``, bit 2 of a state select inverted in start_high
   With 16 ACS units, unit 11 then takes its state with bit 5 inverted in the first three
   cycles of a step. For a stored start state of 11 or 43 the start metric 0 goes to the
   other of the two, 27 gets 256 like every other state, and 59 shares its 0 with 27.
   The specification gives the stored state 0 and every other state 256. Strong symbols
   outweigh a wrong start, so the mutant shows only when a frame starts from 11 or 43
   with weak first symbols. The runs started from a few stored states, and only two of
   those frames had erased first symbols. The ``channel_state`` run now ends with 17 SBAS
   frames of channel 34 that each start from the stored end state of the one before.
   The stored states take each value of the low four bits once, with bit 5 set on the
   odd ones, and every frame starts with 12 trellis steps of the weakest symbols. The
   generator keeps a frame only when a start from the stored state decodes it and a
   start from that state with bit 5 inverted gives other bits. The frame that starts
   from state 43 fails with the mutant, and the next frame loses its stored state:

   .. code-block:: text

      ERROR at 909649.428 ns: frame 64 word 1 (file word 615): got e9498b41 tlast 0, expected e9498b48 tlast 0
      ERROR at 911675.596 ns: frame 64 word 9 (file word 623): got 00046820 tlast 1, expected 00046821 tlast 1
      ERROR at 926702.284 ns: frame 65 word 9 (file word 633): got 00046801 tlast 1, expected 00046821 tlast 1

20: ``traceback.sv:88``, the traceback's read_pending is never reset
   This is the default draw's survivor 12 and is answered with that draw. No test was
   written for it here.

21: ``settings_crossing.sv:82``, the held term of written stuck at 0
   ``written`` then lasts one hclk cycle after a write. A write made while an earlier copy
   is still in its handshake must wait to be sent, and with the mutant it is forgotten:
   CONFIG_PENDING falls when the earlier copy is acknowledged, and the later copy goes out
   as if it were sent after a reset. The interface description keeps CONFIG_PENDING at 1
   from a write until a copy that holds it has been applied. The ``registers`` run wrote
   two settings back to back during a decode, but read STATUS only right after them,
   while the first copy still held CONFIG_PENDING. It now writes LDPC_CONFIG twice during
   an L1C decode, the second time while the first copy waits in the clk domain. The first
   copy is applied as the frame leaves, the F/NAV page behind it is claimed at once, and
   the second copy waits until the page has left. STATUS is read while the page is held
   in the output unit:

   .. code-block:: text

      ERROR at 753447.961 ns: read of 008: 00000002, expected 00000006 under mask 00000006

105: ``intake.sv:180``, at_last_beat stuck at 0 in the end of a frame
   The intake then leaves the frame state only at ``s_axis_tlast``. A frame whose expected
   last beat has no tlast is still dropped and its later beats still go unwritten, but
   the frame is handed on at its tlast and not at that beat, as the specification
   requires. The ``padding_and_errors`` run sent two such frames, each with its tlast
   close behind, so the hand-off time never showed. The run now stops its source after
   the expected last beat of the I/NAV frame whose tlast comes five beats later, and
   waits at most 20,000 cycles for that frame's dropped header and status word:

   .. code-block:: text

      ERROR at 469944.884 ns: frame dropped at its expected last beat: word 100 of 102 received after 20000 cycles

Results
-------

Both draws and the bench with coverage were run in the worktree on commit cfc38d6,
each with its own output folder and four jobs:

.. code-block:: text

   signoff run signoff/nav_decoder.toml --only bench,coverage,mutants -j 4:
   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     6 of 6 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 505 s
         survivors 9, 12, 13 and 23 (all), 108 and 110 (control), as in run r29

   signoff run signoff/nav_decoder.toml --only mutants --seed 2 -j 4:
   PASS  mutants      2 of 2 items passed, 386 s
         note: survivor 1 (all): rtl/sram_2p_512x16.sv:66: u_llr_banks.u_bank3.read_pending is never reset
         note: survivor 20 (all): rtl/traceback.sv:88: u_viterbi_core.u_traceback.read_pending is never reset

The seed-2 draw holds the same 30 and 20 mutants as before. The default draw's
survivors are answered apart and are unchanged here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL and testbench of 06aec79)
     - After (cfc38d6)
   * - Seed-2 draw, all modules
     - 73.3% (22 of 30)
     - 93.3% (28 of 30)
   * - Seed-2 draw, control logic
     - 95% (19 of 20)
     - 100% (20 of 20)
   * - Default draw, all modules and control (run r29 before)
     - 86.7%, 90%
     - 86.7%, 90%
   * - Coverage, lines and branches (run r29 before)
     - 99.2%, 97.6%
     - 99.18%, 97.63%
   * - Bench CPU time of the twelve runs (``rtl_simulation_s``)
     - 17.98 s
     - 17.98 s

The CPU times before and after agree by chance: the machine was shared, and single
runs moved by up to 0.5 s between the two measurements. The simulated time, which does
not depend on load, grew by 0.71 ms, about 8% of the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
     - Now also covers
   * - ``channel_state``
     - 613 us
     - 974 us
     - continuation flags after frames that store no state, weak starts from 16 stored
       states
   * - ``padding_and_errors``
     - 493 us
     - 649 us
     - a frame dropped at its expected last beat with the source stopped, an L1C frame
       with the flag, FRAMES_DONE and FRAMES_DROPPED past 1,024
   * - ``registers``
     - 627 us
     - 818 us
     - a settings write behind a copy still in its handshake, a counter read as a frame
       is counted
   * - ``hclk_reset``
     - 626 us
     - 626 us
     - ``hresetn`` in the first cycle of an ERROR response

``make model_test`` passes. The case files were written again with the three
generators in the order of ``tests/cases/README.rst``. Only the files of the three
changed runs differ: their beat and expected files grow by lines at the end, and the
control files of ``registers`` and ``padding_and_errors`` gain the new lines.

Open and not checked
--------------------

Mutants 1 and 20 stay listed. Mutant 1 changes no port by the reasoning above, which
no tool proved. The counter-read rule of the interface description is new. It states
the RTL of release 1.1 and was not derived from an earlier document. The gate-level
runs (``gatesim``) and the rest of sign-off were not run on the extended testbench.
