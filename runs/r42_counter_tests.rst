Run r42: testbench runs for the saturating error counters
=========================================================

Release 2.2 makes FRAMES_DROPPED and CRC_FAILURES stop at 0xFFFF, while FRAMES_DONE
keeps wrapping. The testbench gained two runs written from the interface description
and the specification, ``counters`` and ``crc_counter``, with their vectors from
``tests/make_cases.py``. Each takes its error counter to 0xFFFF and past it and
FRAMES_DONE past its wrap, and lets four frames meet a counter read on chosen clk edges.
It then applies ``hresetn`` alone and ``rst_n`` alone in traffic with the counter
saturated, ``rst_n`` during a read of the counter, and reads the counter in the first
cycle after each reset. The first runs were made in the working tree on commit a8ba01d
with the changed RTL and model, and the runs after the correction below on commit
72fb7f5, each time in a build folder of their own, on at most four threads of a shared
machine.

The sign-off command allows twelve runs and no reference inside the design, so its
bench runs ``counters`` after ``padding_and_errors`` in one simulation and takes
FRAMES_DROPPED to 0xFFFF by traffic: 65,533 one-beat dropped frames in 524,258 clk
cycles. ``crc_counter`` needs decoded frames, 1,508 cycles each, so it runs outside the
sign-off command, either with ``+preset``, where a bound-in module sets the counters at
the status word of the repeated frame (``make bench_counters``, ``make bench_gates``), or
by traffic in ``make bench_long``. Both runs fail on release 2.1's event counters, as RTL
and as the routed netlist, and pass on the new RTL.

What the first runs found
-------------------------

``crc_counter`` failed on the new RTL, and release 2.1's RTL and netlist failed it in
the same places. A frame is counted one clk edge after its status word moves, because
the output unit registers ``frame_sent``, ``frame_dropped`` and ``crc_failed``, so a
frame whose status word moves on the edge just before the edge that takes a counter
read is not in the value read. The interface description (Registers) said it was. Also,
a counter read that ``rst_n`` interrupts after the clk domain has taken it ended OKAY
with the count at some phases of the two clocks, where the interface description said
ERROR.

.. code-block:: text

   make bench (one of the runs is +test=padding_and_errors,counters):
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 64 s
   design bench/runs: 12 runs (at most 12)
   run counters: 65533 sends of frame 2 took 524258 cycles, 65535 frames since reset
   run counters: hresetn released with a read of counter 034:  OKAY 0000ffff
   run counters: rst_n asserted at 4436872.083 ns in a read of counter 034, 1 clk edges into it

   make bench_counters (simulator, +preset), run crc_counter:
   run crc_counter: counters preset to ffff, 0001, fffd at the status word of frame 2
   run crc_counter: counter 038 read fffe as frame 4 moved -1 edges from the read's edge, fffe before it
   ERROR at 55475.881 ns: counter 038 read as frame 4 moved: OKAY fffe, expected ffff
   run crc_counter: counter 038 read ffff as frame 5 moved 0 edges from the read's edge, ffff before it
   run crc_counter: rst_n asserted at 206886.885 ns in a read of counter 038, 5 clk edges into it
   ERROR at 206936.489 ns: a read of counter 038 interrupted by rst_n ended with OKAY ffff

   make bench_gates GATE_NETLIST=.../eco/6_final.v GATE_EXPECT=fail (release 2.1):
   ERROR at 27693.659 ns: counter 034 read as frame 6 moved: OKAY 0000, expected ffff
   ERROR at 104207.265 ns: counter 034 read in the first cycle after hresetn: OKAY 0005, expected ffff
   Bench runs: PASS, every run failed as expected

   make bench_long (Verilator, traffic alone):
   run crc_counter: 65533 sends of frame 2 took 98822258 cycles, 65535 frames since reset
   ERROR at 705843643.225 ns: counter 038 read as frame 4 moved:  OKAY fffe, expected ffff
   Bench runs: crc_counter ended with BENCH FAIL after 929 s (status 0)

The third error of ``crc_counter`` with the preset was the FRAMES_DONE read that meets
the wrap (``counter 030 read as frame 3 moved: OKAY ffff, expected 0000``), with its
status word one edge before the read's edge. In ``crc_counter`` by traffic the reset
comes at another phase of the clocks, and the read that it interrupts five clk edges in
ended with ERROR there.

The correction
--------------

