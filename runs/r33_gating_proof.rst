r33: equivalence of the gated RTL with release 1.0
===================================================

Release 1.1 put 34 more clock gates in front of 2,411 register bits, and the
specification claims that every register holds in every cycle the value that it holds
in release 1.0 (commit 961e9ed). Until now only the register comparison of
``make release_compare`` stood behind that claim, in simulation. ``make gating_proof``
now proves it formally for each unit that changed, and ``make gating_proof_fault``
shows the proof failing on planted wrong enables.

How the proof works
-------------------

``tests/gating_proof/run.sh`` takes the release RTL from git and the current RTL from
``rtl/``. For each unit it reads both designs in Yosys (``read_slang``), with the gate
cell and the SRAM macros as empty boxes, and flattens them. ``gates_to_enables.py``
then removes every clock gate, in both designs, and gives each flop behind it a hold
multiplexer whose select is the gate's enable, so that both designs run on one clock.
The two clock ports become inputs that say whether ``clk`` or ``hclk`` has an edge in
a step, so the proof covers every order of edges of the two asynchronous clocks. The
script also names every register bit as release 1.0 names it and puts each at an
output port of its own. Yosys builds a miter over every port, every register bit and
every pin of the boxes, and ABC's property-directed reachability (``pdr``) proves that
no input sequence makes any of them differ.

The claim is therefore stronger than equal ports: every register bit of a unit must
equal its release counterpart in every step. Two groups of registers changed their
names and are paired by rule. The edge fetch's ``g_queue[k].word`` is ``queue_word[k]``,
and the intake's ``g_buffer[b].head_entry`` and ``tail_entry`` are split into the
release's ``*_word[b]``, ``*_value[b]`` and bit b of ``*_select``, with ``*_held`` as
bit b of ``*_valid``.

Units proved in one run are cut out of the runs of the units above them and compared
at their pins, as the SRAM macros are. This is sound because the design has no
combinational loop: a box whose inputs are equal in both designs up to a step gives
equal outputs in that step. The ACS units, the branch metric, the path-metric store,
the check-node lanes and the crossbars are the same text in both releases and are cut
out the same way.

Results
-------

``make gating_proof`` on commit d95ab68, on 4 jobs, took 10 min 22 s of wall time, and
no process grew beyond 334 MB. Every unit but one was proved, each in under 100 s. The
``nav_decoder`` unit ran out of its 600 s budget and sets the run time.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cut out and compared at pins
     - Bits behind gates
     - Latches in the miter
     - Verdict
   * - ``sram_2p_512x16``
     - the macro
     - 16
     - 34
     - proved, under 1 s
   * - ``sram_1p_512x64``
     - the macro
     - 64
     - 130
     - proved, 1 s
   * - ``intake``
     -
     - 304
     - 534
     - proved, 2 s
   * - ``frame_control``
     -
     - 100
     - 218
     - proved, 1 s
   * - ``clk_access``
     -
     - 138
     - 300
     - proved, 1 s
   * - ``register_file``
     -
     - 165
     - 350
     - proved, under 1 s
   * - ``settings_crossing``
     - ``sync_2ff``
     - 138
     - 286
     - proved, under 1 s
   * - ``traceback``
     -
     - 76
     - 148
     - proved, 93 s
   * - ``viterbi_core``
     - traceback, trace memory, ACS units, branch metric, path-metric store
     - 89
     - 178
     - proved, under 1 s
   * - ``ldpc_core`` (with ``edge_fetch`` and ``bank_scheduler``)
     - lanes, crossbars, code memories
     - 801
     - 1,642
     - proved, 44 s
   * - ``nav_decoder`` (with ``output_stream``, ``event_counters``, ``control``,
       ``intake`` and ``frame_control``)
     - LDPC core, Viterbi core, SRAM wrappers, register file, settings crossing,
       ``clk_access``
     - 684
     - 1,418
     - NOT PROVED, undecided after 600 s

The last lines of the run, with ABC's own verdicts:

