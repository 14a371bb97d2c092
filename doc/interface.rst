Interface
=========

This is what you see of nav_decoder at its ports and registers. The decoding itself
(deinterleaving, LDPC, Viterbi, CRC and cycle counts) is defined in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - compute clock, 140 MHz
   * - rst_n
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - s_axis_tdata
     - in
     - 32
     - clk
     - eight 4-bit symbols
   * - s_axis_tvalid, s_axis_tready
     - in, out
     - 1, 1
     - clk
     - symbol stream handshake
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last beat of a frame
   * - s_axis_tid
     - in
     - 6
     - clk
     - channel (0 to 47; 48 to 63 keep no channel state)
   * - s_axis_tuser
     - in
     - 4
     - clk
     - bits 2:0 signal type, bit 3 continuation flag
   * - m_axis_tdata
     - out
     - 32
     - clk
     - header, data and status words
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - clk
     - decoded stream handshake
   * - m_axis_tlast
     - out
     - 1
     - clk
     - marks the status word
   * - hclk
     - in
     - 1
     -
     - fabric clock, 60 MHz
   * - hresetn
     - in
     - 1
     - async
     - hclk-domain reset, active low
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - scan_en, scan_mode
     - in
     - 1, 1
     - clk, hclk
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk, hclk
     - scan chains (stitched in the layout; ``scan_out`` is 0 in the RTL)

Both streams follow AXI4-Stream: a beat moves on a rising ``clk`` edge where valid
and ready are both 1, and valid, once 1, stays 1 with its data unchanged until the
beat moves.

Decoded stream
--------------

Each frame leaves as a header word, its data words and a status word, which carries
``m_axis_tlast``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - channel
   * - 9:6
     - ``s_axis_tuser`` of the frame (type and continuation flag)
   * - 19:10
     - number of decoded bits n (0 for a dropped frame)
   * - 25:20
     - iterations of code A (L1C), else 0
   * - 31:26
     - iterations of code B (L1C), else 0

Data word j holds decoded bits 32j to 32j + 31, bit 32j in bit 0. There are
ceil(n / 32) data words, and the bits past n in the last one are 0.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - CRC passed (L1C: subframe 2)
   * - 1
     - L1C: CRC of subframe 3 passed, else 0
   * - 2
     - L1C: code A converged, else 0
   * - 3
     - L1C: code B converged, else 0
   * - 4
     - frame error: the frame was dropped
   * - 5
     - a stored channel state was used
   * - 6
     - CRC not checked (I/NAV even part, or odd part without its even part)
   * - 7
     - 0
   * - 31:8
     - decode cycle count (0 for a dropped frame)

While ``m_axis_tready`` is high, a frame leaves at a fixed rate. The decoder is idle
while the output unit sends, so the unit's reads of the half on bank port A are
granted at once. It reads the decoded bits in groups of eight, one word from each
bank, and fetches the next group while it shifts the current one into the data word
at one bit a cycle. A full data word takes one more cycle to reach the output
register, so every data word takes 33 cycles, the last one included, whose bits past
n are shifted in as 0 at the same rate. The first data word moves 38 cycles after
the header, because the first group's read adds five cycles, and the status word
moves two cycles after the last data word. The time from the clk edge at which the
header moves to the edge at which the status word moves is therefore exactly
33 x ceil(n / 32) + 7 cycles, and one cycle for a dropped frame. The testbench
checks this time on every frame that meets ``m_axis_tready`` high, and in run r31
107 frames of every type matched it.

.. list-table:: Header to status with ``m_axis_tready`` high
   :header-rows: 1

   * - Type
     - Decoded bits n
     - Data words
     - Cycles
   * - 0 (L1C)
     - 874
     - 28
     - 931
   * - 1, 2 (L2C, L5)
     - 300
     - 10
     - 337
   * - 3 (I/NAV)
     - 120
     - 4
     - 139
   * - 4 (F/NAV)
     - 244
     - 8
     - 271
   * - 5 (C/NAV)
     - 492
     - 16
     - 535
   * - 6 (SBAS)
     - 250
     - 8
     - 271
   * - dropped frame
     - 0
     - 0
     - 1

Cycles in which a word waits for ``m_axis_tready`` can delay the status word. The
decoder takes its next frame, and the frame's half goes back to the intake, only
after the status word has moved (specification, Frame flow), so a slow decoded
stream delays both.

Registers
---------

