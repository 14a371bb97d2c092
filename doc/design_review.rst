Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each
row gives the failing case, its severity, the fix now in the specification, and the
test or run that must show that the fix holds. Rows R1 to R11 come from the first
review of the plan, rows S1 to S6 from a second review of the plan and the
requirements, S7 from a failing bench run that changed the reset plan, S8 from
the throughput figures of the release run, and C1 to C6 from a review of the clock
gating and clock tree plan of release 1.1, which worked its cases through the plan,
the gated RTL and the tree step's results. Rows M1 to M21 cover the metal-only change
of release 2.2, and A1 and A2 the access crossing of release 3.0. A run named here is a run of the
top-level testbench (``tb/nav_decoder_tb.sv``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Intake writes shared port B with the lane write-back. L1C symbols that follow
       each other land 46 LLRs apart, so a beat put four writes on each of two banks,
       and each write froze all lanes, which took the decoder under 3.2 edges a cycle.
       Output reads on port A did the same.
     - The decoder always wins the bank ports. Intake writes and output reads wait in
       buffers for free cycles. Only lane conflicts freeze the lanes.
     - Run ``fill_during_decode`` (results and the L1C cycle count equal the model's);
       ``ldpc_edges_per_cycle`` in the workload.
   * - R2
     - serious
     - A short frame that ended while an L1C frame was still decoding, or while its
       results were still being sent, swapped the halves and overwrote posteriors in
       use.
     - A half returns to the intake only when the decoder and the output unit are done
       with it. ``s_axis_tready`` is low while the intake owns no half.
     - Run ``halves``: a 50-iteration L1C frame, then short frames, with
       ``m_axis_tready`` low across a frame end.
   * - R3
     - serious
     - A lane writes one posterior a cycle, so a short row after a long one waited
       for the long row's write-back and exceeded the 9 cycles that the schedule
       assumes, and its result overwrote the previous row's.
     - Row-result registers in each lane for every row still waiting (three, since
       degrees 17, 2 and 2 at latencies 6, 9 and 9 leave three live). The schedule
       generator keeps every row's latency at 9 or less, with the accumulated formula
       of S6. An assertion in the lane checks every row.
     - Test codes with rows of mixed degree up to 17 and falling-degree runs; the lane
       assertion in every run; the generator's refusal test.
   * - R4
     - serious
     - A row of degree 18 to 32 did not fit the 32-bit check message, and a message of
       -32 did not fit its 5-bit magnitude.
     - Row degree at most 17, FIFO sized for it, magnitudes clipped to 31.
     - Degree-17 and saturated rows in the test codes; the generator refuses a
       degree-18 row.
   * - R5
     - serious
     - L1C and SBAS frames end in a half-full beat. Counted in symbols they were
       dropped; written whole, the padding overwrote real symbols.
     - Frames are counted in beats and the upper four symbols of such a last beat are
       ignored.
     - Run ``padding_and_errors`` with nonzero padding nibbles.
   * - R6
     - serious
     - The lane channel held its 10,000 cells at 76% before the clock tree, and the
       edge-fetch channel had almost no rows.
     - Lane channel 450 um and edge-fetch channel 154 um high, derived from halo and
       cell count.
     - Placed run: density of each channel, global-route overflow 0.
   * - R7
     - serious
     - The write stage arrived at about 0.4 ns and the minimum stage at about 4.6 ns,
       a spread far over the 30% of the period allowed (2.61 ns at 115 MHz).
     - The address and write crossbars sit in the cycles that end at the SRAM pins, and
       Q = P - R_old in the read-crossbar cycle. Stage registers are named by stage.
     - Stage-balance report on the placed and the routed design.
   * - R8
     - moderate
     - SRAM input hold at the slow corner is 0.93 to 1.04 ns with a real clock slew,
       so a 0.5 ns clock advance left about 750 inputs failing hold.
     - SRAM clock pins about 1 ns ahead of the register leaves, set from the placed
       read and hold paths.
     - Hold at both corners in sign-off; the advance measured and recorded.
   * - R9
     - moderate
     - The per-channel start state and I/NAV CRC state live in SRAM without reset, so
       the first continuous frame after reset started from unknown data.
     - 48 valid flops, cleared by reset, by a dropped frame and by a failed CRC.
     - Run ``channel_state``; the four-state run with no unknown control output.
   * - R10
     - moderate
     - The settings copy could change mid-frame, a code write could meet the edge fetch,
       and ``hresetn`` alone reset a decode in progress.
     - The copy is applied between frames; code accesses only while idle and disabled,
       with ERROR otherwise; after ``hresetn`` alone the frame in flight finishes.
     - Runs ``clk_reset``, ``hclk_reset`` and ``registers``.
   * - R11
     - moderate
     - Early stop on "every row satisfied" stopped on a non-codeword, because a later
       row flipped a posterior that an earlier row had counted.
     - Stop only after an iteration with every row satisfied and no sign change at
       write-back.
     - Model case built to flip a sign after its row passed; its iteration count in the
       bench.
   * - S1
     - serious
     - In a continuous-code frame traced back from the best metric at its end, the last
       bit meets only two of its symbols, a distance of 2 against the code's 10, and
       those bits hold the CRC. At Es/N0 of 0 dB about 2% of such frames fail.
     - Types 1, 2 and 6 carry the next frame's first 64 symbols. Traceback starts at
       their end and only the frame's own bits are sent.
     - Model test of the last bits' error rate with and without the look-ahead; the
       workload's continuous channels.
   * - S2
     - serious
     - The deinterleaver table gave sizes but no direction. L1C is written by rows and
       sent by columns, Galileo the other way, so one rule for both left every
       Galileo page undecodable.
     - The specification gives the index formula for each type.
     - Model test of the second symbol's index for L1C (46) and I/NAV (8); every run
       encodes with the inverse of these formulas.
   * - S3
     - moderate
     - A channel that changed satellite or lost one frame started its next continuous
       frame from a stale state, which can lose a noise-free frame.
     - ``s_axis_tuser[3]`` marks a frame that directly follows its channel's previous
       one. Without it the stored state is ignored.
     - Run ``channel_state``.
   * - S4
     - serious
     - Rows shorter than the mean need more check-message accesses than the single port
       gives, and nothing stalled for them, so a lane could use a message that had not
       arrived.
     - Message accesses are counted in each position's cost, so the lanes freeze while
       the port catches up. The generator spreads them.
     - The cycle count against the model in every L1C frame.
   * - S5
     - moderate
     - The next Viterbi frame of a channel could start before the previous frame's CRC
       had set its stored state, so the result depended on back-pressure.
     - The decoder takes the next frame only after the output unit has sent the
       previous one and the channel state is updated.
     - Run ``channel_state`` with back-pressure across the frame end.
   * - S6
     - serious
     - The latency formula 6 plus the degree difference ignored write-back delay that
       carries over from earlier rows, so a run of degrees 11, 8 and 5 reached 12.
     - The generator computes each row's write start as the later of its read end plus
       6 and the end of the previous row's write-back, and refuses a latency over 9.
     - Generator test of the 11, 8, 5 run; the lane assertion.
   * - S7
     - moderate
     - With ``hresetn`` released through a two-flop synchronizer, an AHB transfer in
       the first cycle after ``hresetn`` rose completed with OKAY while the slave was
       still in reset, so a register write was lost.
     - ``hresetn`` reaches the hclk registers directly. AHB-Lite already releases it
       on an ``hclk`` edge, and the constraints time it with recovery and removal.
     - Run ``hclk_reset``: a write in the first cycle after each ``hresetn`` reads
       back.
   * - S8
     - moderate
     - Every L1C frame read both schedules again before decoding, only to count each
       lane's rows and keep code B's first words. With the test codes that took 914
       cycles, about a fifth of the workload's mean L1C decode, and the throughput
       figure left it out.
     - The row counts and code B's first words are kept until a clk-domain reset, a
       code write or a settings copy, so only the first L1C frame after one of them
       is pre-scanned.
     - The ``prescan`` run of the testbench; the model's pre-scan self-test.
   * - C1
     - serious
     - With the rebuilt tree the flow stopped at global routing: 3 tracks of overflow
       on 2 gcell edges at the upper banks' north-east corner and the notch's inner
       corner with the release 1.0 netlist, and 80 tracks with the gated one. No
       routed skew, SRAM advance, hold or power figure existed for the new tree.
     - The global router holds back less capacity on Metal2, Metal3 and Metal5 (see
       Routing layers and power grid). Splitting the access and register-file gates
       by place was tried and taken back, since it moved the code data registers and
       overflowed more (run r28).
     - The overflow check of every flow run, which refuses detailed routing; runs r28
       and r29.
   * - C2
     - moderate
     - A gate on ``hrdata``, or on a register loaded in the AHB address phase, would
       take its enable straight from the bus inputs, so the input path (8.3 ns outside
       the block) would end at the gate's latch, whose clock runs ahead of the leaves,
       and no input budget covers it. The bank scheduler's position gate rests on the
       core always passing through ``CORE_FINISH`` to reach idle.
     - ``hrdata`` and the register file's ``code_address`` stay on the free hclk. The
       scheduler's rest condition is an assertion (``idle_at_rest``).
     - Sign-off setup on the AHB input paths; the assertion in every testbench run.
   * - C3
     - minor
     - ``register_enable`` takes ``hresetn``, a port, and ``access_error``, a clk
       register read on hclk without a synchronizer, against the rule that enables
       come from registers of their own clock.
     - Both are safe and the reasons are written under Hold and enable timing:
       the release of ``hresetn`` is timed to the gate like any other input path, and
       ``access_error`` is held while the synchronized acknowledge is high. Up to
       release 2.2 ``rst_n`` cleared the flag while the hclk side could still see
       the acknowledge (row A1); from release 3.0 it has no reset.
     - Runs ``hclk_reset``, ``registers`` and ``code_access_clk_reset``.
   * - C4
     - minor
     - The plan said that a reset of one domain never opens or closes a gate of the
       other. ``rst_n`` alone opens ``u_transmit_gate`` through ``clk_reset_flag`` and
       ``dirty``, and ``hresetn`` alone closes ``u_access_gate`` and ``u_copy_gate``
       through the dropped requests. The reset terms in the enables were not written
       down.
     - The Resets paragraph of Clock gating gives both paths and the reset terms.
     - Runs ``clk_reset`` and ``hclk_reset``, each reset alone in mid-traffic.
   * - C5
     - minor
     - The least SRAM advance of 0.8 ns at the slow corner assumed a fast-to-slow
       ratio of 0.45. The rebuilt tree gave 0.36, so 0.8 ns would leave 0.29 ns at the
       fast corner, under the 0.36 ns that input hold needs.
     - The least advance is 1.0 ns, and the tree step raises it where the fast-corner
       hold slack at any SRAM input falls short.
     - Sign-off hold at the fast corner on the SRAM inputs; the clock report.
   * - C6
     - minor
     - With the SRAM clock pins on a tree of their own, the plan still said they hang
       on ungated taps of the register tree, and the read-path budget left out the
       derates on the now unshared clock paths, about 0.14 ns at the slow corner.
     - The wording follows the tree, and the SRAM clock advance section counts the
       0.14 ns.
     - Sign-off setup at the slow corner on the SRAM read paths.

Metal-only change of release 2.2
--------------------------------

The change of release 2.2 (saturating FRAMES_DROPPED and CRC_FAILURES through spare
cells) was reviewed from its specification and change plan alone, with the cells'
models and Liberty tables, before its layout was timed. The review modelled the
full-flag tree and an incrementer of the described form over all 131,072 pairs of
counter value and event, with no miss, and modelled one counter through scan load,
saturation and reset. It found no fault in the cases below, each of which holds for
the reason given in the specification: the loop through the incrementer (the flag
takes the register bits alone), the tree's function and gate counts, hold on the new
paths, the tie cells, scan shift, the counters' clock gate, reset assertion and
release, a read on the edge on which a counter saturates or one edge before or after
it, and FRAMES_DONE. Rows M1 to M21 are the faults that it found.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The path from ``q[12]`` runs through seven one-size spare gates and eight new
       wires into the 15-stage carry chain. With spares chosen only by distance from
       their drivers, a trial of the stage left 0.10 ns of setup slack at the slow
       corner, against 2.55 ns before the change, and another choice of spares missed
       by 0.66 ns.
     - The stage takes spares from two more groups than cover the plan, chooses them
       from the chain back to the registers, and then moves gates to shorten the
       slowest estimated path. The counter paths keep 0.611 ns (run r43).
     - ``make change_timing`` and the sign-off's slack check at every corner.
   * - M2
     - moderate
     - The query took as chain gates every load of the event net that reaches the
       counter. A scan data input on a counter register would have been moved to the
       gated event, which changes shift only when 16 counter bits and the event
       register all hold 1.
     - Only combinational loads can be chain gates. The stage stops unless there are
       exactly two, and unless every other load is a scan data input.
     - The stage's own check; ``make change_faults`` sees it stop on its own result;
       scan shift through all eight chains on the changed netlist.
   * - M3
     - moderate
     - A buffer on the event net, or bit 0 built as an XNOR of an inverted event, makes
       the query find the wrong net or no chain.
     - The stage stops unless bit 0's data input comes from an XOR or XNOR gate, and
       on any event-net load that is neither a chain gate nor a scan data input.
     - The stage's own checks; the equivalence proofs.
   * - M4
     - moderate
     - The plan read "1 NAND of the two high terms, 1 NOR of the two low terms, then 1
       inverter". With the inverter on the NAND the counter never counts from 0 and
       still wraps.
     - The specification says that the inverter follows the NOR.
     - Equivalence of the changed layout with the changed RTL (sign-off ``equiv`` and
       ``rtl``).
   * - M5
     - moderate
     - The MUX2, AOI21 and XNOR2 pins were named by position. A MUX2 with ``A0`` on a
       register bit and ``A1`` tied gives a full flag wrong only at 0xFAFF and 0xFFFF.
     - The specification and the stage name the pins: MUX2 ``S`` and ``A1`` used and
       ``A0`` tied, AOI21 ``A1`` and ``A2`` used and ``B1`` tied, XNOR2 ``A`` used and
       ``B`` tied.
     - Equivalence proofs, which cover all 65,536 values; the spare-cell report counts
       the inputs each used spare keeps on its tie net.
   * - M6
     - moderate
     - The choice of spares by distance from the drivers pulls the OAI21 towards the
       event register and lets the first counter take the nearest spares.
     - Gates are taken from the chain back to the registers, the counters in turn, and
       ties fall to the database's instance order.
     - Two runs of the stage gave the same layout (run r43).
   * - M7
     - minor
     - The spare-cell section gave 0.35 ns for a one-size NAND gate on 320 um. The
       Liberty tables give up to 0.48 ns falling, and 0.58 to 0.70 ns for a NOR gate's
       rising output.
     - The change's own delay estimate uses 0.75 ns a millimetre for an inverter or
       NAND gate and more for the weaker cells, read from the trial's paths.
     - Sign-off slack and the change's timing record.
   * - M8
     - minor
     - One-size gates on long wires give slow transitions (an OAI21 output about
       1.2 ns on 450 um at the slow corner).
     - The longest new net is 496 um (run r43), and the sign-off checks every slew.
     - Sign-off ``electrical``.
   * - M9
     - minor
     - A record of the new paths alone misses the rerouted nets' other loads, such as
       each counter bit's read path and scan data pin.
     - The change's timing record gives the block's worst setup and hold beside the
       counter paths, in both modes at three corners.
     - ``make change_timing``; sign-off ``slack``.
   * - M10
     - moderate
     - A long change wire can break an antenna rule, and a metal-only change cannot
       add a diode.
     - The stage checks antennas after routing, and repairs nothing by adding cells.
     - Sign-off ``antenna`` and the stricter antenna deck; ``frozen`` fails on any new
       cell.
   * - M11
     - moderate
     - The steps did not say what happens to metal fill.
     - The release layouts carry no metal fill, since the kit's density rules pass
       without it, so the stage fills nothing. The specification says so.
     - Sign-off DRC with the density rules; the GDS comparison.
   * - M12
     - minor
     - ``dont_touch`` left off the used spares and their tie nets lets a later repair
       resize a spare or buffer a tie net.
     - The stage sets the mark again after connecting.
     - The spare-cell report checks the mark on every used spare.
   * - M13
     - moderate
     - The project's own equivalence proof takes every ``spare_*`` instance out after
       checking that none drives a load, so it stops on the changed layout.
     - That proof runs on the placed full layout of the current RTL, where no spare is
       used. The changed layout is proved by the sign-off command's ``equiv`` and
       ``rtl``.
     - Sign-off ``equiv`` and ``rtl`` on the changed layout.
   * - M14
     - moderate
     - The spare-cell report's release 2.1 rules fail on the changed layout by design.
     - The report takes the change's record of used spares, lists them by name, holds
       the free spares to the old rules and reports the farthest register from a free
       spare of each type.
     - ``make spare_report`` on the changed layout, and its case with a used spare
       left off the list, which must fail.
   * - M15
     - moderate
     - Scan capture patterns made for release 2.1 expect 0x0000 where release 2.2
       holds 0xFFFF, and no pattern aims at the 42 new gates.
     - The block delivers scan chains and their shift test, not capture patterns. The
       integration notes say that capture patterns must come from the changed netlist.
     - Not tested; listed as open.
   * - M16
     - moderate
     - The outcome of a counter read that ``rst_n`` interrupts was not stated.
     - Before the clk edge that takes its request it ends with ERROR, as a code access
       does. After that edge it ends with OKAY and the count taken, or with ERROR,
       whichever of the acknowledge and STATUS.CLK_RESET reaches the hclk side first
       (interface description, Resets).
     - Run ``clk_reset``.
   * - M17
     - moderate
     - The outcome of a counter read whose address phase follows ``hresetn`` while the
       acknowledge of a cut access is still up was not stated for the counters.
     - The read waits for that acknowledge to fall and returns its own register
       (interface description, counter reads).
     - Run ``hclk_reset``.
   * - M18
     - minor
     - Two rules for ERROR on a counter read disagreed near a reset: "while the clk
       domain is in reset" and "while STATUS.CLK_RESET reads 1".
     - The interface description keeps the STATUS.CLK_RESET rule alone.
     - Runs ``clk_reset`` and ``counters``.
   * - M19
     - moderate
     - Software cannot tell whether the counters wrap or saturate. A driver for
       release 2.1 takes differences modulo 65,536 and reads nothing once a counter
       holds 0xFFFF.
     - No register changes in a metal-only change that is limited to the counters.
       The interface description says that no register tells the behaviours apart and
       that a difference with a saturated counter has no meaning.
     - Not testable; listed as open.
   * - M20
     - minor
     - Simulation presets a counter near 0xFFFF and never passes 0xFAFF, where a
       swapped MUX2 would fail.
     - The equivalence proofs cover every value; the testbench limit is listed.
     - Sign-off ``equiv`` and ``rtl``.
   * - M21
     - minor
     - Detailed routing after the incremental global route also reroutes nets near the
       change.
     - The sign-off counts every rerouted net (99 for 95 touched, run r43), and the
       rerouted nets are timed with the rest.
     - Sign-off ``frozen`` and ``slack``.

Access crossing of release 3.0
------------------------------

Two faults of the code access crossing were found in the released RTL of every
release up to 2.2, by cutting code accesses with one domain's reset at many phases of
the two clocks. Both are of one kind: a reset of one domain cleared data of the
handshake while the other domain could still act on that handshake through its
synchronizer. Release 3.0 mends both in the RTL and is laid out anew.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - serious
     - A code access that the clk domain refuses (ENABLE still set in its copy, a frame
       in the decoder) and that ``rst_n`` cuts while the refusal's acknowledge is on
       its way ended OKAY in 15 of 34 cuts of a write and 10 of 28 of a read (run
       r46). ``rst_n`` cleared
       ``access_error`` while the hclk side still saw the acknowledge for up to two
       hclk edges, before STATUS.CLK_RESET reached it. A write then moved
       CODE_ADDRESS to the next word with the word unwritten, and a read returned 0.
     - ``access_error`` has no reset. It is set with the acknowledge and held until
       the next one (specification, Clocks, resets and modes).
     - Run ``code_access_clk_reset``, which fails on release 2.2's RTL, and
       ``make bench_access_release``.
   * - A2
     - serious
     - ``hresetn`` cleared the access kind, the code address and the low word of a
       code write while the clk side could still take the request for up to three
       clk edges. The clk side then carried out a read of word 0, or in silicon
       could write {H, 0} or a mix of the fields to a word that software did not
       write.
     - The AHB slave and the register file load hold registers without reset on the
       edge on which the request rises, and the clk side reads only those. The
       registers keep their documented reset values.
     - Run ``code_access_hclk_reset`` at the ports, and its check of the fields that
       the clk side takes (``make bench_access_release``), which fails on release
       2.2's RTL.