.. code-block:: text

   ldpc_core: PROVED (44 s, 1642 latches, 19614 and gates; ldpc_core: 10 gates, 99 flops (827 bits), ...)
   nav_decoder: UNDECIDED after 600 s (600 s, 1418 latches, 11990 and gates; nav_decoder: 10 gates, ...)
   GATING PROOF FAIL: 10 of 11 units proved equal to release 961e9ed

   ldpc_core/pdr.log:    Property proved.  Time =    43.67 sec
   nav_decoder/pdr.log:  Reached timeout (600 seconds) in frame 89.
                         Property UNDECIDED.  Time =   600.25 sec

``make gating_proof_fault`` plants two wrong enables in a copy of the RTL, the register
file's gate without ``write_enable`` and the LDPC core's gate without ``ldpc_done``,
and runs those two units. Both proofs found a difference:

.. code-block:: text

   assign register_enable = ~hreset_n | hold_load | code_write_done | code_read_done;
   assign core_enable = ~rst_n | ldpc_start | (state != CORE_IDLE);
   register_file: DIFFERS in frame 1 (0 s, 350 latches, 2923 and gates; ...)
   ldpc_core: DIFFERS in frame 21 (23 s, 1642 latches, 19589 and gates; ...)
   Gating proof fault: PASS, both wrong enables were caught

What stays open
---------------

This section describes the first run, on commit d95ab68. The section "Top-level unit"
below closes it.

The output stream and the event counters are proved only as part of the
``nav_decoder`` unit, and that proof did not finish. Their gates rest on what other
units do. The event counters count on ``frame_sent``, which holds only because the
output stream raises ``crc_failed`` and ``frame_dropped`` together with it. The output
stream's gate closes in ``SEND_IDLE``, which holds only because no read is left
outstanding at the end of a frame. Two earlier runs of this unit, one with the intake
and the frame control cut out and one with the intake alone cut out, found a difference
in frames 9 and 13, both at ``u_output_stream.fetch_collected[2]``. In the second trace
the cut intake hands over a frame without the error flag whose type has no data bits,
which only type 7 has. The data phase then ends in the cycle in which its first fetch
goes out, the frame finishes with reads outstanding, and a late grant reaches the
stopped output stream. The real intake always flags type 7, so the trace cannot happen
in the design, but the proof that says so is the undecided ``nav_decoder`` run.

Longer runs by hand on the same ``nav_decoder`` miter did not decide it either, each
on one core beside the others:

.. list-table::
   :header-rows: 1

   * - ABC command
     - Budget
     - Verdict
   * - ``pdr``
     - 1,800 s
     - undecided, timeout in frame 173
   * - ``scorr``, then ``pdr``
     - 1,700 s
     - undecided, timeout in frame 101 (1,311 latches left after ``scorr``)
   * - ``dprove``
     - 1,500 s
     - undecided after interpolation and ``pdr`` (frame 173)

Until such a run finishes, the claim for these two units rests on the register
comparison of ``make release_compare`` and on the argument in the specification. A
next attempt can cut the intake out of this unit as well, with its ``frame_error``
output forced high whenever ``frame_tuser[2:0]`` is 7, and prove that property of the
intake on its own. That removes the trace above, but it was not tried, so other
traces of the same kind may remain.

The composition of the units was checked by reading, not by a proof. Between
961e9ed and this commit ``nav_decoder.sv`` and ``control.sv`` only pass ``scan_en`` to
the gated units (``git diff 961e9ed -- rtl/nav_decoder.sv rtl/control.sv``), and
``llr_banks.sv`` and ``check_message_store.sv``, which hold SRAM wrappers, are the
same text.

Top-level unit
--------------

A second run on commit 9e66172 proves the ``nav_decoder`` unit as well. The unit is
split further, and each split rests on a property that is itself proved.

Method
~~~~~~

