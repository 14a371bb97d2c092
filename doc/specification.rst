Specification
=============

nav_decoder is the forward-error-correction decoder of a 48-channel GNSS receiver.
It takes soft symbols a frame at a time from the tracking engine, deinterleaves them
as they are written, decodes GPS L1C frames with a layered offset min-sum LDPC
decoder and every other signal with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded bits with their status to the navigation CPU. It is one flat block on
IHP SG13G2 with eight SRAM macros. Releases 2.0 to 3.0 are timed at 140 MHz at the
slow corner (1.08 V, 125 C). Release 2.1 adds spare cells for metal-only changes,
release 2.2 makes two error counters saturate through them, and release 3.0 mends
the access crossing under a reset of one domain in a new layout. Release 1.2 is the
115 MHz grade of the same design and is built from its own commit (9a3acc7).

This document fixes every width, saturation, tie-break and cycle count that the
reference model (``model/``) and the RTL share. The ports, registers and frame
formats are in the interface description, which repeats nothing given here.

Signals
-------

Each frame carries one signal type in ``s_axis_tuser[2:0]``. ``s_axis_tuser[3]`` is
the continuation flag, which the tracking engine sets when the frame directly follows
the previous frame of the same channel on the same satellite, with no frame lost.

.. list-table::
   :header-rows: 1

   * - Type
     - Signal
     - Symbols
     - Beats
     - Deinterleaver
     - Code
     - Decoded bits
     - CRC-24Q over bits
   * - 0
     - GPS L1C subframes 2 and 3
     - 1,748
     - 219
     - 38 x 46, by columns
     - LDPC (1,200, 600) then (548, 274)
     - 600 + 274
     - 0 to 599, and 600 to 873
   * - 1
     - GPS L2C CNAV
     - 600 + 64
     - 83
     - none
     - K=7, continuous
     - 300
     - 0 to 299
   * - 2
     - GPS L5 CNAV
     - 600 + 64
     - 83
     - none
     - K=7, continuous
     - 300
     - 0 to 299
   * - 3
     - Galileo I/NAV page part
     - 240
     - 30
     - 8 x 30, by rows
     - K=7, terminated, G2 inverted
     - 120
     - even and odd parts together
   * - 4
     - Galileo F/NAV page
     - 488
     - 61
     - 8 x 61, by rows
     - K=7, terminated, G2 inverted
     - 244
     - 0 to 237
   * - 5
     - Galileo C/NAV page
     - 984
     - 123
     - 8 x 123, by rows
     - K=7, terminated, G2 inverted
     - 492
     - 0 to 485
   * - 6
     - SBAS L1
     - 500 + 64
     - 71
     - none
     - K=7, continuous
     - 250
     - 0 to 249

Type 7 is not defined. A frame of type 7, or one whose ``s_axis_tlast`` does not come
on exactly the beat that the type gives, is dropped (see Frame errors).

A continuous-code frame (types 1, 2 and 6) carries, after its own symbols, the first
64 symbols of the next frame of its channel. The decoder traces back from the end of
those 64 symbols, so the frame's last bits, which hold its CRC, are decided with 32
trellis steps of look-ahead. The tracking engine's symbol buffer sends those 64
symbols twice, once at the end of a frame and again at the start of the next.

Symbols and LLRs
----------------

A beat carries eight 4-bit two's-complement symbols, symbol j of the beat in
``s_axis_tdata[4j+3:4j]``. A positive symbol favours the bit 0. The last beat of
types 0 and 6 carries four symbols, and its upper four nibbles are ignored, whatever
they hold. Only the first beat's ``s_axis_tid`` and ``s_axis_tuser`` are used.

Received symbol k (counted from 0 over the frame) is written, sign-extended to
8 bits, at LLR index i of the frame:

.. list-table::
   :header-rows: 1

   * - Types
     - LLR index of received symbol k
   * - 0
     - (k mod 38) x 46 + k div 38
   * - 3, 4, 5 with C = 30, 61, 123
     - (k mod C) x 8 + k div C
   * - 1, 2, 6
     - k

The L1C transmitter writes its 38 x 46 array by rows and sends it by columns. The
Galileo transmitter writes its 8 x C array by columns and sends it by rows. The
formulas above undo each.

LLR index i of a frame lies in bank i mod 4, in word 256 h + i div 8 of that bank,
where h is the half (0 or 1) that holds the frame, and in byte (i div 4) mod 2 of
the word (byte 0 is bits 7:0). A half holds 2,048 LLRs.

A hard decision is 1 when its LLR is negative and 0 otherwise.

The decoders work best when a noise-free symbol has a magnitude of 4 or 5. The LDPC
offset of 1 assumes that scale, and a smaller scale needs OFFSET = 0.

LDPC decoding
-------------

Codes and the code stream
~~~~~~~~~~~~~~~~~~~~~~~~~

An L1C frame holds code A, the (1,200, 600) code on LLR indices 0 to 1,199, and
code B, the (548, 274) code on indices 1,200 to 1,747. The systematic bits come
first in each code, so the decoded bits are the hard decisions of indices 0 to 599
and then of indices 1,200 to 1,473.

Both codes are held as one stream of 12-bit entries in the two code memories.
Stream word w (64 bits) is word w div 2 of ``u_code0`` when w is even and of
``u_code1`` when w is odd. Entry e is in stream word e div 5, bits
12 (e mod 5) + 11 to 12 (e mod 5). Bits 63:60 of a word are 0.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 10:0
     - column, the LLR index in the half (0 to 1,747), or 2,047 for an idle step
   * - 11
     - row end: this entry is the last edge of its row (0 in an idle step)

A code's schedule starts at entry 5 x BASE and holds STEPS steps of four entries.
Entry 5 x BASE + 4s + l is taken by lane l (0 to 3) in step s. A lane's entries
form rows: runs of non-idle entries, each ended by a row end flag, of degree 2 to 17.
Idle steps never lie inside a row. A lane can hold them before its first row, between
rows and after its last row. A code stream that the schedule generator would refuse
gives undefined results. The entries after a code's last step in its last stream word
are ignored, whatever they hold. BASE, STEPS and the message base of each code are
registers (see the interface description). The schedule repeats every iteration.

Check-node arithmetic
~~~~~~~~~~~~~~~~~~~~~

Let sat(x) = max(-127, min(127, x)) and clip(x) = max(0, min(31, x)). For edge e
(0 to d-1, in stream order) of a row of degree d, with posterior P(e) as read from
the bank and the row's old message R_old(e):

1. Q(e) = sat(P(e) - R_old(e)).
2. The row keeps min1, min2 and idx over the magnitudes A(e) = abs(Q(e)), starting
   from 127, 127 and 0: when A(e) < min1, min2 takes min1, min1 takes A(e) and idx
   takes e; otherwise, when A(e) < min2, min2 takes A(e). Ties therefore keep the
   earlier edge.
3. s(e) is 1 when Q(e) < 0. The row's sign product sp is the XOR of s(e) over the row.
4. At the row end, m1 = clip(min1 - offset) and m2 = clip(min2 - offset), where
   offset is LDPC_CONFIG.OFFSET (0 to 3).
5. The new message is R_new(e) = -mag(e) when sp XOR s(e) is 1 and +mag(e)
   otherwise, with mag(e) = m2 when e = idx and m1 otherwise.
6. P_new(e) = sat(Q(e) + R_new(e)) is written back to the LLR of that edge.

The row's compressed message is 32 bits: m1 in bits 4:0, m2 in 9:5, idx in 14:10,
and the sign bit sp XOR s(e) of edge e in bit 15 + e (unused bits 0). R_old(e) is
rebuilt from it by step 5. In the first iteration of a code every R_old(e) is 0 and
no message is read.

A lane's rows are taken in pairs in stream order: rows 2q and 2q + 1 of lane l form
pair q, held in message word MESSAGE_BASE + 4q + l of ``u_check``, the first row in
bits 31:0 and the second in bits 63:32. A lane with an odd row count has a last pair
of one row, with bits 63:32 written as 0.

Iterations and early stop
~~~~~~~~~~~~~~~~~~~~~~~~~

A row is satisfied when the XOR of the hard decisions of its P(e), as read, is 0.
An iteration passes when every row is satisfied and no written P_new(e) has a hard
decision different from that of its P(e). Decoding of a code stops after the first
iteration that passes (the code converged) or after the iteration limit,
min(max(LDPC_CONFIG.MAX_ITERATIONS, 1), 50). Code B starts after code A stops.

Rule R11 of the design review explains why the sign-change test is needed: a later
row can flip a posterior that an earlier row counted as satisfied.

Pipeline timing and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes advance together in positions. Step s of the schedule is read in
position s of its iteration. A position lasts one cycle, or more when the bank or
message-memory ports are oversubscribed, and every lane is frozen for the extra
cycles, so that all timing in positions is fixed by the schedule.

For row k of a lane, with degree d(k) and last entry read in position r(k), the
write-back starts at position

    w(k) = max(r(k) + 6, w(k-1) + d(k-1))

(the first row of a lane in an iteration has w = r + 6), and edge e of the row is
written in position w(k) + e. The row's latency w(k) - r(k) must not exceed 9; the
schedule generator refuses a schedule in which it would, and an assertion in the
lane checks it in simulation.

In each position the following requests meet at the memories:

- reads: one per lane whose entry in this step is not idle, on port A of bank
  column mod 4, word 256 h + column div 8;
- writes: one per edge written in this position, on port B of its bank;
- message accesses: in iterations after the first, a read of pair q's word in the
  position of the first entry of its first row, and in every iteration a write of
  pair q's word in position r(k) + 5, where k is the pair's last row.

The position costs n = max(1, c0, c1, c2, c3, u) cycles, where u is the number of
message accesses and, for bank b with R reads and W writes, cb = R + W when some
read and some write of b address the same word, and cb = max(R, W) otherwise.
The results are as if every write of a position were done, in lane order, before any
read of that position. The message accesses of a position are served reads first,
then writes, each in lane order. A write and a later write to the same byte leave the later
lane's value.

An iteration ends with the position of its last write, or of its last step if that
comes later.

A lane keeps up to three row results at once: degrees 17, 2 and 2 with latencies 6,
9 and 9 leave three rows waiting for write-back. The next iteration, or the first of
code B, reads its first step in the third cycle after that position's last cycle,
so two idle cycles lie between for the stop decision. The frame's decode cycle count,
reported in its status word, runs from the first cycle of code A's first position
to the last cycle of code B's last position, inclusive. The throughput figure is

    ldpc_edges_per_cycle = sum of (edges(A) x iterations(A) + edges(B) x iterations(B))
                           / sum of decode cycle counts

over the L1C frames of a run, where edges counts the non-idle entries of a code's
schedule.

Schedule pre-scan
~~~~~~~~~~~~~~~~~

