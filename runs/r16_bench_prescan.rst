Run r16: testbench runs for the kept pre-scan and the settings-claim window
===========================================================================

The edge fetch now keeps its schedule pre-scan (914 cycles with the test codes) until
a settings copy, a code write or ``rst_n`` (RTL of commit d663e24), so only the first
L1C frame after one of them is pre-scanned. Two testbench runs were added at commit
02e5daf, and ``make bench``, ``make coverage`` and ``make mutants`` (four jobs) were run
on that commit. The bench passes its twelve runs in 15.1 s of simulation.

Pre-scan rule
-------------

The ``prescan`` run sends frames one at a time into an idle decoder. For each decoded
L1C frame the time from its last beat to its header, less its decode cycle count, must
be one constant plus the model's cycles from the decoder start to code A's first
position (924 when pre-scanned, 10 otherwise). Between the frames it writes
LDPC_CONFIG and CTRL with their own values, writes a stream word again and resets the
clk domain, and it passes a Viterbi frame and two dropped L1C frames, which leave the
kept pre-scan alone. The run failed on the RTL before the change (that of commit
746827b), with six frames 914 cycles late:

.. code-block:: text

   run prescan: frame 0 filled in 1739 cycles, header 945 after its last beat and decode, start 924
   run prescan: frame 1 filled in 1739 cycles, header 31 after its last beat and decode, start 10
   run prescan: 5 frames pre-scanned and 6 not, each 21 cycles plus the model's start cycles
   (RTL of 746827b)  frame 1: header 945 after its last beat and decode, not 31

At the ports every event that clears the kept pre-scan comes with a settings copy: a
code write needs CTRL.ENABLE written to 0 and back to 1, and after ``rst_n`` the hclk
side sends its settings again. No run can therefore show that a code write or ``rst_n``
alone brings the pre-scan back, and a mutant that removed either clear would be
equivalent for every legal input.

Settings-claim window
---------------------

The mutant "config_hold stuck at 0" survived because no run put a settings copy into
the clk domain on the edge at which the decoder claims a full half. The interface
description now gives the outcome, and the ``settings_claim`` run checks it. Its first
trial measures the delays from a frame's release to its claim and from a write's start
to its copy. Each later trial plans the release and the LDPC_CONFIG write so that the
copy arrives 2 cycles before, 1 before, at, 1 after or 2 after the claim, and the
frame's words must match the model with the value that the rule gives. With
``config_hold`` tied to 0 in a copy of ``rtl/control.sv`` the run fails in the three
trials at the claim:

.. code-block:: text

   run settings_claim: trial 3, copy 0 cycles after the claim (planned 0), claim 1755 after the release
   ERROR at 341444.092 ns: frame 6 word 0 (file word 180): got 041da803 tlast 0, expected 082da803 tlast 0
   run settings_claim: copies before, at and after the claim: 2, 3, 3
   run settings_claim: 8 frames received, 21 errors, 521.5 us simulated

This draw of ``make mutants`` no longer holds that mutant, because ``rtl/control.sv``
changed with the kept pre-scan, so the catch rests on the hand-applied mutant above.
The run also fails when no trial puts the copy at the claim (seen with every planned
distance set to 2). The code-access term of ``config_hold`` cannot be reached in
simulation: a code access is accepted only while the clk domain's copy has ENABLE at 0,
and a copy that sets it to 1 was sent at least one hclk cycle before the access, so it
arrives first and the access gets ERROR. Only a synchronizer that resolves late in
silicon can bring both in the same cycle.

Intake fill time and interval
-----------------------------

The ``prescan`` run ends with six L1C frames back to back at one offered beat a cycle
(clk 8.695 ns, 8.696 ns as simulated, hclk 16.666 ns, decoded stream always ready).
The intake moves one symbol a cycle, 1,739 cycles for an L1C frame into an idle block,
and gets few port B cycles while an L1C frame decodes. The interval between L1C frames
is therefore the decode count plus the rest of the fill. The same run on the RTL before
the change gives the comparison:

.. list-table::
   :header-rows: 1

   * - Figure (frames 2 to 6 of the stream)
     - Pre-scan every frame (RTL of 746827b)
     - Kept pre-scan (RTL of d663e24)
   * - Fill behind a decode of 3,558 / 4,359 / 5,131 cycles
     - 4,867 / 5,589 / 6,219
     - 4,865 / 5,587 / 6,217
   * - Interval less the frame's own decode
     - 1,864 every frame
     - 1,101 to 1,322
   * - Interval, mean and worst
     - 5,897 and 6,995 cycles
     - 5,295 and 6,374 cycles

The interface description gives the figures of the kept pre-scan as the L1C
throughput. The decoder now waits about 1,100 to 1,300 cycles a frame for the intake,
which the throughput figure, counted in decode cycles, does not show.

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage     lines 99.181 % (1695 of 1709), branches 98.005 % (786 of 802)
   PASS  mutants      all 93.333 % (28 of 30 caught, 1 proved equivalent)
                      control 90 % (18 of 20 caught, 1 proved equivalent)

The new runs catch the drawn mutant "cfg_applied stuck at 0" (``prescan``). The
survivors are listed below with what is known of each. None was answered with a test
in this run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - 10: ``viterbi_core.sv:156``, frame_type[2] stuck at 1 in the F/NAV match
     - Equivalent for every legal input. It changes only type 0, and an L1C frame
       never reaches the Viterbi core (dropped frames are not decoded). Not proved by
       the tool.
   * - 12: ``output_stream.sv:271``, bit_step inverted in the group reload
     - The next group of eight bits loads a cycle late, so every group costs an idle
       cycle on the decoded stream and the words are unchanged. The interface fixes no
       output rate, so no run can fail on it. Open.
   * - 107: ``bank_scheduler.sv:120``, one term of a bank's cycle count stuck at 1
     - It can add cycles only in a position where a read and a write meet on one word
       of a bank, with the read and write counts of the term. The stall schedule has 59
       and 54 such positions in an iteration of codes A and B. The draw does not name
       the term, and which counts it needs was not worked out. Open.
   * - 109: ``check_node_lane.sv:537``, lane 3's stage2_valid stuck at 1 at stage 3
     - Stage 3 also loads in cycles with no edge. Such cycles lie only between rows,
       and stage 4 takes a row's result on the edge after its last edge, so the
       result looks unchanged. Not proved.

Not checked
-----------

- The claim rule is exact only with ideal clocks. In silicon a copy within a cycle of
  the claim may go either way, which no simulation here shows.
- The gate-level runs, which the sign-off repeats on the netlists, were not run.
- Coverage still misses a code B that ends within its first three words
  (``edge_fetch.sv`` lines 177 to 179) and a code port request that waits for the
  edge fetch (line 340).