The registers are 32 bits wide and take only aligned word transfers
(``hsize`` = 2). Any other size, an unmapped address, or an access that the table
refuses gets a two-cycle ERROR response and changes nothing. Bits outside the fields
that the table lists read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E415644
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0: ENABLE, the decoder may start frames
   * - 0x008
     - STATUS
     - RO
     -
     - 0: CLK_RESET, the clk domain is in reset; 1: BUSY, a frame is in the decoder
       or the output unit; 2: CONFIG_PENDING, a written setting has not been taken
       by the clk domain yet
   * - 0x00C
     - LDPC_CONFIG
     - RW
     - 0x132
     - 5:0 MAX_ITERATIONS (50); 9:8 OFFSET (1)
   * - 0x010
     - CODE_A_BASE
     - RW
     - 0
     - 9:0 first stream word of code A
   * - 0x014
     - CODE_A_STEPS
     - RW
     - 0
     - 10:0 steps an iteration of code A
   * - 0x018
     - CODE_B_BASE
     - RW
     - 0
     - 9:0 first stream word of code B
   * - 0x01C
     - CODE_B_STEPS
     - RW
     - 0
     - 10:0 steps an iteration of code B
   * - 0x020
     - MESSAGE_BASE
     - RW
     - 0
     - 8:0 code A, 24:16 code B
   * - 0x024
     - CODE_ADDRESS
     - RW
     - 0
     - 9:0 stream word for the next code access
   * - 0x028
     - CODE_DATA_LOW
     - RW
     - 0
     - write: bits 31:0 of the next code word; read: reads stream word CODE_ADDRESS
       and returns its bits 31:0, keeping bits 63:32 for CODE_DATA_HIGH
   * - 0x02C
     - CODE_DATA_HIGH
     - RW
     - 0
     - write: writes {CODE_DATA_HIGH, CODE_DATA_LOW} to stream word CODE_ADDRESS;
       read: returns the kept bits 63:32; either access then adds 1 to CODE_ADDRESS
   * - 0x030
     - FRAMES_DONE
     - RO
     - 0
     - 15:0 frames whose status word was sent, dropped frames included (clk domain,
       wraps)
   * - 0x034
     - FRAMES_DROPPED
     - RO
     - 0
     - 15:0 frames dropped (clk domain, stops at 0xFFFF)
   * - 0x038
     - CRC_FAILURES
     - RO
     - 0
     - 15:0 frames in which some checked CRC failed, counted once a frame (clk
       domain, stops at 0xFFFF)

CTRL, LDPC_CONFIG, CODE_A_BASE to MESSAGE_BASE form the settings that the clk domain
copies. A read of CODE_DATA_LOW, a write of CODE_DATA_HIGH, and a read of
FRAMES_DONE, FRAMES_DROPPED or CRC_FAILURES are carried out in the clk domain: the
transfer waits with ``hreadyout`` low until the clk domain acknowledges it. A code
access gets ERROR when CTRL.ENABLE is 1, when the clk domain's copy still has ENABLE
set or a frame is in the decoder or the output unit, or while the clk domain is in
reset. A counter read gets ERROR while STATUS.CLK_RESET reads 1.

A counter read and the count of a frame can meet. The read returns the count as it
stands at the clk edge that takes its request, and that value does not change while
the read waits. That edge is the third clk edge after the hclk edge that ends the
read's first wait state, or later while the acknowledge of an earlier access to the
clk domain is still falling. A frame is counted on the clk edge after the one on which
its status word moves, so a frame whose status word moves on the edge before that
edge or later is counted only by a later read. In silicon the synchronizer can take
one clk cycle more.

FRAMES_DONE wraps from 0xFFFF to 0, so that software can take the difference of two
reads modulo 65,536. FRAMES_DROPPED and CRC_FAILURES saturate: each counts up to
0xFFFF and then holds 0xFFFF, whatever further frames it would count, until ``rst_n``
resets the clk domain. However seldom software reads them, a count above 65,535 never
reads as a small one, and 0xFFFF means 65,535 events or more. A difference that takes
in a saturated counter has no meaning. This holds from release 2.2. Release 2.1 and
earlier wrap all three counters, and no register tells the two behaviours apart. Where
requests meet:

- A read that meets the frame which takes an error counter from 0xFFFE to 0xFFFF
  follows the rule above. If the frame's status word moved two or more clk edges
  before the one that takes the read's request, the read returns 0xFFFF. If it moves
  one edge before it or later, the read returns 0xFFFE and a later read 0xFFFF.