A lane with an odd row count writes its last one-row pair word early, so the decoder
must know each lane's row count before code A's first position. It learns them in a
pre-scan, which reads every stream word of code A and then every word of code B, one
word a cycle, and counts each lane's rows. It then reads code B's first three words
again and keeps them, so that code B's first iteration can start without waiting for
the memories. A code of s steps takes max(1, ceil(4 s / 5)) stream words, and the
pre-scan lasts

    prescan = words(A) + words(B) + 3 cycles

which is 621 + 290 + 3 = 914 cycles for the test codes and 901 for the stall schedule.

The decoder keeps the row counts and code B's first words from one pre-scan to the
next, and pre-scans only the first L1C frame that it decodes after any of these
events:

- a reset of the clk domain (``rst_n``)
- a write to a code memory (a CODE_DATA_HIGH write that the clk domain carries out)
- a settings copy taken by the clk domain, whatever fields it changes, including the
  copies that the hclk side sends again after either reset

Every later L1C frame skips the pre-scan. Code A's first position starts 10 cycles
after the cycle in which the frame controller starts the LDPC decoder, or 10 +
prescan cycles after it when the frame is pre-scanned. The decode cycle count leaves
the pre-scan out, so a pre-scanned frame reports the same count as any other, but it
leaves the decoder prescan cycles later. A dropped L1C frame is not decoded, so it neither runs
nor ends the need for a pre-scan, and Viterbi frames leave the kept counts alone.

Any settings copy clears the kept counts, rather than only one that changes
CODE_A_BASE, CODE_A_STEPS, CODE_B_BASE or CODE_B_STEPS. Copies are rare once the
decoder runs, and this rule needs no copy of the code fields and no comparator. Code
writes and copies are taken only while no frame is in the decoder, so they never
meet a pre-scan in progress.

Schedule generator
~~~~~~~~~~~~~~~~~~

``model/schedule.py`` builds the code stream from a parity-check matrix. It assigns
rows to lanes, orders rows and edges, and inserts idle steps so that every row's
latency is at most 9, no row reads a column before the write of that column by an
earlier row, and bank and message-memory conflicts stay rare. It refuses a code with
more than 5,120 entries (idle steps included, both codes together), a row of degree
over 17, or a schedule whose message words do not fit in words 0 to 447. Run it on
the L1C codes before you load them.

The project's test codes are generated by ``model/codes.py``: systematic columns of
weight 3, a dual-diagonal parity part, and rows of mixed degree up to 17.

Viterbi decoding
----------------

The code has rate 1/2 and constraint length 7. The encoder state after bit t is
(b(t), b(t-1), ..., b(t-5)), with the newest bit b(t) as bit 5. For input bit b
from state p, the register is r = 64 b + p, the outputs are c1 = parity(r AND 0o171)
and c2 = parity(r AND 0o133), inverted for types 3, 4 and 5, and the next state is
r div 2. Symbol 2t of the frame is c1 of trellis step t, and symbol 2t + 1 is c2.

For expected bit c and symbol y, the cost is 7 - y when c is 0 and y + 8 when c is
1 (0 to 15). A branch metric is the sum of the costs of its two symbols (0 to 30).

Path metrics are 10-bit values taken modulo 1,024. Metric a is less than metric b
when bit 9 of (a - b) mod 1,024 is 1. New state n (0 to 63) has the predecessors
p0 = 2 (n mod 32) and p1 = p0 + 1, with input bit n div 32. Its metric is the lesser
of PM(p0) + BM(p0, n) and PM(p1) + BM(p1, n), modulo 1,024, and its decision bit is
1 only when the second is strictly less. Ties therefore take p0, the upper branch.

Start metrics:

- types 3, 4 and 5: state 0 has 0, every other state 256;
- types 1, 2 and 6 with a usable stored state (see Channel state): that state has 0,
  every other state 256;
- types 1, 2 and 6 otherwise: every state has 0.

Terminated frames (types 3, 4, 5) trace back from state 0 after the last step.
Continuous frames trace back from the state of least metric after the last step
(the look-ahead included), the lowest state number on a tie. From state n after
step t, the decoded bit of step t is n div 32, and the state after step t - 1 is
2 (n mod 32) + decision(t, n). Only the frame's own steps give decoded bits. For a
continuous frame the state after its last own step is its end state.

With ACS_UNITS add-compare-select units (32, or 16), a step takes 64 / ACS_UNITS
cycles. A step's decision word is written in its last ACS cycle, with the decisions
of that cycle taken straight to the memory's data pins, so that 16 units can still
reach 4.0 cycles a bit. The frame's decode cycle count runs from the cycle of the
first path-metric update to the cycle of the decision write of step T - 1, inclusive:
T x 64 / ACS_UNITS for T trellis steps (symbols / 2).

To find the least-metric state of a continuous frame without a 64-way compare, the
decoder runs six more steps with every branch metric 0 and writes their decision
words after step T - 1. The traceback starts from state 0 after those six steps.
Because every state reaches state 0 in six steps and each tie takes the lower
predecessor, this lands on the least-metric state with the lowest number. The six
steps lie outside the count.
The throughput figure viterbi_cycles_per_bit is the sum of those counts over the sum
of T, over the Viterbi frames of a run.

CRC-24Q and channel state
-------------------------

CRC-24Q uses the generator 0x1864CFB, starts from 0, and takes the decoded bits in
order, bit 0 first, most significant bit of the register first. A block passes when
the register is 0 after its last bit, which includes the 24 parity bits. The blocks
of each type are in the table of signals.

Galileo I/NAV sends a page in two parts. Bit 0 of a part is 0 in the even part and
1 in the odd part. The CRC runs over bits 0 to 113 of the even part and then bits 0
to 105 of the odd part, parity included. The register after the even part is kept as
its channel's state, and the even part's status says that its CRC was not checked.

Each channel has a state word in ``u_check`` (word 448 + channel) and a valid flop.
The word holds the type in bits 2:0, a Viterbi end state in bits 8:3 and an I/NAV
CRC register in bits 55:32. After every frame of a channel, dropped frames included,
the valid flop is set only after a type 1, 2 or 6 frame whose CRC passed (with its
type and end state stored) or after an I/NAV even part (with its CRC register
stored), and is cleared otherwise. Reset clears every valid flop.

Channels 48 to 63 are decoded as usual, never use a stored state, and change no
valid flop.

A type 3 frame is an even part when its decoded bit 0 is 0 and an odd part
otherwise. Status bit 5 is set for a type 1, 2 or 6 frame that started from a stored
state, and for an I/NAV odd part that continued a stored CRC register.

A stored state is usable by a frame when the frame's continuation flag is 1, the
channel's valid flop is set, and the stored type equals the frame's type (types 1,
2, 6), or is 3 for an I/NAV odd part. The status word of an odd part without a usable
state has bit 0 (CRC passed) clear and bit 6 (CRC not checked) set, and CRC_FAILURES
does not count it.

Frame flow
----------

The LLR memory has two halves. The intake owns at most one half, fills it with one
frame, and hands it to the frame controller after the frame's last LLR is written
(or when the frame is dropped). ``s_axis_tready`` is low while the intake owns no
half. Frames are decoded and sent in the order they arrived. The decoder takes the
next full half when it is idle, the output unit has finished the previous frame, and
CTRL.ENABLE is 1 in the copy that the clk domain holds. After decoding, the output
unit reads the decoded bits, checks the CRC and sends the frame. It reads the bits
eight at a time from the four banks and shifts one bit a cycle into a 32-bit data
word, which takes one more cycle to reach the output register. A data word therefore
takes 33 cycles while ``m_axis_tready`` is high, and the interface description
(Decoded stream) gives each frame's time from header to status. The channel state is
then updated and only then does the half return to the intake and the decoder take
its next frame. The LDPC decoder leaves its posteriors in the half; the Viterbi
decoder writes its decoded bit t into LLR index t of the half as 0xFF for 1 and 0x00
for 0.

Every frame, dropped ones included, is sent in arrival order and only while
CTRL.ENABLE is 1 in the clk domain's copy. ``s_axis_tready`` falls after a frame's
last beat and rises again only after that frame's LLRs are written and a half is
free, at least four cycles later. The beats discarded after a frame without
``s_axis_tlast`` are taken only while the intake owns a half. Bits 31:9 and 63:56 of
a channel-state word are written as 0.

The decoder always has priority on the bank ports. Intake writes and output reads
wait in the intake's and the output unit's buffers for cycles in which their bank's
port is free, so they never stall a lane.

Frame errors
~~~~~~~~~~~~

A frame with ``s_axis_tlast`` on an earlier beat than its type gives, or of type 7,
ends at that ``s_axis_tlast``. A frame whose expected last beat comes without
``s_axis_tlast`` is dropped, and the beats up to and including the next
``s_axis_tlast`` are discarded. A dropped frame still takes its turn: it is sent as
a header with no data words and a status word with the frame error bit, and it
clears its channel's valid flop. Its header carries its channel and its
``s_axis_tuser`` as received, with every other field 0, and its status word has only
the frame error bit set. A frame whose expected last beat has no ``s_axis_tlast`` is
handed on as dropped at that beat. The discarding that follows ends at the next
``s_axis_tlast`` or at a clk-domain reset.

Event counters
~~~~~~~~~~~~~~

Three 16-bit counters in the clk domain (``u_control.u_event_counters``) count the
frames whose status word is sent: FRAMES_DONE every such frame, dropped ones
included, FRAMES_DROPPED the dropped ones and CRC_FAILURES those in which some checked
CRC failed. A frame is counted on the clk edge after the one on which its status word
moves, since the output unit registers its event flags, and
``rst_n`` returns all three to 0. ``hresetn`` does not reach them.

FRAMES_DONE wraps from 0xFFFF to 0. From release 2.2, FRAMES_DROPPED and CRC_FAILURES
saturate: each stops at 0xFFFF and holds it until ``rst_n``, so that a large count never
reads as a small one, however seldom software reads them. Each error counter has a full
flag, the AND of its 16 register bits, and counts an event only while the flag is 0.
The flag is taken from the register bits alone, never from the incrementer, whose
carry chain starts from the event (see Metal-only change of release 2.2). The
interface description (Registers) gives the outcome wherever a read, an event and a
reset meet. Releases up to 2.1 wrap all three counters.

Clocks, resets and modes
------------------------

``clk`` (7.142 ns) clocks everything but the AHB slave, the register file and the
hclk side of the crossings, which run on ``hclk`` (16.666 ns, asynchronous).
Both resets are asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer. ``hresetn`` is released on an ``hclk`` edge by the fabric, as AHB-Lite
requires, and reaches the hclk registers directly. Settings cross from hclk to clk as a copy, through a request
and acknowledge handshake, and the clk domain takes a new copy only while no frame is
in the decoder or the output unit.

