r44: gating proof of release 2.2
================================

Release 2.2 makes FRAMES_DROPPED and CRC_FAILURES saturate at 0xFFFF, while
FRAMES_DONE keeps wrapping. ``make gating_proof`` and ``make release_compare`` both
compared the gated RTL with release 1.0 (commit 961e9ed), whose counters wrap, so after
the change they no longer compared like with like. Every run of this record was made on
commit a8ba01d with release 2.2's change of ``rtl/event_counters.sv`` in the working
tree, on 3 jobs, in a build folder of its own.

Before the fix
--------------

The proof of ``control``, which holds the event counters, was left undecided. The two
designs differ only after 65,535 dropped frames or CRC failures, far deeper than the
search goes, so the proof neither found the difference nor proved equality. Every other
unit and property was proved as in run r33.

.. code-block:: text

   control: UNDECIDED after 120 s (121 s, 203 latches, 1839 and gates assuming output_events_with_sent; ...)
   GATING PROOF FAIL: 14 of 15 units and properties proved, units equal to release 961e9ed

   control/pdr.log:  Reached timeout (120 seconds) in frame 501.
                     Property UNDECIDED.  Time =   120.64 sec

The fix
-------

The reference stays release 1.0's RTL, taken from git, with release 2.2's one change of
function applied to it. ``tests/gating_proof/saturating_counters.patch`` holds that
change, written against release 1.0's ``event_counters.sv``. Its added and removed lines
are those of release 2.2's change of the current file, which was checked by comparing
the two diffs line by line. ``run.sh`` applies it with ``patch`` without fuzz and
forward only, so that a patch that applies only in part, not at all or a second time
stops the run. The unit proofs then claim that the gated RTL equals release 1.0 with
saturating counters, which leaves clock gating no room to change anything else.

The patch check was seen to fail. Given release 2.1 (commit 87adc56) as the release,
whose counters already sit behind their gate, the run stops before any proof:

.. code-block:: text

   == release 87adc56 with saturating_counters.patch
   Hunk #1 FAILED at 11.
   1 out of 2 hunks FAILED
   GATING PROOF FAIL: saturating_counters.patch does not apply to release 87adc56

The register comparison compares the counters too, so its release copy takes the same
patch, with the same check, in ``tests/release/release_shadow.py``. Its runs are now
read from the testbench plusargs of ``design.json`` instead of a list of its own, so
that a run added there is compared as well. A run that chains tests
(``+test=padding_and_errors,counters``) is compared as one run, and an entry of any
other form stops the comparison.

Results
-------

.. code-block:: text

   make gating_proof:
   == release 961e9ed with saturating_counters.patch
   control: PROVED (0 s, 203 latches, 1867 and gates assuming output_events_with_sent; control: 1 gates,
     18 flops (101 bits), 48 bits behind gates, 3 boxes cut )
   ldpc_core: PROVED (43 s, 1642 latches, 19614 and gates; ...)
   traceback: PROVED (91 s, 148 latches, 1781 and gates; ...)
   GATING PROOF PASS: 15 of 15 units and properties proved, units equal to release 961e9ed with
     saturating_counters.patch

.. list-table::
   :header-rows: 1

   * - ``make gating_proof``
     - Before
     - After
   * - Verdict
     - FAIL, 14 of 15 proved
     - PASS, 15 of 15 proved
   * - ``control``
     - undecided after 120 s (frame 501)
     - proved in 0.82 s
   * - Wall time
     - 2 min 10 s
     - 1 min 41 s
   * - Largest process
     - 1,096 MB
     - 334 MB

The other units gave the verdicts of run r33 within a few seconds of its times, and the
traceback sets the run time. The times and sizes come from ``/usr/bin/time -v``.

``make gating_proof_fault`` now plants seven faults. The seventh is in the new counter
logic: the full flag of FRAMES_DROPPED is taken as the OR of its bits, so the counter
stops at 1. The run took 1 min 23 s, and every fault was caught:

.. code-block:: text

   == fault 7, control, with event_counters.sv changed to:
       assign frames_dropped_full = |frames_dropped;
   control: DIFFERS in frame 2 (0 s, 203 latches, 1845 and gates assuming output_events_with_sent; ...)
   Gating proof fault: PASS, all 7 planted faults were caught

``make release_compare`` passed on every run. In ``padding_and_errors,counters``,
FRAMES_DROPPED reaches 0xFFFF after 65,535 dropped frames and stays there for six
more, and the patched release follows it:

.. code-block:: text

   run counters: counters checked, 65548 frames, 65541 dropped, 2 failed CRC (000c, ffff, 0002)
   == run padding_and_errors,counters: BENCH FAIL RELEASE COMPARE PASS
   release compare: 893263 checks of 624 registers and the outputs, 0 mismatches
   RELEASE COMPARE PASS: every register equals the release's in every run

A build of the same sources with release 1.0 unpatched, run by hand, found 65,779
mismatches in that run, the first where the release wraps:

.. code-block:: text

   release compare: 4324000 ns, nav_decoder.u_control.u_event_counters.frames_dropped is ffff, release 0000

``make release_compare_fault`` failed all twelve runs on its wrong enable, as it should
(3 min 14 s).

Faults that the proof does not refute
-------------------------------------

With the saturation dropped from the current RTL, the current counters wrap like
release 1.0's. The proof of ``control`` against the patched release stays undecided
(120 s, frame 764), so ``make gating_proof`` fails on that fault, but it does not find
the difference. A bounded search by hand (``bmc3``) reached 245 of the 65,536 steps in
300 s. The fault is not in ``make gating_proof_fault``, which counts only a refuted
fault. The register comparison does catch it. Run by hand on a copy of the RTL with
the saturation of FRAMES_DROPPED dropped, it failed in the counter run alone:

.. code-block:: text

   release compare: 4324000 ns, nav_decoder.u_control.u_event_counters.frames_dropped is 0000, release ffff
   release compare: 893363 checks of 624 registers and the outputs, 65769 mismatches

A fault that the current and the patched release share, such as a wrong saturation
written into both the RTL and the patch, is not found by either check. It is left to
the testbench and the reference model.

The fault target of the register comparison
-------------------------------------------

``make release_compare_fault`` reported a pass whenever ``run.sh`` failed, for any
reason. An unparsed plusargs entry stopped the comparison before any run, and the
target still printed ``Release compare fault: PASS, the wrong enable was caught``. The
target now also needs a run log with ``RELEASE COMPARE FAIL`` and clears its work folder
first, so that an old log cannot count. Given release 2.1, where the patch stops the
comparison, it fails:

.. code-block:: text

   Release compare fault: FAIL, the comparison stopped before any run reported a mismatch

What failed or went unchecked
-----------------------------

* The testbench reported ``BENCH FAIL`` in ``padding_and_errors,counters``, in the
  testbench as it stood during this run, with two counter reads early in the
  ``counters`` test one above their expected value (``read of 030: 00000003, expected
  00000002``). ``run.sh`` passes a run on its comparison verdict and the simulator's
  exit status only, and the simulator exits with 0 after a testbench error, so the
  comparison passed. The cause of the testbench error was not examined.
* No compared run takes CRC_FAILURES to 0xFFFF. The ``crc_counter`` test is not among the
  plusargs of ``design.json``, so the register comparison does not run it. The proof
  covers that counter for every input sequence.
* The register record still comes from a synthesis of release 1.0 without the patch.
  The patch adds no register, so the 624 compared registers are the same.
* The assumptions and the open points of run r33 still hold. Scan is not covered, both
  designs power up at 0, and the composition of the units is checked by reading.
