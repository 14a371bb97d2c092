Specification
=============

nav_decoder is the forward-error-correction decoder of a 48-channel GNSS receiver.
It takes soft symbols a frame at a time from the tracking engine, deinterleaves them
as they are written, decodes GPS L1C frames with a layered offset min-sum LDPC
decoder and every other signal with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded bits with their status to the navigation CPU. It is one flat block on
IHP SG13G2 with eight SRAM macros, timed at 115 MHz at the slow corner (1.08 V,
125 C).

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
Idle steps lie only between rows. BASE, STEPS and the message base of each code are
registers (see the interface description). The schedule repeats every iteration.

Check-node arithmetic
~~~~~~~~~~~~~~~~~~~~~

Let sat(x) = max(-127, min(127, x)) and clip(x) = max(0, min(31, x)). For edge e
(0 to d-1, in stream order) of a row of degree d, with posterior P(e) as read from
the bank and the row's old message R_old(e):

1. Q(e) = sat(P(e) - R_old(e)).
2. The row keeps min1, min2 and idx over |Q(e)|, starting from 127 and 127: when
   |Q(e)| < min1, min2 takes min1, min1 takes |Q(e)| and idx takes e; otherwise,
   when |Q(e)| < min2, min2 takes |Q(e)|. Ties therefore keep the earlier edge.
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
read of that position. A write and a later write to the same byte leave the later
lane's value.

An iteration ends with the position of its last write. The next iteration, or the
first of code B, reads its first step two cycles after that position's last cycle,
which leaves two idle cycles for the stop decision. The frame's decode cycle count,
reported in its status word, runs from the first cycle of code A's first position
to the last cycle of code B's last position, inclusive. The throughput figure is

    ldpc_edges_per_cycle = sum of (edges(A) x iterations(A) + edges(B) x iterations(B))
                           / sum of decode cycle counts

over the L1C frames of a run, where edges counts the non-idle entries of a code's
schedule.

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
cycles, and a step's decision word is written in the cycle after its last ACS cycle.
The frame's decode cycle count runs from the first path-metric update to the last
decision write, inclusive: T x 64 / ACS_UNITS + 1 for T trellis steps (symbols / 2).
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
2, 6), or is 3 for an I/NAV odd part. An odd part without a usable state fails its
CRC and its status says that the CRC was not checked.

Frame flow
----------

The LLR memory has two halves. The intake owns at most one half, fills it with one
frame, and hands it to the frame controller after the frame's last LLR is written
(or when the frame is dropped). ``s_axis_tready`` is low while the intake owns no
half. Frames are decoded and sent in the order they arrived. The decoder takes the
next full half when it is idle, the output unit has finished the previous frame, and
CTRL.ENABLE is 1 in the copy that the clk domain holds. After decoding, the output
unit reads the decoded bits, checks the CRC and sends the frame. The channel state is
then updated and only then does the half return to the intake and the decoder take
its next frame. The LDPC decoder leaves its posteriors in the half; the Viterbi
decoder writes its decoded bit t into LLR index t of the half as 0xFF for 1 and 0x00
for 0.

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

Clocks, resets and modes
------------------------

``clk`` (8.695 ns) clocks everything but the AHB slave, the register file and the
hclk side of the crossings, which run on ``hclk`` (16.666 ns, asynchronous).
``rst_n`` and ``hresetn`` are asserted asynchronously and released through their own
two-flop synchronizers. Settings cross from hclk to clk as a copy, through a request
and acknowledge handshake, and the clk domain takes a new copy only while no frame is
in the decoder or the output unit.

Mode ``shift`` drives both clock pins at 25 MHz with ``scan_en`` and ``scan_mode`` at
1, and shifts eight scan chains. Clock gates take ``scan_en`` on their test enable.
``scan_mode`` bypasses the reset synchronizers so that the tester controls every
asynchronous reset. Memory enables are held low while ``scan_en`` is 1.