Code accesses and counter reads cross through a handshake of their own. The AHB
slave loads the access kind, and the register file the code address and both words
of a code write, into hold registers on the hclk edge on which the request rises,
and they keep them until the next request. The clk side sets its error flag with the
acknowledge, and its read data before it, and keeps both until the next
acknowledge. None of these registers has a reset. A reset of one domain drops that
domain's side of the handshake at once, but the other side can still act on it
through its two-flop synchronizer, for up to three clk edges after ``hresetn`` or two
hclk edges after ``rst_n``, and it must then read the values of the access that it
is finishing. The registers that software sees (CODE_ADDRESS, CODE_DATA_LOW,
CODE_DATA_HIGH) keep their reset values.

Mode ``shift`` drives both clock pins at 25 MHz with ``scan_en`` and ``scan_mode`` at
1, and shifts eight scan chains. Clock gates take ``scan_en`` on their test enable.
``scan_mode`` bypasses the reset synchronizers so that the tester controls every
asynchronous reset. Memory enables are held low while ``scan_en`` is 1.

Memories and capacities
-----------------------

The block holds eight SRAM macros of the IHP SG13G2 kit. Each stands behind its
wrapper (``sram_2p_512x16`` or ``sram_1p_512x64``) as the wrapper's instance
``u_macro``, and the wrapper registers the read data in flops at the macro's pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
     - Port use
   * - ``u_llr_banks.u_bank0`` to ``u_llr_banks.u_bank3``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 512 x 16
     - LLRs and posteriors, two a word. Words 0 to 255 hold half 0 and words 256
       to 511 half 1.
     - Port A reads (the decoder first, the output unit in free cycles). Port B
       writes with the bit mask (the decoder first, the intake in free cycles).
   * - ``u_ldpc_core.u_code0``, ``u_ldpc_core.u_code1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - The code stream, even stream words in ``u_code0`` and odd ones in
       ``u_code1``
     - Read by the edge fetch while decoding. Written and read over AHB only while
       the decoder is idle and disabled.
   * - ``u_check_store.u_check``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - Compressed check messages, a row pair a word (words 0 to 447), and the
       channel state words (448 to 511)
     - One access a cycle, message accesses and channel-state accesses arbitrated
   * - ``u_viterbi_core.u_trace``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - Viterbi decisions, one word a trellis step
     - One access a cycle, decision writes and traceback reads

The capacities that follow from these sizes are checked against the largest need in
the table below. The code stream and message words are given for the project's test
codes. They are read from ``tests/cases/code_config.hex`` as written by
``python3 model/make_codes.py``, which prints the same figures as it runs.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity
     - Largest need
     - Spare
   * - LLR half
     - 2,048 LLRs (256 words in each of four banks, two LLRs a word)
     - 1,748 LLRs of an L1C frame
     - 300
   * - Code stream
     - 5,120 entries (1,024 words of five entries)
     - 4,553 entries for the test codes
     - 567
   * - Message words
     - 448 words (0 to 447 of ``u_check``)
     - 444 words for the test codes
     - 4
   * - Channel state
     - 64 words (448 to 511 of ``u_check``)
     - 48 words (448 to 495)
     - 16
   * - Trace depth
     - 512 trellis steps (``u_trace``)
     - 492 steps of a C/NAV frame
     - 20
   * - Code memory reads
     - five entries a read
     - four entries a cycle
     - a read in at most four cycles of five

LLR half
   The longest Viterbi frame is a C/NAV page at 984 symbols. The continuous frames
   take 664 symbols (L2C, L5) and 564 symbols (SBAS) with their 64 symbols of
   look-ahead. Every Viterbi frame therefore fits a half with at least 1,064 LLRs to
   spare, and its decoded bits, written back at LLR indices 0 to 491 at most, fit as
   well.

Code stream
   Code A starts at stream word 0 and runs 776 steps of four entries (CODE_A_STEPS),
   3,104 entries, so it ends in word 620 with one entry unused. Code B starts at word
   621 (CODE_B_BASE) and runs 362 steps, 1,448 entries, so it ends in word 910. Of the
   4,553 entries up to that point, 4,368 are edges (2,999 of code A and 1,369 of code
   B, the last two values of the file), 184 are idle entries (105 and 79), and one is
   the unused entry. The schedule of the L1C codes must fit in the same 5,120
   entries, and the schedule generator refuses it otherwise.

Message words
   A code takes four message words for each row pair of its fullest lane. In the test
   schedule the lanes of code A hold 148, 151, 151 and 150 rows (74 to 76 pairs), so
   code A takes words 0 to 303. The lanes of code B hold 69, 67, 68 and 70 rows (34 or
   35 pairs), so code B takes words 304 to 443, as MESSAGE_BASE (0x01300000) in the
   same file says. The row counts of each lane come from the model's expansion of the
   schedule in ``tests/cases`` (``ldpc.plan_schedule`` in ``model/ldpc.py``).

Channel state
   Channel c keeps its state in word 448 + c, so the 48 channels take words 448 to
   495. Channels 48 to 63 never use a stored state.

Trace depth
   ``u_trace`` keeps one 64-bit decision word for each trellis step, that is for every
   two symbols. The C/NAV page needs 492 steps. L2C and L5 need 332 with the
   look-ahead, SBAS 282, F/NAV 244 and I/NAV 120.

Code memory reads
   The four lanes take at most four entries a cycle and a stream word carries five,
   so the edge fetch needs a new word in at most four cycles of five. Consecutive
   stream words lie in alternate memories, so each memory is read on average in at
   most two cycles of five. A lane freeze lowers the need further.

Size
~~~~

The requirements estimate the block at about 28,000 cells. With ACS_UNITS at 16, the
setting nearest that estimate, the design synthesizes to 32,583 standard cells and
the eight SRAM macros, with 6,754 registers and 564,026 um2 of standard cells (commit
d663e24, flat synthesis at the slow corner; the sign-off's size check of run r20
counts the same 32,583). That is the corrected planned size. The clock gates of
release 1.1 replace the load multiplexers of the registers behind them, and the same
synthesis of commit 3629d37 gives 31,411 cells with the same 6,754 registers. Nothing is added or left out to
reach a count. Most of the difference lies in the LDPC lanes and the edge fetch,
which the plan estimated at about 2,000 and 1,000 cells. A synthesis with the units
kept apart, which counts a few cells more than the flat netlist, gives these counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ldpc_core without its lanes (edge fetch, scheduler, code memory wrappers)
     - 7,148
   * - check_node_lane, each of four
     - 3,690 to 3,772, 14,855 in all
   * - viterbi_core
     - 4,387
   * - control
     - 2,219
   * - intake
     - 1,405
   * - output_stream
     - 1,171
   * - llr_banks
     - 788
   * - frame_control
     - 662
   * - check_message_store
     - 616
   * - top level
     - 333
   * - all units
     - 33,584

Floorplan
---------

Outline
~~~~~~~

The block is an L. Its bounding box is 1.6 times as wide as it is high, and a notch
in the north-east corner, 60% of the box's width wide and 50% of its height high,
takes 30% of the box. The chip keeps the notch for the tracking engine's correlator
memories, so the block puts no cell, row, wire, grid or pin in it. The core lies
10 um inside the outline on every side, the notch's edges included.

The outline was sized so that the macros and standard cells fill 53% of the L-shaped
core, and is now fixed, because the chip reserves a slot of exactly this shape and
routes to the block's pins. The floorplan and pin scripts hold the outline and every
pin position as numbers, and the floorplan check compares the placed layout with
them. The first table gives the derivation as it was made before synthesis, and the
second the one that fixed the outline, made with the cell area of the netlist
synthesized at RTL freeze (commit cedf85f, release run r12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bank macro
     - 402.61 x 219.77 um = 88,481.6 um2
     - SIZE in the kit's ``RM_IHPSG13_2P_512x16_c2_bm_bist.lef``
   * - 512x64 macro
     - 784.48 x 191.34 um = 150,102.4 um2
     - SIZE in the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist.lef``
   * - Macro area
     - 4 x 88,481.6 + 4 x 150,102.4 = 954,336 um2
     -
   * - Standard-cell area (estimate)
     - 480,000 um2, about 28,000 cells of about 17 um2
     - estimate before synthesis
   * - L-shaped core
     - (954,336 + 480,000) / 0.53 = 2,706,294 um2
     -
   * - Box
     - 2,528.16 x 1,580.04 um, the height rounded up to two rows (7.56 um) and the
       width to the site (0.48 um)
     - solved for (W - 20)(H - 20) - 0.3 W H = core, with W = 1.6 H

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area, synthesized at RTL freeze
     - 563,916 um2
   * - L-shaped core
     - (954,336 + 563,916) / 0.53 = 2,864,626 um2
   * - Box (fixed)
     - 2,600.64 x 1,625.40 um, 4,227,080 um2
   * - Notch (fixed)
     - from (1,040.16, 812.70) to the box's north-east corner, 1,560.48 x 812.70 um
   * - Core (fixed)
     - 10.08 um inside the outline at the sides and 11.34 um at the top and bottom,
       2,867,585 um2, utilization 52.9% at RTL freeze

A later netlist changes the utilization, not the outline. The floorplan script prints
the utilization of the netlist it is given on a line that begins with ``Outline:``,
and the floorplan check holds it to 53% within one point.

Note that the synthesized netlist is measured before its flops are exchanged for scan
flops. Each exchange adds 14.5 um2 (``sg13g2_sdfrbpq_1`` at 63.5 um2 for
``sg13g2_dfrbpq_1`` at 49.0 um2), which raises the utilization after the floorplan by
about half a point for every thousand registers.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in three columns, and their pins face across the channels that hold
the logic they serve. The lower bank row starts 50 um inside the core's west edge, and
the upper row 20 um inside it. The banks block Metal2 and Metal4, so every wire
between the part north of the upper bank row and the rest of the block passes beside
or between the upper banks, and most take the column between ``u_bank1`` and the
notch edge, which the upper row's shift widens to 147 um (run r18). The two banks of
each row are 57.4 um apart, which leaves room for the halos and the crossbar wires
between them. A corridor 137.4 um wide separates the banks from the column of
``u_check`` and ``u_trace`` and carries the clock, reset and scan pins up to the
centroid. The bottom row stands about 30 um above the core's south edge, and
``u_code1`` and ``u_trace`` end at least 30 um below the core's edges above them (the
north edge and the edge under the notch). ``u_bank0`` and ``u_code0`` stand back to
back, 70 um apart (two halos and 30 um). Every macro has a 20 um halo. Only the R0
and MX orientations are used, so that the Metal4 supply pins of every macro stay
vertical under the horizontal Metal5 straps.