- A frame that an error counter would count at 0xFFFF leaves it at 0xFFFF, also when
  it is counted on the clk edge that takes a read of that counter. The read
  returns 0xFFFF, as does every later read until ``rst_n``. FRAMES_DONE still counts
  that frame.
- ``rst_n`` alone, in the middle of traffic, with a counter at 0xFFFF, returns all
  three counters to 0 like every other clk-domain reset. The frames that the reset
  cuts are not counted, and the counters count again from the first frame whose
  status word is sent after it. A counter read that ``rst_n`` interrupts before the
  clk edge that takes its request ends with ERROR, as a code access does. Once that
  edge has passed, the read ends either with OKAY and the count taken or with ERROR,
  whichever of the acknowledge and STATUS.CLK_RESET reaches the hclk side first, and
  the order depends on the phase of the two clocks. ``hresetn`` alone leaves the
  counters as they are, a saturated one at 0xFFFF.
- A counter read whose address phase is in the first hclk cycle after ``rst_n`` rises
  gets ERROR, because STATUS.CLK_RESET still reads 1 (see Resets). Once
  STATUS.CLK_RESET reads 0, a counter read returns 0 until a frame is counted. A
  counter read whose address phase is in the first cycle after ``hresetn`` rises is
  taken, waits while the acknowledge of an access that the reset cut is still
  falling, and returns the count that the clk domain holds, 0xFFFF for a saturated
  counter.

A write to a read-only register gets ERROR. A read of CODE_DATA_LOW changes only the
kept bits 63:32, and CODE_DATA_LOW keeps the value last written to it. A write of
CODE_DATA_HIGH stores its data in CODE_DATA_HIGH. A read of CODE_DATA_HIGH and a write
of CODE_DATA_LOW are plain register accesses and are never refused. A refused access
changes no register and leaves CODE_ADDRESS as it was. CODE_ADDRESS wraps from 1,023
to 0.

STATUS.CONFIG_PENDING is 1 from a write of a setting until a copy that holds it has
been applied. The copies that the hclk side sends again after a reset do not set it.
After CTRL.ENABLE is cleared, a code access can still get ERROR until
CONFIG_PENDING reads 0, because the clk domain's copy may still have ENABLE set.

A settings copy and a frame start can meet in one clk cycle. The decoder starts no
frame while a copy waits in the clk domain, so a copy that reaches the clk domain no
later than the clk edge at which the decoder claims a full half is applied first, and
that frame decodes with it. A copy that arrives one cycle later waits until the frame
has left the output unit. The hclk side sends a copy on the hclk edge after the one
that ends the write's data phase, when no earlier copy is still in its handshake, and
the clk domain sees it on the second clk edge after that. When the decoder and the
output unit are idle and the other half is free, the decoder claims a frame's half on
the clk edge at which ``s_axis_tready`` rises again after the frame's last beat. In
silicon the synchronizer can take one clk cycle more, so the outcome for a copy that
arrives within a cycle of the claim is not fixed.

The first L1C frame that the decoder takes after a code load carries the schedule
pre-scan of the specification (section Schedule pre-scan), which reads both codes'
schedules before decoding starts. Later L1C frames skip it. The pre-scan comes back
for the first L1C frame after any of these:

- a CODE_DATA_HIGH write that the clk domain carries out
- a settings copy taken by the clk domain, after a write of any setting (CTRL
  included, even with an unchanged value) or after ``hresetn``
- ``rst_n``

A pre-scanned frame leaves the decoder later by the length of the pre-scan, and its
status word reports the same decode cycle count as it would without the pre-scan.

.. list-table:: Wait states
   :header-rows: 1

   * - Access
     - Wait states
   * - Register read or write
     - 0
   * - Register read right after a register write that the hclk side takes
     - 1
   * - Register read with its address phase in the first, second or third hclk
       cycle after ``hresetn`` rises
     - 3, 2 or 1
   * - Counter read
     - 6
   * - Code write
     - 7
   * - Code read
     - 8

A read right after a refused write or a CODE_DATA_HIGH write takes no wait state, and
a write in the first cycles after ``hresetn`` takes none. The clk-domain figures are
typical and grow by a few cycles with the phase of the two clocks.

Throughput
----------