The intake and ``control`` are cut out of ``nav_decoder`` and compared at their pins,
as the other boxes are. ``control``, which holds the event counters, is now a unit of
its own, with the register file, the settings crossing and ``clk_access`` cut out. What
stays in ``nav_decoder`` is the output stream, the frame controller, the bank and check
message wrappers and the reset synchronizer. A unit proof may assume a property of the
unit's inputs or a box's outputs, which both designs share, or of the current design's
registers. A difference then counts only in a step in which every assumption has held
in that step and in all steps before it.

Every assumed property is proved on the current RTL of the unit that produces the
signals, for every input sequence, with the outputs of its own boxes left free. The
idle property is proved on ``nav_decoder`` with the same cuts as its equality proof.
A property that holds in every reachable state of the current design therefore removes
no real trace from the miter. The boxes are equal in both designs at every pin by their
own proofs, so a property of the current design's box outputs holds for the release's
as well. ``properties.sv`` in ``tests/gating_proof/`` holds the properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Assumed by
     - Proved on
     - What it says
   * - ``output_events_with_sent``
     - ``control``, at its inputs
     - ``output_stream``
     - ``frame_dropped`` and ``crc_failed`` are high only with ``frame_sent``
   * - ``intake_flags_type7``
     - ``nav_decoder``, at the intake's outputs
     - ``intake``
     - ``frame_error`` is set whenever ``frame_tuser[2:0]`` is 7
   * - ``output_stream_idle_at_rest``
     - ``nav_decoder``, on the current design's registers
     - ``nav_decoder``, assuming ``intake_flags_type7``
     - in ``SEND_IDLE`` no read, grant, capture, fetch, output word, skid word or CRC
       check is pending

The idle property is the ``idle_at_rest`` assertion of the output stream. It is not
inductive on its own, and PDR left it undecided. It is proved together with four
properties that make it inductive, which no unit assumes:

* ``output_stream_fetch_ahead``: in the header and data phases of a frame without
  error, ``bit_index`` plus ``group_count`` is eight times the number of groups loaded,
  ``fetch_end`` is set exactly when the frame's last group is loaded, and each bank
  of an open fetch holds exactly one of request, grant and capture until it delivers.
  Because the last group covers the frame's last bit, the data phase cannot end with
  a fetch open.
* ``output_stream_words``: after the status word is pushed, only it and the data word
  ahead of it are held, and no CRC check is pending in ``SEND_WAIT``.
* ``output_handshake``: the output stream is busy only while the frame controller is in
  ``FRAME_OUTPUT_WAIT``, so ``output_start`` comes only to an idle stream.
* ``frame_control_flags_type7``: both queued frames of the frame controller keep the
  type-7 error flag.

Results
~~~~~~~

``make gating_proof`` on commit 9e66172, on 4 jobs, took 1 min 36 s of wall time, and
the largest process reached 334 MB (``/usr/bin/time -v``). Every unit and property was
proved. The traceback sets the run time.

.. code-block:: text

   control: PROVED (1 s, 203 latches, 1824 and gates assuming output_events_with_sent; ...)
   intake_flags_type7 of intake: PROVED (0 s, 63 latches, 475 and gates)
   output_events_with_sent of output_stream: PROVED (0 s, 129 latches, 966 and gates)
   output_stream_idle_at_rest and output_stream_fetch_ahead and output_stream_words and
     output_handshake and frame_control_flags_type7 of nav_decoder: PROVED (8 s, 235 latches,
     2060 and gates, assuming intake_flags_type7)
   nav_decoder: PROVED (18 s, 683 latches, 6194 and gates assuming intake_flags_type7,
     output_stream_idle_at_rest; nav_decoder: 3 gates, 53 flops (343 bits), 332 bits behind gates,
     9 boxes cut )
   traceback: PROVED (88 s, 148 latches, 1781 and gates; ...)
   GATING PROOF PASS: 15 of 15 units and properties proved, units equal to release 961e9ed

   nav_decoder/pdr.log:                 Property proved.  Time =    17.91 sec
   output_stream_idle_at_rest/pdr.log:  Property proved.  Time =     7.23 sec
   control/pdr.log:                     Property proved.  Time =     0.75 sec