Positions are snapped to the site (0.48 um) and the row (3.78 um). The lower-left
corners below are those of the fixed outline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
     - Reason
   * - ``u_bank2``
     - MX
     - (60.00, 37.80)
     - north, into the lane channel
     - The four banks face each other across the lane channel, so the lanes and
       crossbars between them reach every bank's pins within one channel.
   * - ``u_bank3``
     - MX
     - (519.84, 37.80)
     - north, into the lane channel
     - As ``u_bank2``. Its east end bounds the corridor that carries clk, rst_n and
       the scan pins.
   * - ``u_bank0``
     - R0
     - (29.76, 744.66)
     - south, into the lane channel
     - As ``u_bank2``. Its back faces ``u_code0``.
   * - ``u_bank1``
     - R0
     - (490.08, 744.66)
     - south, into the lane channel
     - As ``u_bank2``. The plan put the intake beside its east end, against the
       notch. The placer puts it south of the bank (see Channels).
   * - ``u_code0``
     - MX
     - (60.00, 1,031.94)
     - north, into the edge-fetch channel
     - The two code memories face each other across the edge-fetch channel, and the
       fetch reaches the lanes past the east end of ``u_bank1``.
   * - ``u_code1``
     - R0
     - (60.00, 1,391.04)
     - south, into the edge-fetch channel
     - As ``u_code0``.
   * - ``u_check``
     - MX
     - (1,137.12, 37.80)
     - north, into the Viterbi channel
     - It stands on the south edge next to the corridor, the nearest place to the
       lane channel's east end outside the bank column, and serves the Viterbi
       core's channel state from the same channel.
   * - ``u_trace``
     - R0
     - (1,137.12, 578.34)
     - south, into the Viterbi channel
     - The plan put the Viterbi core between ``u_check`` and ``u_trace``, below the
       notch. The placer puts most of it east of them (see Channels).

Channels
~~~~~~~~

A channel's height is its two halos plus the rows that hold its cells at no more
than the placement density of 55%, so that global placement keeps them in the
channel. In the west part the height left over after the macros, gaps and halos is
shared between the lane channel (74.5%) and the edge-fetch channel. For the
estimated box this gives the lane channel of about 450 um and the edge-fetch channel
of about 154 um that row R6 of the design review calls for, within the rounding of
the macro positions to the row grid. The cell counts are estimates at about 17 um2 a
cell until the first synthesis run gives each unit's area.

.. list-table::
   :header-rows: 1

   * - Channel
     - Height (estimate)
     - Rows
     - Width
     - Cells it holds (estimate)
     - Least height for 55%
     - Density at floorplan
   * - Lane, between the bank rows
     - 453.07 um
     - 413.07 um
     - 862.45 um
     - 10,000 cells (four lanes, crossbars, conflict detection, port
       multiplexers), 171,400 um2
     - 401 um
     - 48%
   * - Edge fetch, between ``u_code0`` and ``u_code1``
     - 152.64 um
     - 112.64 um
     - 784.48 um
     - 128 read registers (8,130 um2) and the fetch logic
     - 59 um for the read registers alone
     - 9% for the read registers, 55% with 40,500 um2 of fetch logic
   * - Viterbi, between ``u_check`` and ``u_trace``
     - 326.52 um
     - 286.52 um
     - 784.48 um
     - 7,000 cells at 32 ACS units, 120,000 um2
     - 318 um
     - 53%

The edge-fetch channel's rows hold 48,600 um2 at 55%, so the fetch logic beside its
read registers has room for about 2,400 cells. The plan put the Viterbi core between
``u_check`` and ``u_trace``, free to spread east into the south-east region (653.84 um
wide and 770.02 um high), where the control unit, the CRC and the output unit take
about 4,000 cells, 14% of its area. It put the intake in the strip between
``u_bank1``'s halo and the notch's east-facing edge, 58.91 um of rows wide beside
``u_bank1`` and 136.88 um beside the code memories, and the frame controller in the
corridor.

No placement region holds the units, and the placer does not keep to that plan. The
table gives the units as release 3.0 has them, from the register centres of its
routed layout (``make unit_map``, run r47): the number of registers, their median, and
the span from 10% to 90% of their x and of their y.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Median (um)
     - x, 10% to 90% (um)
     - y, 10% to 90% (um)
   * - ``u_intake``
     - 309
     - (550.3, 542.4)
     - 438.8 to 1,021.7
     - 307.3 to 1,155.5
   * - ``u_frame_control``
     - 109
     - (2,000.9, 735.2)
     - 1,950.0 to 2,071.3
     - 164.4 to 795.7
   * - ``u_control``
     - 619
     - (1,019.3, 742.8)
     - 923.3 to 1,201.6
     - 489.5 to 1,514.6
   * - ``u_output_stream``
     - 232
     - (2,010.0, 485.7)
     - 898.5 to 2,099.6
     - 51.0 to 681.9
   * - ``u_ldpc_core.u_fetch``
     - 641
     - (749.0, 610.5)
     - 468.2 to 1,644.7
     - 500.9 to 693.6
   * - ``u_ldpc_core.u_lane0``
     - 843
     - (446.6, 383.7)
     - 79.9 to 2,205.4
     - 259.7 to 478.2
   * - ``u_ldpc_core.u_lane1``
     - 843
     - (1,192.1, 281.6)
     - 958.9 to 2,050.3
     - 88.8 to 364.8
   * - ``u_ldpc_core.u_lane2``
     - 843
     - (519.6, 459.3)
     - 122.3 to 2,139.4
     - 248.3 to 644.5
   * - ``u_ldpc_core.u_lane3``
     - 843
     - (2,346.5, 270.3)
     - 2,020.7 to 2,522.5
     - 70.7 to 406.4
   * - ``u_viterbi_core``
     - 1,171
     - (2,321.5, 568.9)
     - 1,391.3 to 2,538.0
     - 432.8 to 757.9
   * - ``u_viterbi_core.u_path_metric_store``
     - 903
     - (2,380.1, 621.8)
     - 2,151.1 to 2,544.1
     - 451.7 to 769.2
   * - ``u_viterbi_core.u_traceback``
     - 74
     - (641.8, 455.5)
     - 598.8 to 1,490.4
     - 311.9 to 508.4

The intake is placed in the lane channel south of ``u_bank1`` and reaches north up
the column beside the upper banks and the code memories. The control unit, 46
registers larger in release 3.0, is placed around the notch's inner corner, in that
column and below the corner, away from its AHB-Lite pins on the south edge, whose
paths have the 16.666 ns hclk period. The frame controller, lane 3, the Viterbi core
and its path metric store are placed east of ``u_check`` and ``u_trace`` (their east
edge is at x = 1,921.60 um), and the output stream spreads from them west to the
corridor between ``u_bank3`` and ``u_check``. Lanes 0 and 2 reach from the west edge far
east, and lane 1 spans x = 959 to 2,050 um. The traceback and the edge fetch are placed
in the lane channel, and the edge-fetch channel stayed almost empty in run r18 (5.5%).
Releases 2.0 and 2.1 placed the control unit, the frame controller and the output
stream together in the south-east region (runs r40 and r41).

Placement regions were tried in run r18 to keep the edge fetch, the code access and
the code memories' registers where the plan put them. Every region made the overflow
in the column beside ``u_bank1`` worse or moved it to another gap, because it added
the code port or the code memories' buses to the wires that must pass the upper
banks, or pushed other logic into the gaps. The free placement left the least
overflow, so the region script was removed at commit 40b1de1. No region was tried for
the intake or the Viterbi core.

Beside the notch edge, from 60 um below its inner corner to 300 um above it and
250 um wide, the cells are held to 30% density, since the symbol stream pins, the
intake and the wires between the two parts of the L all meet there (runs r06 and
r18). The zone was 150 um wide up to release 1.2. At the 7.142 ns period the timing
repair leaves more buffers on the wires through the corner, and the wider zone
halved the global-route overflow there (run r38). Up to release 2.0 the zone ended
220 um above the corner. With the spare cells the placer piled cells up just above
that edge, where the column overflowed, and the taller zone took the tightest part
of the column from 113 to 117% of the detailed router's capacity to 109% (run r40).
The same 30% holds in the strip between ``u_trace`` and the notch, for 250 um east of
the corner, whose horizontal tracks carry the wires from the corner eastwards.

The floorplan script reports each channel's density at the floorplan. A channel
above the placement density of 55% means that the floorplan must change before
placement goes on.

Pins
~~~~

The 188 pins stand in three groups at fixed positions. Each group's pins are placed in
the order given, from the group's first position onwards. The positions are those of
the release layout at RTL freeze, and the floorplan check holds every pin to them.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and position
     - Layer, pitch
     - Pins in order
   * - Symbol stream (45 pins)
     - The notch's east-facing inner edge (x = 1,040.16), from 11.34 um above the
       notch's inner corner upwards (pin centres y = 824.04 to 990.36), beside
       ``u_bank1`` and the intake
     - Metal3, 3.78 um
     - s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tid[0] to [5],
       s_axis_tuser[0] to [3], s_axis_tdata[0] to [31]
   * - Clock, reset and scan (20 pins)
     - South edge, in the corridor between ``u_bank3`` and ``u_check``, under the
       L's centroid (x = 1,077.41): pin centres x = 1,041.12 to 1,114.08
     - Metal2, 3.84 um
     - scan_in[0] to [7], scan_en, scan_mode, rst_n, clk, scan_out[0] to [7]
   * - Decoded stream, fabric clock and AHB-Lite (123 pins)
     - South edge, east of ``u_check``'s halo: pin centres x = 1,941.60 to 2,410.08
     - Metal2, 3.84 um
     - m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tdata[0] to [31], hclk,
       hresetn, hsel, hready, htrans[0] to [1], hwrite, hsize[0] to [2], haddr[0] to
       [11], hreadyout, hresp, hwdata[0] to [31], hrdata[0] to [31]

The pin placement script stops with an error when a macro stands in front of a pin
row or when a port is left without a place.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The router takes Metal2 to Metal5, and Metal1
carries only the cells' own wiring and the supply rails. The block uses nothing above
TopMetal1, and TopMetal2 is left to the chip. The SRAMs keep their signal pins on
Metal2 along one edge and block Metal1 to Metal4, so signals cross them on
Metal5.

The placer estimates routing with 50% of Metal2's capacity held back, 45% of
Metal3's, 15% of Metal4's and 5% of Metal5's, for pin access and for the detailed
router's own detours. Metal5 carries no pins, so little of it is held back. With the
gated netlist of release 1.1, the column beside the upper banks and the notch's inner
corner overflowed by 80 tracks at the release 1.0 values (65%, 50%, 15% and 15%), and
by none at 60%, 45%, 15% and 5%. At the 7.142 ns period the placer needed Metal2 at
50% to spread the cells at the corner.

The global route itself holds back 35% of Metal2, 30% of Metal3, 5% of Metal4 and
none of Metal5. With the placer's values it left 31 tracks of overflow at the corner
on gcell edges that still had free tracks, and with these none. The detailed router
then finished the layout with no violation but the notch-edge markers described in
the integration notes (run r38).