The cycle counts of this section include the cycles of both the first and the last
event that they span, so a count of N cycles ends N - 1 clk edges after the first. The
intake moves one symbol a clk cycle from its beat register towards the banks, so an
L1C frame (1,748 symbols in 219 beats) takes 1,739 cycles from its first beat to its
last when the decoder is idle, and its last beat moves 1,738 clk edges after its
first. While an L1C frame decodes, its lanes hold port B of the
banks in most cycles and the intake writes only in the others. The next L1C frame
therefore fills more slowly, and it is complete only about 1,100 to 1,300 cycles after
that decode ends. A stream of L1C frames leaves one frame every decode count plus
1,101 to 1,322 cycles, so the intake, not the LDPC decoder, sets the interval between
L1C frames. The throughput figure of the specification counts decode cycles alone and
does not show this wait.

The table gives the figures of the testbench's ``prescan`` run at commit 02e5daf (RTL
of commit d663e24). Six L1C frames at Es/N0 of 1 to 3 dB on the test codes follow each
other with a beat offered in every clk cycle, and the decoded stream is always ready.
clk ran at 8.695 ns (8.696 ns as simulated) and hclk at 16.666 ns. Fill runs
from a frame's first beat to its last, and the interval from the status word of the
frame before to its own. The frames are numbered from 1 in the stream, and frame 1
fills into an idle block, so it is left out.

.. list-table::
   :header-rows: 1

   * - Frame
     - Decode of the frame before (cycles)
     - Fill (cycles)
     - Own decode (cycles)
     - Interval (cycles)
     - Interval less own decode (cycles)
   * - 2
     - 3,558
     - 4,865
     - 3,558
     - 4,880
     - 1,322
   * - 3
     - 3,558
     - 4,865
     - 4,359
     - 5,681
     - 1,322
   * - 4
     - 4,359
     - 5,587
     - 5,131
     - 6,374
     - 1,243
   * - 5
     - 5,131
     - 6,217
     - 3,558
     - 4,659
     - 1,101
   * - 6
     - 3,558
     - 4,865
     - 3,558
     - 4,880
     - 1,322

The worst fill of an L1C frame while another decodes is 6,217 cycles (44.4 us at
7.142 ns), behind a decode of 5,131 cycles. Over frames 2 to 6 the interval is 5,295
cycles (37.8 us) on average and 6,374 cycles (45.5 us) at most. No hclk transfer takes
part in the stream, so the cycle counts do not change with the clk period. A frame that needs
more iterations lengthens its own decode and the fill of the frame behind it alike,
so the wait for the intake stays near 1,100 to 1,300 cycles a frame.

Resets
------

``rst_n`` alone resets the intake, the frame queue, both decoders, the output unit,
the channel state and the counters. Frames that are in the block are lost, a frame
being sent on the decoded stream is cut without its status word, and both streams
are idle (``s_axis_tready`` and ``m_axis_tvalid`` low) until the clk domain is out
of reset. The registers keep their values, and the hclk side sends its settings to
the clk domain again once that domain is out of reset. STATUS.CLK_RESET stays 1
until then, and every access to a clk-domain resource gets ERROR while it reads 1.
The code memories keep their contents.

A code access or counter read that ``rst_n`` interrupts before the clk edge that
takes its request (the edge that Registers defines for counter reads) ends with
ERROR and is not carried out. After that edge it ends with OKAY only if the clk
domain carried it out, and with ERROR otherwise. Which of the two a carried-out
access gets depends on whether its acknowledge or STATUS.CLK_RESET reaches the hclk
side first, and so on the phase of the two clocks. A refused access always ends with
ERROR, and a write that ends with ERROR may have been done. No access is carried out
after the reset.

``hresetn`` alone resets the registers and the AHB slave. The clk domain does not see
``hresetn``. While it is low, the clk domain keeps its settings and goes on starting
frames, each decoded with the settings it started with. The hclk side sends the reset
settings (CTRL.ENABLE at 0) on the fourth hclk edge after ``hresetn`` rises, when no
earlier copy is still in its handshake, and the clk domain takes them like any other
copy, at the next frame boundary. From then on it starts no new frame until the
register file is written again. A code access that the clk domain has already taken
is still carried out, with the kind, address and data that it was requested with.
The result of a code read goes nowhere, and CODE_DATA_HIGH keeps its reset value 0.
A reset of the hclk side never writes a code word that software did not write.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer,
so the clk domain leaves reset on the second rising edge of ``clk`` after ``rst_n``
rises. ``s_axis_tready`` stays low until the intake is out of reset. ``hresetn`` is
asserted asynchronously and must be released on a rising edge of ``hclk``, as
AHB-Lite requires. It reaches the hclk registers without a synchronizer, so the slave
takes a transfer whose address phase is in the first cycle after ``hresetn`` rises.
During reset ``hreadyout`` is high and ``hresp`` is OKAY.