The other ten units gave the verdicts of the first run, within a few seconds of its
times. The steps towards the proof of ``nav_decoder``, each with a 600 s budget on one
core:

.. list-table::
   :header-rows: 1

   * - ``nav_decoder`` proof
     - Latches
     - Verdict
   * - first run: intake, frame controller and ``control`` inside
     - 1,418
     - undecided, timeout in frame 89
   * - intake cut out, ``intake_flags_type7`` assumed
     - 885
     - undecided, timeout in frame 110
   * - intake and ``control`` cut out, ``intake_flags_type7`` assumed
     - 683
     - undecided, timeout in frame 68
   * - as above, with ``output_stream_idle_at_rest`` assumed
     - 683
     - proved, 18 s

The idle property of the current design alone (235 latches) stayed undecided after
600 s (timeout in frame 333), and, in a run by hand, after ``scorr`` and 300 s of
``pdr`` (frame 129). With the four properties beside it, it was proved in 7 s. In a run
by hand without its assumption, the ``control`` proof found a difference in frame 1,
because the event counters' gate rests on that property.

``make gating_proof_fault`` now plants six faults, each in a copy of the RTL of its own,
and runs the proof that must refute it. It took 1 min 13 s on 4 jobs, and every fault
was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof
     - Verdict
   * - register file's gate without ``write_enable``
     - ``register_file``
     - differs in frame 1
   * - LDPC core's gate without ``ldpc_done``
     - ``ldpc_core``
     - differs in frame 21
   * - event counters' gate without ``frame_sent``
     - ``control``
     - differs in frame 1
   * - output stream's word gate without ``skid_valid``
     - ``nav_decoder``
     - differs in frame 9
   * - intake's first beat of type 7 without the error flag
     - ``intake_flags_type7``
     - fails in frame 3
   * - frame controller leaving ``FRAME_OUTPUT_WAIT`` without ``output_done``
     - the idle property with its four
     - fails in frame 7

The two faults at ``control`` and ``nav_decoder`` show that a proof under its
assumptions still finds a wrong enable, so the assumptions do not empty it.

What this leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~

The assumptions of the next section hold for every proof of this run. The cuts are
sound for the reason given above, because the design has no combinational loop through
a box and each assumption is proved for every input sequence of its unit. How the units
are composed in ``nav_decoder.sv`` and ``control.sv`` is still checked by reading only.
The properties are proved on the current RTL, and the release's boxes inherit them
through the equality proofs of the boxes. The idle property and its four are proved as
one claim, and its planted fault, the frame controller's, shows that claim failing but
not which of the five failed. No fault was planted for each of the five alone.

What the proof assumes
----------------------

* ``scan_en`` and ``scan_mode`` are held low. Scan shift and capture are not covered.
* Both designs power up with every register at 0. Other power-up states, equal or not,
  are not covered, but a reset may come at any step of the input sequence.
* The gate cell is read as an ideal glitch-free gate: the gated clock has an edge
  exactly when its clock has one with the enable high. An asynchronous reset is read as
  a level that sets the register within the step.
* Yosys fills undefined bits of its own memory mapping with 0 in both designs. The RTL
  writes no undefined value itself.

The equivalence tool
--------------------

Before ABC, the project's equivalence tool was run by hand on the same gate-free
netlists, with the units above cut out and registers paired by name. It reported 210
register bits as different, among them ``u_control.u_event_counters.crc_failures``,
``u_ldpc_core.u_scheduler.held_read`` and ``u_output_stream.grant_delay1``. It compares
the next value of each register in every state, reachable or not, and 141 of these bits
stay equal only in the states that the design can reach. The other 69,
``settings_copy``, differ only at the data pin while the reset is asserted, when the
register ignores it. On ``intake`` alone it passed. Its modes that let registers go
unpaired were not tried, and the jobs of these trials are not committed. The tools
README gives its verdicts.