.. list-table::
   :header-rows: 1

   * - Layer
     - Supply shapes
   * - Metal1
     - rails along the rows, 0.44 um wide
   * - Metal5
     - horizontal straps 2.2 um wide at a 37.8 um pitch, at row centres, and over each
       macro straps 2.2 um wide at a 15.12 um pitch across its Metal4 supply pins
   * - TopMetal1
     - vertical straps 4.4 um wide at a 75.6 um pitch for each net, which are the
       block's supply pins

The rails join the TopMetal1 straps through via stacks under them, and the Metal5
straps join the TopMetal1 straps where they cross. The 15.12 um pitch over the macros
puts at least two straps over each periphery supply pin (``VDD!``, about 39 um long
on the 512x64 macro and 47 um on the bank). ``VDD!`` and ``VDDARRAY!`` both connect
to the block's VDD. The integration notes give the pitch at which the chip's TopMetal2
straps must cross the TopMetal1 straps, and the IR analysis feeds the grid only at
those crossings.

Spare cells
~~~~~~~~~~~

From release 2.1 the block carries spare cells in its base layers, so that a fault
found after tape-out can be fixed by a metal-only change, with new masks for the
signal routing layers and their vias alone. The integration notes give the procedure
(Metal-only changes). The spares stand in 36 groups of one mix, 612 spares (the 36
tie-high cells among them) and 180 tie-low cells in all. The 612 spares are 2.0% of the
31,296 standard cells of the synthesized netlist, which holds 31,304 instances with the
eight SRAM macros. The sign-off command's cell count (``synth_cells``) is the first
figure, and the synthesis log's the second.

Each group holds the cells below, in two rows 43.2 um long. The change that will use
them is not known, so the mix holds what a small change is built from: a next-state
term, a register field, a status bit or a counter.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - A new register bit. It is the design's own register type, with the
       asynchronous reset and scan pins of the functional registers.
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Two-input terms, and any function with the inverters
   * - ``sg13g2_inv_1``
     - 2
     - Inversions, and a term's missing polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - A set, clear or enable term in one cell
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - Counter bits, parity and compares
   * - ``sg13g2_mux2_1``
     - 1
     - A read-back select or a choice of next state
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 1 each
     - Drive for a long change wire, in three of the sizes that timing repair used
       in release 2.0 (1,067, 309 and 429 instances). The one-size buffer is left
       out, since a spare gate drives as much.
   * - ``sg13g2_tiehi``
     - 1
     - A constant 1 for a changed input
   * - ``sg13g2_tielo``
     - 5
     - Tie-offs of the group's inputs, not spares

As an example, take a sticky status bit that is set when a condition ``c`` is true,
cleared by a register write ``w``, and read back in place of a reserved bit of a
status register, selected by an address term ``a``. The next state is
``NOR(w, NOR(q, c))``, which takes both NOR gates and one spare flip-flop. The read
data bit becomes ``MUX2(old, q, a)``, and a NAND gate with an inverter builds ``a``
from two address decode signals that the design already has. The group keeps a
flip-flop, a NAND gate, an inverter, the AND-OR-invert and OR-AND-invert gates, XOR,
XNOR and the buffers for the wires.

Groups stand on a staggered pattern over the whole standard-cell area of the L, 440 um
apart in x and 240 um in y, from (110, 75) um, with the first and every other pattern
row shifted east by 220 um. A pattern point that falls on a macro or a halo moves to the
nearest free place in the rows, and points in the notch are dropped, which leaves 31
groups. Five more groups stand beside the logic that changes most often, at the median
of its registers in release 2.0's layout (run r40): the control unit with the AHB-Lite
slave at (2,150, 650) um, the frame controller at (2,150, 300), the output stream at
(2,150, 185) and the intake at (516, 658). The fifth stands at (990, 1,560) um, at the
north end of the column beside the code memories, which the pattern reaches only at
about 300 um.

No group stands where the wires from the notch's inner corner pass: the column beside
the upper banks from y = 650 um to 1,150 um, the corridor below the notch's inner
corner, the strip between ``u_trace`` and the notch edge up to x = 1,400 um, and the
east end of the gap between the upper banks and ``u_code0`` (from x = 700 um). Groups
there left global-route overflow at the corner in run r40. The groups in the lane and
Viterbi channels and in the edge-fetch channel take a few hundred square microns each
and bring no wire into the channel but their own tie-offs.

Every functional register lies within 320 um (Manhattan distance, centre to centre) of
a spare of each type. The pattern puts every register within about 300 um of a
group's centre (286 um at most in run r40), and a cell of a given type lies up to half
a group's length beyond it. A
wire of 320 um on Metal2 or Metal3 is about 55 fF and 0.66 kOhm at the flow's per-unit
figures, which a one-size NAND gate at the slow corner drives in about 0.35 ns. A
change through one spare gate takes two such wires, so it fits a path with about 1 ns
of setup slack at 7.142 ns, and a spare buffer drives the longer wire where that is
short. A bound of 250 um would need about 45 groups on the pattern, which at the same
cell count leaves 14 cells to a group and too few flip-flops.

Every input of a spare, the clock pins included, is tied low to one of the group's
five tie cells, each driving at most eight inputs (the Liberty fanout limit). A change
frees an input by cutting its wire to the tie net, in metal alone. Outputs stay open.
The spare flip-flops have clock, data, scan data, scan enable and reset all low, so
they are held in reset with the clock stopped and never change state. They sit off the
scan chains (8 chains of 857 flops in releases 2.0 to 2.2, and of 863 and 864 flops in
release 3.0, whose hold registers join them), and
off the clock tree, which neither drives nor balances them. A change that takes a spare
flip-flop into use connects its clock to a leaf net of the clock tree nearby (at most
eight loads a net), its reset to the reset of the registers around it, and its scan
enable to ``scan_en``. Its scan data input stays tied, so the new flip-flop is not
scanned unless the change also stitches it into a chain.

The placing script (``flow/spare_cells.tcl``) runs before global placement. It reads
the rows and the placement blockages from the floorplan, places each group on two rows
near its target, and fixes it, so that placement builds around the groups and no
later step moves them. The spares and tie cells are named ``spare_g<group>_<role>``
and their tie nets after their tie cell with ``_low``, and nothing else in the design
starts with ``spare_``. The gates and tie cells are marked so that timing repair and
buffer removal leave them alone. The flip-flops are not, because a flip-flop so
marked stops the clock tree builder.

``make spare_report`` holds a layout to this plan: the count of each type, each
group's place, the farthest register from a spare of each type against the bound, and
every spare that is not fixed, has an input off its group's tie nets, drives a load,
or sits on a scan path or the clock tree. CI runs it on the placed layout together
with a case that takes a group out and leaves an input open, which it must fail.

A changed layout is reported against the change's record of used spares, which you
name in ``SPARE_USED`` (``make spare_report SPARE_USED=RECORD SPARE_DEF=DATABASE``). The report lists
each used spare with its group, cell, the net that it drives and the inputs that it
still has on tie nets, and fails when a spare drives a load but is not in the record,
when a spare in the record drives nothing, or when the record cannot be read. Used
spares must stay fixed at their recorded places, keep ``dont_touch`` and stay off the
scan paths and the clock tree, and the free spares keep every rule above. A change
takes the spares near the logic that it changes, so the farthest register from a free
spare of a type can exceed the bound there: the report gives the distance and the
register and does not fail on it. Because a DEF does not carry ``dont_touch``, the
report of a changed layout reads its database.

The sign-off command needs no setting for the spares. The project's own equivalence
proof takes every ``spare_*`` instance out of the placed netlist before the proof,
after checking that none of them drives a load, and compares every functional
register. The floorplan check, the views' netlist check and the scan stitching count
the scan flops without the spare flip-flops.

Metal-only change of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 makes FRAMES_DROPPED and CRC_FAILURES saturate (Event counters) as a
metal-only change of release 2.1. Its base layers are release 2.1's, cell for cell and
place for place, and only the routing layers and their vias change. The changed RTL is
the golden design of release 2.2, and the changed layout is proved equivalent to it.
Release 2.1's RTL stays at its own commit, from which make rebuilds the start layout. A
full layout of the changed RTL is left to the next base-layer release.

Release 3.0 is that base-layer release. Its counters are synthesized from the RTL with
the rest of the design, and its spare cells are all free. This section describes the
change as release 2.2 made it. The make targets that it names (``start_layout``,
``change``, ``change_timing``, ``change_faults``, ``gds_compare`` and
``spare_report_change``) are those of release 2.2's commit (897f343), and the current
tree no longer holds them.

**What the release 2.1 netlist holds.** Synthesis built each counter as an incrementer
``q + event``. Bit 0 is ``XOR(q[0], event)``, and a carry chain of alternating NAND and
NOR gates starts with ``NAND(event, q[0])`` and takes one register bit a stage. The
event net (``u_output_stream.frame_dropped`` or ``u_output_stream.crc_failed``, a
register output) has three loads: that XOR gate, that NAND gate, and the scan data input
of an unrelated flip-flop. Every carry of the chain therefore holds the event.

**The change.** The event is replaced, at the XOR and NAND gates that start the chain
and nowhere else, by the gated event ``event AND NOT full``, where ``full`` is the AND
of the counter's 16 register bits. When the counter is full, the gated event is 0,
every carry is 0 and each bit's next state is itself, so the counter holds 0xFFFF.
The clock gate of the counters, enabled by ``frame_sent`` or while the clk domain is in
reset, is not touched. It still opens on every sent frame, and FRAMES_DONE still counts
through it.

``full`` must not be taken from the carry chain. The chain's last carry AND the top
bit equals ``event AND full``, one gate away, but it is computed from the event that
the change gates. Gating the chain's input with it closes a combinational loop
through the incrementer, and with the counter at 0xFFFF and the event high the gated
event would be its own complement. The full flag is built from the register outputs
alone, in a tree of spare gates of its own.

**Gates.** The spare mix has no AND gate of more than two inputs, and a group holds
two NAND and two NOR gates, so the tree uses every two-input type that a group holds.
For one counter, with register bits ``q[0]`` to ``q[15]``:

.. list-table::
   :header-rows: 1

   * - Step
     - Gates
     - Output
   * - bits 0 to 7
     - 4 NAND of pairs ``(q[0], q[1])`` to ``(q[6], q[7])``
     - 4 terms, each low when its pair is all ones
   * - bits 8 to 11
     - 2 MUX2 with ``S`` on the lower bit, ``A1`` on the upper bit and ``A0`` left on
       its tie net, so that each is a two-input AND
     - 2 terms, each high when its pair is all ones
   * - bits 12 to 15
     - 4 inverters, then 2 NOR of the inverted pairs
     - 2 terms, each high when its pair is all ones
   * - second level
     - 2 NOR of the NAND terms of bits 0 to 7, 1 NAND of the MUX2 terms, 1 NAND of
       the NOR terms of bits 12 to 15
     - bits 0 to 3 and 4 to 7 all ones (high), bits 8 to 11 and 12 to 15 not all
       ones (low when all ones)
   * - third level
     - 1 NAND of the two high terms, and 1 NOR of the two low terms followed by 1
       inverter
     - bits 0 to 7 not all ones, bits 8 to 15 not all ones (both low when all ones)
   * - gated event
     - 1 OAI21 ``NOT((low0 OR low1) AND event)``, then 1 inverter
     - ``event AND NOT full``, onto the chain's XOR and NAND inputs