The RTL was kept. The interface description (Registers) and the specification (Event
counters) were corrected to its behaviour: a frame is counted on the clk edge after the
one on which its status word moves, so a read includes a frame whose status word moved
two or more clk edges before the edge that takes it. A counter read that ``rst_n``
interrupts before that edge ends with ERROR. Once the edge has passed, the read ends
with OKAY and the count taken or with ERROR, whichever of the acknowledge and
STATUS.CLK_RESET reaches the hclk side first.

The testbench followed the corrected text and kept every case and offset. A frame that
meets a read is expected in the value read when its status word moves two or more edges
before the read's edge (the first expectations needed one edge), so the offsets of -1
now expect the value before the frame. The read that ``rst_n`` interrupts must end with
ERROR when the reset comes before the third clk edge after the hclk edge that ends its
first wait state. From that edge on it passes on ERROR or on OKAY with the count that
the testbench held when the read was taken, and fails on OKAY with another value. The
testbench also fails the run when a frame is counted while that read waits, since the
count taken is then not known. The vectors did not change.

Runs after the correction
-------------------------

The gate-level runs used the flow's own netlists: the changed layout's
``results/ihp-sg13g2/nav_decoder/change/6_final.v`` (SHA-256 beginning bb94ee062c7c)
and release 2.1's ``start/build/nav_decoder/results/ihp-sg13g2/nav_decoder/eco/6_final.v``
(36eb71396d08), both in the project's build folder ``build/nav_decoder``. The netlist
preset found the 48 counter flip-flops (``sg13g2_sdfrbpq_1``) in each.

.. code-block:: text

   make bench_counters (simulator, +preset), 3 s:
   run crc_counter: counter 030 read ffff as frame 3 moved -1 edges from the read's edge, ffff before it
   run crc_counter: counter 038 read fffe as frame 4 moved -1 edges from the read's edge, fffe before it
   run crc_counter: rst_n asserted at 206886.885 ns in a read of counter 038, 5 clk edges into it
   run crc_counter: the read of counter 038, interrupted after the edge that takes it, ended with OKAY ffff
   run counters: the read of counter 034, interrupted before the edge that takes it, ended with ERROR
   Bench runs: PASS, every run passed as expected

   make bench_counters_release, 8 s:
   ERROR at 28043.645 ns: counter 034 read as frame 6 moved: OKAY 0000, expected ffff
   ERROR at 206936.489 ns: a read of counter 038 interrupted by rst_n ended with OKAY 0004, not ffff
   Release counters: PASS, the runs fail on 87adc56 and pass on the current RTL

   make bench_gates GATE_NETLIST=.../change/6_final.v GATE_EXPECT=pass, 8 s:
   Bench runs: PASS, every run passed as expected

   make bench_gates GATE_NETLIST=.../eco/6_final.v GATE_EXPECT=fail (release 2.1), 7 s:
   run crc_counter: 25 frames received, 8 errors, 261.8 us simulated
   Bench runs: PASS, every run failed as expected

   make bench, 51 s:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 49 s
   run counters: the read of counter 034, interrupted before the edge that takes it, ended with ERROR
   run counters: 66612 frames received, 0 errors, 4466.9 us simulated

``make bench_long`` (Verilator, traffic alone) passed both runs in 913 s, 152 s of it
for the build. There the read that ``rst_n`` interrupts five clk edges in ended with
ERROR, the other outcome that the corrected text allows.

.. code-block:: text

   run counters: 65557 frames received, 0 errors, 3913.8 us simulated
   run crc_counter: 65533 sends of frame 2 took 98822258 cycles, 65535 frames since reset
   run crc_counter: counter 038 read fffe as frame 4 moved -1 edges from the read's edge, fffe before it
   run crc_counter: the read of counter 038, interrupted  after the edge that takes it, ended with ERROR
   run crc_counter: 65557 frames received, 0 errors, 706050.0 us simulated
   Bench runs: crc_counter ended with BENCH PASS after 754 s (status 0)