That is 21 gates a counter and 42 for the change: 14 NAND terms, 10 NOR terms, 4 MUX2,
12 inverters and 2 OAI21. An AOI21 serves as a NAND term on ``A1`` and ``A2`` with
``B1`` left on its tie net, and an XNOR2 serves as an inverter on ``A`` with ``B`` left
on its tie net, where a group's NAND2 gates or inverters are taken. Five groups hold
the 10 NOR2 gates that the change needs, and no four hold its NAND terms.

**Choosing the spares.** The change stage (``flow/counter_saturation.tcl``) finds every
object by query: the counter registers by their output nets, each counter's event net
as the input of its bit-0 XOR that is not the register, the chain gates as the event
net's combinational loads whose output reaches the counter's registers, and the free
spares by type. It stops unless each event net has exactly two such loads and its
other loads are scan data inputs, which keep the ungated event. A spare is free when
its output drives nothing. The stage places no cell.

The stage takes spares from the groups nearest the mean place of the counter
registers, as many as cover every role of the plan and two more. With only the five
covering groups every NOR2 gate among them is taken and the tree has no choice of
places. It then takes the gates from the chain back to the registers, the two counters
in turn, and gives each gate the free spare of a fitting type nearest to the mean place
of the pins that it drives, so that the last gates, which every path passes, stand
nearest the chain. Last, each gate in turn moves to the spare of its role, free or held
by another gate of the same role, that most shortens the slowest estimated path from a
register bit to the chain, until no move shortens it. The estimate weighs each wire by
its driver (about 0.75 ns a millimetre for a one-size inverter or NAND gate at the slow
corner and 1.6 ns for an XNOR2 used as an inverter, as the paths of a first trial read)
and adds 0.2 ns a gate. In run r43 the nearest groups covered the plan at five, and the
stage used seven: groups 32, 17, 23, 24, 16, 11 and 33. Ties fall to the database's
instance order, so two runs give the same layout.

**Steps.** On release 2.1's routed database (after checking its DEF and GDS against the
SHA-256 sums of run r41): start incremental global routing, lift ``dont_touch`` on the
spares taken and their tie nets, detach each used input from its tie net, connect the
new nets, set ``dont_touch`` again, destroy the wires of every touched net (the tie
nets, the register outputs that gain a load, the event nets and the new nets), end
incremental global routing, run detailed routing and check antennas. Filler and decap
cells stay where they are, since the change moves no cell, and the layouts carry no
metal fill (the kit's density rules pass without it). The flow's final report and GDS
merge then finish the database as a flow variant of its own. ``make change_timing``
times both layouts in both modes at the slow, typical and fast corners, and
``make change_faults`` sees the stage stop on its own result and the start check fail
against other sums.

**Checks of the change.** The sign-off command compares the changed layout with
release 2.1's DEF (frozen: base layers, pins, outline, clock tree and the power grid's
layers), proves the changed layout's netlist equivalent to the changed RTL and to a
netlist synthesized from it, and runs every other check of the release. The GDS of both
releases is compared layer by layer, and only metal and via layers may differ. The
spare-cell report lists the spares the change took by name, counts the free ones by
type and gives the farthest register from a free spare of each type.

**Tests of the change.** The testbench takes each error counter to 0xFFFF and past it,
and FRAMES_DONE past its wrap, in the runs ``counters`` (FRAMES_DROPPED) and
``crc_counter`` (CRC_FAILURES). Each run sends one frame that the counter under test
counts 65,533 times, which leaves that counter at 0xFFFD and FRAMES_DONE at 0xFFFF. The
next frames wrap FRAMES_DONE and saturate the counter, and each of them meets a counter
read: its status word is held and let go so that it moves on a chosen clk edge near the
edge that takes the read. More frames of every kind follow at 0xFFFF. Then ``hresetn``
is applied alone while a frame decodes and released with a read of the saturated
counter in its first cycle, and ``rst_n`` is applied alone with a frame half sent on
the decoded stream, the next half in and a read of the counter waiting, and released
with a read of the counter in its first cycle. The frames after the reset must be
counted from 0, and the reference model gives every expected count. The status words
of these frames move from one clk edge before the edge that takes the read to one edge
after it, so each of them is counted only by a later read, and no meeting has a frame
in the value read.

Traffic alone brings FRAMES_DROPPED to 0xFFFF in about 524,000 clk cycles of one-beat
dropped frames, a few seconds in Verilator, so the sign-off command's testbench does
that in the ``counters`` run, which runs in one simulation after
``padding_and_errors`` because the command takes twelve runs. A CRC failure needs a
decoded frame, and 65,533 of them take about 10^8 cycles, so ``crc_counter`` by traffic
runs only in ``make bench_long`` (about 20 minutes).

For short runs and for netlists, ``+preset`` replaces the 65,533 sends by one: a module
bound into the testbench (``tests/bench/counter_preset.sv``) sets all three counters,
at the status word of that frame, to the values that the traffic gives. It is compiled
only by the project's own targets, never into the sign-off command's testbench. Because
the counters' clock gate opens only for the edge that counts a frame, the module writes
the registers on the RTL half a cycle after that edge, and on a netlist forces the data
inputs of the 48 counter flip-flops across it. Both forms leave the same state, and the
testbench reads the three counters back before it goes on. A preset at 0xFFFD never
passes a value such as 0x7FFF or 0xFAFF, so a full flag that misses a register bit is
found by traffic (FRAMES_DROPPED in the sign-off testbench, CRC_FAILURES in
``make bench_long``) and by the equivalence proofs, which cover every value.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make bench_counters``
     - both runs with the preset on the RTL, in the simulator
   * - ``make bench_counters_release``
     - both runs with the preset on release 2.1's event counters in a copy of the RTL,
       which must fail them, then on the current RTL, which must pass
   * - ``make bench_gates GATE_NETLIST=FILE``
     - both runs with the preset on a netlist with the kit's cell models
       (``GATE_EXPECT=fail`` where they must fail)
   * - ``make bench_long``
     - both runs by traffic alone in Verilator, outside CI

**Hazards.** The review of the change worked through a loop through the incrementer
(above), a read of a counter in the cycle in which it saturates, scan shift and
capture, the clock gate of the counters, reset, the choice of spares, timing, antennas
and the third load of each event net. The design review (rows M1 to M23) gives each
fault found, its fix and the test that covers it.

Clocking and timing budgets
---------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty (setup, hold)
     - Registers
     - Tree
   * - clk
     - 7.142 ns (140 MHz)
     - 40 ns
     - 0.26, 0.05 ns
     - every register but those of the AHB side
     - register tree from a root in the corridor, six to nine buffer levels deep
       below the delay cells at its root; a tree of its own for the SRAM clock pins
       from a root at the pin
   * - hclk
     - 16.666 ns (60 MHz), asynchronous to clk
     - 40 ns
     - 0.5, 0.5 ns
     - AHB slave, register file, the hclk side of the crossings
     - kept in the south-east corner beside its pin

The clk pin enters the south edge in the corridor, as near below the L's centroid
(about 1,047 um from the west edge and 621 um up at the estimated outline) as the
corridor allows. The register tree's root stands in the corridor, so that the
branches to the far corners of the L are of similar length. Its leaves drive at most
eight clock pins, the fanout limit of the kit's Liberty, and the clock pins may see up
to 0.15 ns of slew at the slow corner, which leaves about 0.11 ns at the typical
corner. The tree builder places its buffers where the slew calls for them, with no
fixed distance between them.

Each clock gate (``sg13g2_slgcp_1``) stands at the centroid of its registers. The
register tree drives the gates as it drives leaf buffers, and each gate drives the
subtree of its own group, so that a stopped group also stops the buffers below its
gate. The gates of the lanes' stage groups reach registers across the whole lane
channel, up to 2.2 mm apart, and their subtrees take about 1 ns below the gate at the
slow corner. The free branches are built to match that delay.

SRAM clock pins are not sinks of the register tree. They hang on a small tree of their
own whose root buffer stands at the clk pin, described in the next section.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins get the clock at least 1 ns before the mean register arrival at the
slow corner. The advance is needed because the SRAM's
clock-to-output takes about nine tenths of the period and because its address and data
inputs need close to 1 ns of hold at the slow corner. The figures below are read from
the kit's SRAM Liberty files (``libs.ref/sg13g2_sram/lib``, the files ending in
``slow_1p08V_125C.lib`` and ``fast_1p32V_m55C.lib``). Each is the worst of the rise
and fall tables, interpolated for a clock slew of 0.1 to 0.2 ns, a data slew of 0.06
to 0.1 ns and an output load of 5 to 10 fF. They rest on the SRAMs' Liberty and are
estimates until the placed paths are timed.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 512x16 bank, slow
     - 512x64, slow
     - 512x16 bank, fast
     - 512x64, fast
   * - Clock to output (DOUT)
     - 6.41 to 6.44
     - 6.46 to 6.50
     - 2.35 to 2.38
     - 2.38 to 2.41
   * - Address setup (ADDR)
     - -0.72 to -0.60
     - -0.72 to -0.60
     - -0.30 to -0.18
     - -0.30 to -0.18
   * - Address hold (ADDR)
     - 0.85 to 0.98
     - 0.85 to 0.98
     - 0.34 to 0.45
     - 0.34 to 0.45
   * - Data and mask setup (DIN, BM)
     - -0.65 to -0.59
     - -0.83 to -0.77
     - -0.18 to -0.13
     - -0.26 to -0.20
   * - Data and mask hold (DIN, BM)
     - 0.76 to 0.83
     - 0.99 to 1.06
     - 0.26 to 0.31
     - 0.35 to 0.40
   * - Enable setup (MEN, WEN)
     - 0.31 to 0.45
     - 0.31 to 0.45
     - 0.09 to 0.21
     - 0.09 to 0.21
   * - Enable hold (MEN, WEN, REN)
     - 0.38 to 0.54
     - 0.38 to 0.54
     - 0.17 to 0.30
     - 0.17 to 0.30

The read path runs from the SRAM's clock pin to the read-data register at its pins.
At the slow corner it leaves 7.142 - 0.26 (uncertainty) - 0.35 (setup of
``sg13g2_sdfrbpq_1`` in the kit's slow standard-cell Liberty) - 6.50 x 1.05 (clock to
output with the 5% late derate) = -0.293 ns before wires, skew and clock-path
derates. The read path therefore does not fit without the advance. A 1 ns advance
raises that to about 0.71 ns. The SRAM tree and the register tree share only the pin
net, so the 5% derates act on both whole clock paths, about
0.05 x (0.92 + 1.96) = 0.14 ns at the slow corner with the tree of run r25, which
leaves about 0.57 ns.

On the input side the registers launch about 1 ns after the SRAM clock, so the
SRAM's hold is met by the clock-to-Q of the launching flop (about 0.30 ns at the slow
corner with the early derate) with about 0.2 ns to spare on the worst pin. Without the
advance, each of the 520 SRAM inputs that the wrappers drive would need up to 0.8 ns
of added delay. The advance shrinks at the fast corner with the tree's own delay, to
about 0.45 ns if the tree's buffers scale as the flop's clock-to-Q does (0.15 ns fast
against 0.33 ns slow). Fast-corner hold (0.45 ns on the address, plus 0.05 ns
uncertainty, less 0.14 ns clock-to-Q) needs at least 0.36 ns there, plus about
0.07 ns for the derates on the unshared clock paths. With the tree of run r25 the fast
advance is 0.36 of the slow one, not 0.45, so 1.0 ns at the slow corner is the least
advance, and the tree step raises it further where the fast-corner hold slack at any
SRAM input would fall short.

The advance is taken from the input paths. At the slow corner a path from a
register to an enable pin keeps 7.142 - 1.0 - 0.26 - 0.45 - 0.44 (clock-to-Q) =
4.99 ns for logic, and a path to an address or data pin about 6.0 ns (the address
setup of -0.60 ns takes the place of 0.45), which holds the address and write
crossbars.

Run r37 timed the placed paths of release 1.2 at 7.142 ns, with the least advance of
the twelve SRAM clock pins at 1.04 ns. The worst read slack was +0.011 ns and the
worst input setup slack -0.243 ns, both at the code memory ``u_ldpc_core.u_code0``.
With the paths as placed, the two sides meet only at a period of 7.261 ns. The input
path that sets this figure is a 23-cell address cone from the edge fetch, which
repair at the new period is expected to shorten, and the advance is kept at 1 ns for
that reason. In the layout of release 2.0 the advance is 0.97 to 1.10 ns at the slow
corner, the worst read slack +0.372 ns (a code memory) and the worst input setup slack
+0.677 ns, and with its paths both sides would fit down to 6.62 ns (run r39).

The SRAM tree starts at a buffer beside the clk pin and is balanced by the tree
builder, so all twelve SRAM clock pins see the same arrival within about 0.01 ns. Its
branch to the code memories, whose pins face the edge-fetch channel between them,
passes three buffers: one below the gap between the upper banks, one in the back gap
above it, and one at the channel's west end. The gap east of ``u_bank1`` and the
channel's east end lie beside the symbol stream's pins, where global routing runs
short first, so this branch keeps out of them. The register tree is then delayed at
its root by delay cells until every memory has at least 1 ns of advance at the slow
corner, and more where the input hold of a memory falls short of the 0.1 ns hold
margin at either corner. The advance that results is recorded with the run that sets
it.

Clock gating
~~~~~~~~~~~~

Besides the lanes' stage groups and the path-metric store, every register group that
holds its value for long spans of the workload is clocked through a gate of its own,
an instance of the ``clock_gate`` wrapper (``sg13g2_slgcp_1``). A gate's enable is a
signal that the design already computes, and it is high in every cycle in which a
register of its group would change if that register were clocked in every cycle. Each
register therefore holds in every cycle the value that it holds in release 1.0 with
the saturating counters of release 2.2 (Event counters) and the access crossing of
release 3.0 (Clocks, resets and modes), and nothing else changes at the ports. The enables in the table are written with the signal
names of the unit that holds the gate. The paths are below ``nav_decoder``, and
``u_ldpc_core.u_fetch`` is shortened to ``fetch``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 7 22 19

   * - Gate
     - Registers
     - Flops
     - Enable
     - Open in the workload
   * - ``fetch.u_side_gate``
     - ``side_word``, ``resume_word``, ``resume_entry``, ``resume_last``
     - 205
     - ``state == FETCH_SIDE``, or ``arrival`` with ``tag_target[1] == TO_SIDE``
     - 0.004%
   * - ``fetch.g_queue[k].u_queue_gate``, k = 0 to 3
     - ``queue_word[k]``
     - 4 x 60
     - ``jump`` (k < 3), or ``queue_push`` with ``queue_write == k``
     - 5.2% each
   * - ``fetch.u_step_gate``
     - ``next_valid``, ``next_column``, ``next_row_end``, ``next_has_step``,
       ``next_step``, ``next_is_last``, ``next_is_before_last``, ``extract_code``,
       ``offset``
     - 70
     - ``prepare | advance``
     - 26.7%
   * - ``fetch.u_row_count_gate``
     - ``row_count_a``, ``row_count_b``
     - 64
     - ``~schedule_known``, or ``arrival`` with ``tag_target[1] == TO_SCAN``
     - 16.3%
   * - ``fetch.u_fetch_gate``
     - ``state``, ``generator_*``, ``side_index``, ``queue_read``, ``queue_count``
     - 36
     - ``prepare | (state != FETCH_IDLE) | tag_valid[1]``
     - 28.6%
   * - ``u_ldpc_core.u_core_gate``
     - the core's frame context, counters and results, ``last_row``
     - 99
     - ``ldpc_start | (state != CORE_IDLE) | ldpc_done``
     - 27.9%
   * - ``u_ldpc_core.u_scheduler.u_scheduler_gate``
     - every register of the bank scheduler
     - 87
     - ``active``, the core's ``state != CORE_IDLE``
     - 27.9%
   * - ``u_read_gate`` in each of the eight SRAM wrappers
     - ``read_data``
     - 4 x 64, 4 x 16
     - ``read_pending``
     - 10.8% in each code memory, 7.5% in the check store, 8.5% in the trace memory, 28.8% in each bank
   * - ``u_intake.u_beat_gate``
     - the beat register (``beat_*``), ``accept_count``, ``discard_after``
     - 54
     - ``s_axis_tready``
     - 7.2%
   * - ``u_intake.u_symbol_gate``
     - ``last_beat``, ``length_known``, ``frame_*``, ``work_count``, ``work_data``,
       ``index_step``, ``wrap_*``, ``llr_index``, ``position``, ``line``
     - 98
     - ``beat_valid | (work_count != 0)``
     - 41.6%
   * - ``u_intake.g_buffer[b].u_buffer_gate``, b = 0 to 3
     - ``head_*[b]``, ``tail_*[b]``
     - 4 x 38
     - ``buffer_push[b] | head_valid[b]``
     - 16.5% to 19.1%
   * - ``u_output_stream.u_output_gate``
     - every register but those of ``u_word_gate``
     - 166
     - ``output_start | (send_state != SEND_IDLE) | output_done``
     - 14.6%
   * - ``u_output_stream.u_word_gate``
     - ``m_axis_tdata``, ``m_axis_tlast``, ``skid_data``, ``skid_last``
     - 66
     - ``push | skid_valid``
     - 0.52%
   * - ``u_viterbi_core.u_forward_gate``
     - every register of the core but ``busy``
     - 89
     - ``viterbi_start | forward_active | traceback_start``
     - 34.2%
   * - ``u_viterbi_core.u_traceback.u_traceback_gate``
     - every register of the traceback
     - 76
     - ``start | read_active | (|read_pending) | finish_delayed | done``
     - 8.7%
   * - ``u_frame_control.u_frame_gate``
     - ``queued_*``, ``stored_end_state``, ``stored_crc``, ``channel_valid``
     - 100
     - ``frame_complete``, or ``frame_state`` in ``FRAME_READ_DATA`` or
       ``FRAME_UPDATE``
     - 0.10%
   * - ``u_control.u_clk_access.u_access_gate``
     - ``code_address``, ``code_write_data``, ``access_read_data``
     - 138
     - ``request_sync | code_access_busy``
     - 6.9%
   * - ``u_control.u_settings_crossing.u_copy_gate``
     - ``settings_copy``
     - 69
     - ``copy_waiting``
     - 0.01%
   * - ``u_control.u_event_counters.u_counter_gate``
     - ``frames_done``, ``frames_dropped``, ``crc_failures``
     - 48
     - ``frame_sent``
     - 0.05%
   * - ``u_control.u_settings_crossing.u_transmit_gate`` (hclk)
     - ``transmit``
     - 69
     - ``dirty``
     - 0.05% of the hclk cycles
   * - ``u_control.u_register_file.u_register_gate`` (hclk)
     - the settings registers, ``data_low``, ``data_high``, ``address_hold``,
       ``low_hold``, ``high_hold``
     - 207
     - ``write_enable | hold_load | code_write_done | code_read_done``
     - 3.9% of the hclk cycles

The flop counts are the register bits as the RTL writes them. The last column gives
the share of the workload run's 134,004 clk cycles, or of its 69,921 hclk cycles, in
which the gate's enable was high, reset included. It was counted on commit 3629d37
with a counter bound to every ``clock_gate`` instance in a Verilator build of the
top-level testbench. In that run the LDPC core decodes for 36,416 cycles and the
Viterbi core's forward passes take 45,104. In all, 34 gates join the 37 of release
1.0 and stop 2,453 registers, 2,177 on clk and 276 on hclk (the hold registers of
release 3.0 included). The gates of the settings and copy registers are also open
while their domain's reset is asserted, which the table leaves out (see Resets).

Most enables are the group's own load conditions or an OR of them. Four rest on
what the design does before the group stops, and an assertion in the unit checks
each of them in every testbench run.

Edge fetch
   The fetch returns to ``FETCH_IDLE`` one cycle after the core returns to
   ``CORE_IDLE``, and the core's idle state gives ``advance`` = 0 in the next cycle, so
   no step is extracted and no jump is taken while the fetch is idle. Reads issued in
   the last stream cycles still arrive in the first two idle cycles, and
   ``tag_valid[1]`` keeps ``u_fetch_gate`` running for the queue count they change.
   No run of the testbench lands such a read, since a copy of the RTL without that
   term passed the register comparison below, so this case rests on the argument
   alone.

Bank scheduler
   ``running`` is 0 in ``CORE_FINISH``, so the scheduler clears ``advance``, the
   message grants and the held requests there and enters ``CORE_IDLE`` at rest. In
   ``CORE_IDLE`` none of its registers changes until ``run_start``.

Output stream
   The status word is the last word of a frame, and ``send_state`` returns to
   ``SEND_IDLE`` in the cycle in which it leaves, with the skid register empty. The
   last group's reads are granted and collected before its bits are sent, so no read
   request or grant delay is left in ``SEND_IDLE``. Only the four event flags are still
   high in the first idle cycle, and ``output_done`` among them keeps the gate open to
   clear them.