Release 2.1 still fails both runs, on the read that meets frame 6, the reads after
saturation, the read in the first cycle after ``hresetn`` and, in ``crc_counter``, the
read that ``rst_n`` interrupts, which returns the wrapped count 0x0004 where the
testbench holds 0xFFFF. The
table gives the errors of each run under the first expectations and under the corrected
ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Expectations
     - Release 2.1 RTL
     - Release 2.1 routed netlist
     - New RTL
     - Changed layout's netlist
   * - ``counters`` with the preset
     - first
     - 7
     - 7
     - 0
     - 0 (written from the DEF)
   * -
     - corrected
     - 7
     - 7
     - 0
     - 0
   * - ``counters`` by traffic (sign-off form)
     - first
     - 7
     - not run
     - 0
     - 0 (written from the DEF, 32 s in the simulator)
   * -
     - corrected
     - not run
     - not run
     - 0
     - not run
   * - ``crc_counter`` with the preset
     - first
     - 10
     - 10
     - 3
     - 3 (written from the DEF)
   * -
     - corrected
     - 8
     - 8
     - 0
     - 0
   * - ``crc_counter`` by traffic
     - first
     - not run
     - not run
     - 2
     - not run
   * -
     - corrected
     - not run
     - not run
     - 0
     - not run

The changed layout's ``6_final.v`` did not exist at the first runs. Its netlist was then
written by hand from ``change/6_final.def`` with OpenROAD's ``write_verilog``, the filler,
decap and antenna cells left out, into that run's build folder. The same commands on
release 2.1's DEF gave the 39,731 instances of release 2.1's ``6_final.v``, and both
netlists held the same instances.

Each new branch of the testbench was seen to fail on a bad input. Release 2.1 fails the
check of a read that meets a frame (``counter 034 read as frame 6 moved``) and the check
of the count that an interrupted read returns (``OKAY 0004, not ffff``). Two hand runs of
``crc_counter`` with the preset, each with a copy of the testbench in the build folder,
failed as they must. With the take edge moved to the sixth clk edge in the copy, the read
that ends OKAY five edges in counts as interrupted before it was taken
(``ERROR at 206936.489 ns: a read of counter 038 that rst_n interrupted before it was
taken: OKAY ffff``). With the count held one lower, the run reported both the frame
counted while the read waited and ``OKAY ffff, not fffe``.

Other results
-------------

The model's self-test (``make model_test``) gained ten checks of the counters, which
pass, and three of which fail with release 2.1's ``nav_model.py`` in a copy. The
sign-off bench's simulation time rose from 17.1 s to 25.3 s (23.9 s to 28.8 s in the
runs made while the machine was loaded), and was 23.5 s after the correction.
``make coverage`` reached 99.18% of lines and 97.63% of branches, and ``make mutants``
(three jobs, 561 s) caught 28 of 30 and 18 of 20 in control logic, with the survivors 9,
23, 108 and 110 of run r41. Its draw holds one mutant in ``event_counters``, which any
CRC failure catches. Five mutants of the saturation logic were planted by hand in copies
of the RTL, with the runs as they stood before the read interrupted by ``rst_n`` was
added:

.. list-table::
   :header-rows: 1

   * - Mutant in ``event_counters.sv``
     - Caught by
   * - ``frame_dropped && !frames_dropped_full`` reduced to ``frame_dropped``
     - ``counters`` with the preset (7 errors)
   * - ``crc_failed && !crc_failures_full`` with the flag not inverted
     - both runs with the preset
   * - ``crc_failures_full`` without bit 0
     - ``crc_counter`` with the preset (9 more errors)
   * - ``frames_dropped_full`` without bit 15 (stops at 0x7FFF)
     - ``padding_and_errors,counters`` by traffic (11 errors); not by the preset runs
   * - ``crc_failures_full`` without bit 15
     - ``crc_counter`` by traffic in Verilator (1,097 s, stopped at the limit of 12
       errors, every read after the repeated frame 0x7FFF); not by the preset runs

Not checked
-----------

``make coverage``, ``make mutants`` and the five hand-planted mutants were not run again
with the corrected expectations. No frame that meets a read moves two or more clk edges
before the read's edge, since the offsets run from -1 to 1 and the testbench lets a held
status word go no earlier than the hclk edge that ends the read's first wait state. The
rule that such a frame is in the value read is therefore not tested, and a read taken
one edge early would pass every meeting. A read that ``rst_n`` interrupts after its
take edge passes on ERROR as well as on OKAY, as the interface description allows, so a
fault that always gives ERROR there goes unseen. ``crc_counter`` by traffic
was not run on any netlist (about 10^8 cycles), and the sign-off command's netlist
simulation was not run. The preset starts each counter at 0xFFFD, so a full flag that
leaves out a high bit is found only by traffic, for CRC_FAILURES only by
``make bench_long``.