Viterbi core
   In the cycle after the last issue, ``forward_active`` is 0 and ``traceback_start``
   is 1. The operation flags ``acs_real``, ``decision_write``, ``decision_address``
   and ``symbol_read``, and ``cycle_count`` with them, take their last change in that
   cycle. Afterwards the core's registers wait for ``viterbi_start``.

Scan
   Every gate takes ``scan_en`` on its test enable (``SCE``). In shift the clock of
   every group runs whatever its enable holds, so each gated register shifts in its
   chain as before, and the chains and their lengths stay as they are. In capture the
   gates follow their enables.

Resets
   The gates hold no reset of their own. Registers with an asynchronous reset take
   it without a clock edge, so a reset that comes while a group is stopped sets them
   at once. Registers without reset load only under their own condition, which the
   enable covers, so they keep the same values as in release 1.0 across a reset.

   The silicon needs no clock in reset, but a simulator does. It takes the reset
   branch of an asynchronously reset register only on an edge of its clock or its
   reset, and a reset held low from power-up gives no reset edge. The gates of the
   settings and copy registers are therefore also open while their domain's reset is
   asserted (``~rst_n``, or ``~hreset_n`` for ``u_register_gate``). Without it the
   register file's settings kept their power-up value in the locked testbench, and
   LDPC_CONFIG read back as 0 after reset. The front, stage 2 to 5 and old-message
   gates of each check-node lane take ``advance`` and ``message_arrival`` alone, so
   they stay closed in reset. Their asynchronously reset registers take the reset in
   simulation only on a falling edge of ``rst_n``, and a simulation must give
   ``rst_n`` such an edge after time 0. With ``rst_n`` held low from time 0, a
   two-state simulation left these registers at their power-up values, and the lane
   assertion on ``posterior_present`` fired in the first L1C decode in one to three
   runs of sixteen.

   Right after a clk-domain reset every clk gate is closed but ``u_row_count_gate``,
   which runs while ``schedule_known`` is 0. Right after ``hresetn`` only
   ``u_transmit_gate`` runs, because ``dirty`` is 1 and the settings are sent again.
   A reset of one domain reaches the gates of the other only through the crossings.
   ``rst_n`` alone sets ``clk_reset_flag``, which sets ``dirty`` two hclk edges later
   and so opens ``u_transmit_gate``. ``hresetn`` alone drops the access and settings
   requests, so ``u_access_gate`` and ``u_copy_gate`` close two clk edges later. The
   enables stay correct in both cases.

SRAM clocks
   The clock pins of the eight SRAM macros stay off the register tree, on a tree of
   their own from a root at the clk pin (see Clocks), and keep the advance given under
   SRAM clock advance. Only the read-data registers at the macro
   pins move behind ``u_read_gate``, whose enable ``read_pending`` is the flop that
   already qualified their load. Their leaves must have the insertion delay of the
   other register leaves, so that the read path keeps the time derived there.

Hold and enable timing
   A gate adds a cell to the clock path of its group. The tree drives the gates, not
   their leaves, and each gate drives its group through buffers of its own, so a
   stopped group also stops its leaf buffers. The tree builder balances the gated
   leaves to the insertion delay of the ungated ones, so paths from ungated registers
   into a gated group, and back, see the usual skew, and hold repair covers the rest.
   A gate's clock pin sees the clock earlier than its leaves by the buffers below it,
   and the enable path loses that time. Every enable is a register output or a few
   gates of logic on register outputs, with the domain's reset besides. No data port
   reaches an enable, so the loss is small. The reset reaches an enable as data, so
   its release is timed to the gate like any other input path.
   ``code_write_done`` and ``code_read_done`` in ``register_enable`` carry
   ``access_error``, a clk register read on hclk without a synchronizer. It is set
   on the clk edge on which the acknowledge rises and held until the next
   acknowledge, and it has no reset, so ``rst_n`` leaves it as it was while the hclk
   side may still see the dropped acknowledge. The two strobes can be high only while
   the synchronized acknowledge is high, so the enable never samples the flag while
   it changes.

Left ungated
   The state registers, handshake flags and synchronizers of every unit stay on the
   free clock, since they change in most cycles in which anything does, or their
   enable would be as wide as the group. So do the edge fetch's read tags, which take
   the code-port address and the generator's position in every cycle. The Viterbi
   core's branch-metric table (40 flops) reloads from the issue counters in every
   cycle, and a clk-domain reset moves those counters, so no enable that the design
   computes covers it. ``hrdata`` and the register file's ``code_address`` load on the
   AHB address phase, which comes straight from the input ports, and a gate there
   would put the input budget on its enable pin. The lanes' arrival tags and
   posterior queue pointers, and the path-metric store's operand selects and start
   registers, follow the pipeline in every cycle.

Verification
   The testbench must pass, and the equivalence of the flow proves the netlist
   against the gated RTL. Beyond that, ``make release_compare`` runs the
   release 1.0 RTL, with the saturating counters of release 2.2 and the access crossing
   of release 3.0 applied as in the proof below, beside the current RTL in every run of the top-level testbench listed in
   ``design.json``. It compares every register of the release with its counterpart at
   each edge of either clock, together with the outputs. The registers are taken from
   the register record of a synthesis of the release. ``make release_compare_fault``
   plants a wrong enable, the output unit's gate without ``output_done``, and must see
   at least one run report a mismatch. Because it also compares registers that the ports
   never see, it fails on an enable that misses a change of an unused value, as long as
   a run reaches that cycle.

   In run r44 the comparison found no mismatch in 624 register variables over all twelve
   runs, FRAMES_DROPPED at 0xFFFF in the counter run among them, and the planted fault
   failed all twelve. In run r46, with both patches, it found none in all twelve runs,
   the code access runs cut by either reset among them.

   ``make gating_proof`` proves the same claim formally, unit by unit. Its reference is
   release 1.0's RTL, taken from git, with the two function changes since applied to
   it: the saturating error counters of release 2.2 (Event counters) and the hold
   registers and error flag of the access crossing of release 3.0, each held as a
   patch in ``tests/gating_proof/``. A patch that does not apply in full stops the run. The proof
   reads every clock gate of both designs as an enable on its registers and proves that
   every port and every register bit of a unit equals its counterpart in the patched
   release in every cycle, with ``scan_en`` low and both designs starting from the same
   power-up state. Clock gating therefore changed nothing but the clocks, and releases
   2.2 and 3.0 changed nothing else. In runs r44 and r46 it proved all twelve units, the LDPC core with
   its edge fetch and bank scheduler and the top-level unit with the output stream among
   them. The event counters are proved in ``control``, on the condition that
   ``frame_dropped`` and ``crc_failed`` come only with ``frame_sent``. The top-level unit
   is proved on the conditions that the intake flags every type-7 frame and that the
   idle output stream holds no read, word or check. Each condition is itself proved on
   the unit that produces it, and ``make gating_proof_fault`` saw the proofs fail on
   seven planted faults, one of them a wrong full flag of FRAMES_DROPPED.

   The proof cannot refute a fault that shows only after a counter saturates. Without
   the saturation, the counters differ from the patched release only after 65,535
   events, far deeper than the proof search goes, and the proof of ``control`` is left
   undecided. The register comparison caught that fault in its counter run, in a copy
   run by hand (run r44), and it is not one of the planted faults of either target.

Lane stage budget
~~~~~~~~~~~~~~~~~

The check-node lanes are balanced by the specification's rule. The worst arrivals at
the endpoints of the measured lane stages span at most 30% of the clk period,
2.143 ns. The SRAM read stage is left out, and the two stages that end at SRAM pins
are measured at those pins.

.. list-table::
   :header-rows: 1

   * - Stage (registers)
     - Work in the cycle that ends at it
     - Endpoint
     - Latest arrival at slow (estimate)
   * - 0
     - address crossbar from lane to bank
     - bank port A pins
     - 5.4 ns on the enables, 6.5 ns on the address
   * - 1
     - SRAM read (not measured)
     - read-data registers
     -
   * - 2
     - read crossbar, byte select, Q = P - R_old with saturation
     - registers
     - 6.5 ns
   * - 3
     - magnitude, minimum and second minimum, index and sign
     - registers
     - 6.5 ns
   * - 4
     - row result, offset and clip
     - registers
     - 6.5 ns
   * - 5
     - R_new by index and sign, P_new with saturation
     - registers
     - 6.5 ns
   * - 6
     - write crossbar from lane to bank, with address and bit mask
     - bank port B pins
     - 5.4 ns on the enables, 6.5 ns on the address and data

The latest arrival at a register is the period less the uncertainty and a setup of
about 0.35 ns. At an SRAM pin it is 1 ns earlier because of the clock advance, and the
pin's own setup (0.45 ns on the enables, about -0.6 ns on the address and data) takes
the place of the register's. Because the enables of the SRAM-pin stages can arrive no
later than about 5.4 ns, a working budget puts every measured stage between about 3.3
and 5.4 ns at the slow corner. These are estimates relative to an ideal clock, like
the rest of the table. The stage balance report measures arrivals with the clock
latency included, and only their spread is compared with the limit. A stage that
finishes far earlier than the others breaks the rule as surely as one that is late.

Run r37 measured a spread of 1.941 ns on the layout of release 1.2 with the 7.142 ns
constraints, from stage 4 (earliest) to stage 2 (latest), within the 2.143 ns limit.
The layout of release 2.0 spreads 0.822 ns, from stage 4 to stage 3 (run r39).

Port budgets
~~~~~~~~~~~~

The port budgets are the specification's. Each is the time that the chip takes
outside the block, counted from the mean clock arrival at the block's registers, and
each minimum delay is 0. Inputs are driven as by ``sg13g2_buf_4`` and the clock pins
as by ``sg13g2_buf_8``. Outputs drive 20 fF on the streams and scan, and 30 fF on
AHB-Lite.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside, in and out
     - Left inside at slow, in and out (estimate)
   * - Symbol stream (``s_axis_*``)
     - clk
     - 3.5 ns
     - 3.03 ns, 2.94 ns
   * - Decoded stream (``m_axis_*``)
     - clk
     - 3.9 ns
     - 2.63 ns, 2.54 ns
   * - AHB-Lite slave
     - hclk
     - 8.3 ns
     - 7.5 ns, 7.4 ns
   * - Scan ports, resets, and every port in shift
     - clk or hclk
     - 25% of the clock's period (1.786 ns on clk in func)
     -

The time left inside is the period less the budget, the setup uncertainty, and a
register's setup (0.35 ns) or clock-to-Q (0.44 ns). The symbol stream's 3.03 ns must
cover the way from the notch pins to the intake's first registers, so those registers
sit at the pins. The decoded stream's registers sit in the south-east corner beside
their pins.

IR drop
~~~~~~~

The static IR drop of each supply rail is at most 3% of the supply, the
specification's limit. The chip's grid and the block's grid both add to that drop,
so the limit is shared between them as the integration notes propose.
