r24: power analysis of release 1.0
==================================

Release 1.1 must bring the block from 32.63 mW to at most 26.1 mW with the same
function, outline and pins. This run splits release 1.0's power by unit and kind,
measures how often each register group changes in the workload, describes the clock
tree and estimates each planned measure. Nothing in the design was changed.

The layout is release 1.0's (commit 961e9ed), rebuilt at commit 21e86c9 of main,
which has the same RTL, constraints and flow. The sign-off command ran on it with
SIGNOFF PASS: power 32.633 mW at the typical corner on the workload run (1,165.3 us),
setup slack +0.509 ns, hold slack +0.088 ns. Every power figure below comes from that
run's instance power file, every timing figure from its extracted parasitics.

What was run
------------

``make power_analysis BUILD_DIR=... THREADS=4`` on copies of the routed DEF, the
sign-off's ``power/instances.tsv`` and its slow and fast SPEF, at commit 21e86c9 with
the scripts of this run added. It runs three steps:

- ``make register_activity`` (``scripts/register_activity.sh``) copies the RTL into
  the build folder with one traced wire for the update condition of each
  ``always_ff`` block, builds the testbench in Verilator as the sign-off does, runs
  ``+test=workload`` at 8.695 ns with a trace of the design, and places each of the
  layout's 6,863 flip-flops in its RTL block. The trace held 134,004 clk and 69,921
  hclk cycles, the run's whole length, and is deleted afterwards. About 2.5 minutes.
- ``make clock_tree`` (``scripts/clock_tree.tcl``) walks both clock trees in openroad
  with the sign-off's parasitics, one corner a session. 40 seconds a corner.
- ``make power_breakdown`` (``scripts/power_breakdown.py``) joins the power file, the
  DEF, the tree and the activity. 10 seconds.

A register's clock pin is taken as 4.58 uW at every clk edge: the mean internal power
of the 651 free clk registers whose data never changed in the workload. A gated
register's clock pin gets that times its gate's enabled share, an hclk register that
times 8.695/16.666. The rest of a register's power is counted as data. Cells without a
hierarchical name take the unit that most cells on their nets have, and a clock
buffer takes the unit of its sinks when they all share one.

Power by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
     - Share
   * - Register clock pins
     - 6,863
     - 15.18
     - 46.5%
   * - Register data
     -
     - 1.95
     - 6.0%
   * - Clock tree buffers and inverters
     - 2,253
     - 9.85
     - 30.2%
   * - Clock gates
     - 37
     - 0.10
     - 0.3%
   * - SRAM macros
     - 8
     - 3.01
     - 9.2%
   * - Logic and the two lockup latches
     - 31,343
     - 2.45
     - 7.5%
   * - Fill, tap and antenna cells
     - 77,342
     - 0.00
     -
   * - Hold padding
     - 2,677
     - 0.10
     - 0.3%
   * - All
     - 120,523
     - 32.63
     -

Leakage is 0.012 mW of the total and is included in each row. Grouped as the
sign-off groups them (sequential 17.13, clock 9.95, macro 3.01, combinational
2.55 mW), the rows give its figures to 0.01 mW. Register clock pins and clock tree
together are 25.0 mW, three quarters of the block.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Clock pins
     - Data
     - Clock tree
     - Logic
     - SRAM
     - Total (mW)
   * - Four check-node lanes
     - 3,375
     - 3,291
     - 3.88
     - 0.89
     - 1.85
     - 1.13
     -
     - 7.76
   * - Clock tree shared by units
     -
     -
     -
     -
     - 5.81
     -
     -
     - 5.81
   * - Edge fetch
     - 641
     - 0
     - 2.78
     - 0.12
     - 0.65
     - 0.36
     -
     - 3.91
   * - Four LLR banks
     - 68
     - 0
     - 0.31
     - 0.05
     - 0.11
     - 0.15
     - 2.13
     - 2.75
   * - Intake
     - 309
     - 0
     - 1.29
     - 0.05
     - 0.25
     - 0.11
     -
     - 1.70
   * - Path metric store
     - 903
     - 848
     - 0.64
     - 0.43
     - 0.25
     - 0.27
     -
     - 1.59
   * - Output stream and CRC
     - 232
     - 0
     - 1.00
     - 0.04
     - 0.10
     - 0.03
     -
     - 1.18
   * - Code memories
     - 130
     - 0
     - 0.58
     - 0.04
     - 0.17
     - 0.15
     - 0.23
     - 1.15
   * - Control: clk access, register file, settings crossing, event counters, AHB
       slave, status
     - 573
     - 0
     - 1.95
     - 0.12
     - 0.31
     - 0.05
     -
     - 2.43
   * - Viterbi core, branch metric, traceback
     - 203
     - 0
     - 0.88
     - 0.10
     - 0.06
     - 0.28
     -
     - 1.33
   * - Check message store, traceback memory
     - 130
     - 0
     - 0.56
     - 0.03
     - 0.17
     - 0.06
     - 0.65
     - 1.46
   * - Frame control, bank scheduler, LDPC core control
     - 297
     - 0
     - 1.30
     - 0.09
     - 0.09
     - 0.04
     -
     - 1.51

Logic includes the hold padding and the clock gates (0.08 mW in the lanes, 0.01 mW in
the path metric store). The reset synchronizer and the lockup latches (0.06 mW) are
not shown.

Register activity
-----------------

"Any change" is the share of cycles of its clock in which at least one flip-flop of
the unit takes a new value, a lower bound for the duty of a gate enable on the whole
unit. LDPC decoding took 36,416 of the 134,004 clk cycles and Viterbi decoding 45,104.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Any change
   * - Path metric store
     - 903
     - 848
     - 0.342
   * - Each check-node lane
     - 843 to 844
     - 822 to 823
     - 0.270
   * - Edge fetch
     - 641
     - 0
     - 0.295
   * - Intake
     - 309
     - 0
     - 0.321
   * - Output stream
     - 208
     - 0
     - 0.146
   * - CRC
     - 24
     - 0
     - 0.130
   * - Register file (hclk)
     - 175
     - 0
     - 0.039
   * - Clk-side access
     - 150
     - 0
     - 0.055
   * - Settings crossing (75 on hclk, 72 on clk)
     - 147
     - 0
     - 0.001, 0.000
   * - Frame control
     - 109
     - 0
     - 0.004
   * - LDPC core control
     - 99
     - 0
     - 0.272
   * - Bank scheduler
     - 89
     - 0
     - 0.272
   * - Viterbi core
     - 89
     - 0
     - 0.342
   * - Traceback
     - 74
     - 0
     - 0.087
   * - Code memories' read data, each
     - 65
     - 0
     - 0.216
   * - Check message store's read data
     - 65
     - 0
     - 0.105
   * - Traceback memory's read data
     - 65
     - 0
     - 0.085
   * - Event counters
     - 48
     - 0
     - 0.000
   * - AHB slave (hclk)
     - 45
     - 0
     - 0.092
   * - Branch metric
     - 40
     - 0
     - 0.338
   * - LLR banks' read data, each
     - 17
     - 0
     - 0.337

The existing gates were enabled in these shares of clk cycles: the lanes' front and
stage 2 to 5 gates 0.266, their old-message gates 0.267, capture gates 0.250 and
message gates 0.019; the path metric store's four cycle gates 0.085 each and its
temporary gate 0.171.

The update conditions that the RTL already has, as shares of their clock's cycles,
for the larger blocks (``register_activity.tsv`` in the build's activity folder has
all 223):

.. list-table::
   :header-rows: 1

   * - Block
     - Flops
     - Condition
     - Condition high
     - Changed
   * - edge_fetch ``queue_word``
     - 240
     - ``jump || queue_push``
     - 0.209
     - 0.209
   * - edge_fetch ``side_word``
     - 180
     - ``arrival && tag_target[1] == TO_SIDE``
     - 0.000
     - 0.000
   * - edge_fetch ``row_count_a/b``
     - 64
     - idle clear or scan arrival
     - 0.163
     - 0.005
   * - edge_fetch ``next_column``
     - 48
     - ``extract``
     - 0.261
     - 0.261
   * - intake beat register
     - 45
     - ``s_axis_tready``
     - 0.073
     - 0.073
   * - intake ``work_data``
     - 32
     - ``beat_take || symbol_move``
     - 0.273
     - 0.273
   * - intake head and tail words
     - 144
     - none (every cycle)
     -
     - 0.279
   * - clk_access code address and data
     - 74
     - ``accept && !counter_access``
     - 0.007
     - 0.007
   * - clk_access read data
     - 64
     - counter or code read
     - 0.007
     - 0.000
   * - settings_crossing clk-side copy
     - 70
     - ``copy_waiting || !request_sync``
     - 0.9997
     - 0.0001
   * - frame_control ``channel_valid``
     - 48
     - ``release_half & channel_known``
     - 0.0004
     - 0.0002
   * - bank_scheduler held slots
     - 56
     - ``next_position``
     - 0.266
     - 0.266
   * - output_stream ``word_bits``
     - 32
     - ``bit_step | pad_step``
     - 0.138
     - 0.138
   * - output_stream skid and output registers
     - 68
     - ``push``, ``output_free || push``
     - 0.005, 0.998
     - 0.005, 0.010
   * - viterbi_core ``symbols``
     - 32
     - last group cycle of the forward pass
     - 0.022
     - 0.021
   * - traceback state and bits
     - 29
     - ``start || data_valid``
     - 0.085
     - 0.085
   * - SRAM wrappers' ``read_data`` (64 bits)
     - 64 each
     - ``read_pending``
     - 0.075 to 0.108
     - the same
   * - SRAM wrappers' ``read_data`` (16 bits)
     - 16 each
     - ``read_pending``
     - 0.288
     - 0.283 to 0.285

The settings crossing's clk-side copy and the output register's condition are high in
almost every cycle although the registers change in 0.01% and 1% of them, so a gate
there needs a narrower enable than the present update condition.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Levels
     - Cells
     - Most used cells
     - Power (mW)
   * - clk trunk
     - 1 to 20
     - 122
     - inv_1, inv_2, inv_4
     - 0.64
   * - clk branches above the gates
     - 21 to 29
     - 374
     - buf_8, buf_1, buf_4
     - 2.86
   * - clock gates
     - 22 to 29
     - 37
     - slgcp_1
     - 0.10
   * - clk branches below the gates
     - 23 to 34
     - 640
     - inv_2, inv_4
     - 1.04
   * - clk leaves (and the eight SRAM taps)
     - 17 to 35
     - 991
     - inv_4, buf_4
     - 4.67
   * - hclk, three delay cells and a chain
     - 1 to 21
     - 27
     - inv_8, inv_16
     - 0.13
   * - hclk branches and leaves
     - 22 to 30
     - 99
     - inv_8, inv_16
     - 0.52

A level counts the buffers, inverters and gates between the clock pin and a pin. The
free clk registers sit at levels 29 to 31, the gated ones 2 to 12 levels below their
gate. Sinks per leaf net, with the limit of 8:

.. list-table::
   :header-rows: 1

   * - Sinks
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - clk leaves, free
     - 9
     - 5
     - 0
     - 3
     - 2
     - 12
     - 24
     - 307
   * - clk leaves, gated
     - 10
     - 16
     - 28
     - 67
     - 127
     - 91
     - 115
     - 220
   * - hclk leaves
     - 3
     - 0
     - 0
     - 1
     - 2
     - 7
     - 12
     - 20

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion min / mean / max (ns)
     - Skew (ns)
   * - clk slow
     - 6,561
     - 3.298 / 3.428 / 3.834
     - 0.535 (free 0.297, gated 0.532)
   * - clk fast
     - 6,561
     - 1.299 / 1.367 / 1.483
     - 0.184
   * - hclk slow
     - 302
     - 3.558 / 3.566 / 3.601
     - 0.043
   * - hclk fast
     - 302
     - 1.570 / 1.599 / 1.617
     - 0.047

The eight SRAMs hang on their own ``sg13g2_buf_8`` taps at levels 17 to 22. Their
clock arrives 0.80 to 1.42 ns ahead of the register mean at slow (0.38 to 0.56 ns at
fast), ``u_viterbi_core.u_trace`` earliest and ``u_ldpc_core.u_code1`` latest.

A tree of fan-out 8 for the clk sinks needs about 830 leaves and 140 cells above
them. The two trees have 2,253 buffers and inverters, 2,242 of them built with the
tree and the three hclk delay cells and eight SRAM taps added after it, for three
reasons:

- 650 of the 1,136 inner clk cells drive a single clock cell. They are repeater and
  inverter chains, with buffers every 100 um across a die 2.6 mm wide.
- Every one of the 37 gates has a tree of its own, balanced to the free registers'
  insertion delay. The 4,139 gated registers take 674 leaves (220 full) and 640 inner
  cells below the gates, where about 530 leaves and 100 cells would serve.
- hclk is brought to clk's insertion delay for hold in scan shift, with three delay
  cells and a 21-level chain for 302 registers.

Planned measures and estimated savings
--------------------------------------

All estimates are at the typical corner on the workload, from the figures above.

(a) Clock gates on register groups that hold their value. A gated register saves its
clock pin, 4.58 uW, and its share of the leaf clock cell that drives it, 1.47 uW (the
free leaves' power over their 2,422 registers), in every cycle in which its gate is
off. Each gate costs 2.59 uW, the mean of the present 37. A block's duty is its update
condition's high share where the RTL has a condition, else its change share, which is
a lower bound. The second estimate puts one gate on each unit, at the unit's change
share. Synchronizers and the reset synchronizer are left free.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Duty, gate per block
     - Saving (mW)
     - Duty, gate per unit
     - Saving (mW)
   * - Edge fetch
     - 640
     - 0.146
     - 3.28
     - 0.295
     - 2.73
   * - SRAM wrappers' read data
     - 328
     - 0.132
     - 1.68
     - 0.193
     - 1.58
   * - Intake
     - 309
     - 0.203
     - 1.46
     - 0.321
     - 1.27
   * - Output stream and CRC
     - 232
     - 0.059
     - 1.28
     - 0.144
     - 1.20
   * - Register file, AHB slave, event counters, status
     - 270
     - 0.013
     - 0.96
     - 0.040
     - 0.95
   * - Viterbi core, branch metric, path metric store's free registers
     - 184
     - 0.170
     - 0.90
     - 0.341
     - 0.73
   * - Clk-side access
     - 146
     - 0.008
     - 0.87
     - 0.055
     - 0.83
   * - Frame control
     - 109
     - 0.000
     - 0.64
     - 0.004
     - 0.66
   * - Settings crossing
     - 143
     - 0.000
     - 0.64
     - 0.000
     - 0.65
   * - LDPC core control
     - 99
     - 0.184
     - 0.48
     - 0.272
     - 0.43
   * - Lanes' free registers
     - 84
     - 0.105
     - 0.41
     - 0.271
     - 0.36
   * - Traceback
     - 74
     - 0.051
     - 0.41
     - 0.087
     - 0.41
   * - Bank scheduler
     - 89
     - 0.252
     - 0.40
     - 0.272
     - 0.39
   * - All
     - 2,707
     -
     - 13.40
     -
     - 12.18

Duties are flop-weighted means. In the lanes, the stage 3 edge FIFO's 17 slots (378
flops a lane with the head) share the stage 3 gate at 0.266, while each slot word is
written in 0.028 of the cycles. A gate for each slot would save a further 0.50 mW a
lane, 2.0 mW in all, after 18 gate cells a lane.

(b) A rebuilt clock tree. A removed cell saves its internal power and the switching of
its input pin, and the wires are kept, since they still have to reach every leaf. An
inner clk cell then saves 2.97 uW (at slow, the inner nets carry 17.5 pF of pins and
14.8 pF of wire, and the pins' share is applied to the switching power), a removed
leaf 1.95 uW. With full leaves (832 instead of 991), 140 branching cells and half of
the 650 repeaters kept, for twice the repeater distance, clk saves 2.30 mW and hclk
0.23 mW. With every repeater kept, they save 1.34 and 0.11 mW. A shorter clk tree
also shortens the hclk chain that matches it, which neither figure counts.

(c) Hold padding. The 2,677 hold cells (1,625 buffers, 864 delay cells and 188 launch
delay cells at the crossings) take 0.10 mW in all, so removing the ones not needed
saves less than that.

(d) Decap cells add no dynamic power and save none. Their leakage was not estimated.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving (mW)
   * - (a) gates on held register groups
     - 12.2 to 13.4
   * - (a) a gate for each edge FIFO slot in the lanes
     - 2.0
   * - (b) rebuilt clock tree
     - 1.4 to 2.5
   * - (c) hold padding removed where not needed
     - below 0.1
   * - (d) decap cells
     - 0

The target asks for 6.5 mW. The estimates overlap where the tree is rebuilt below new
gates, by at most the leaf part of (b), 0.3 mW. Measure (a) alone reaches the target
if it keeps 6.5 of its 12.2 mW, and with (b) at its lower figure, 5.1 mW.

Seen to fail
------------

``power_breakdown.py`` refused three damaged copies of the power file: without the
``total_w`` column ("missing columns total_w"), with ``n/a`` as one internal power
("internal_w of FILLER_10_5103 is not a number") and with a line one field short
("line 7000: 5 fields, the header has 6"). Given a DEF in which
``u_intake.beat_data[0]`` was renamed ``u_intake.beat_spare[0]``, it failed with "1
instances of the power file are not in the DEF", and ``register_activity.py`` with "1
flip-flops unmatched". ``register_activity.py`` also refused a trace cut after
4,000,000 lines ("the trace holds 32600 clk cycles, the run 134022") and a trace with
a garbled value line. ``clock_tree.tcl`` failed with no SPEF at its path.

Not checked
-----------

The activity comes from the RTL in Verilator, not from the routed netlist that the
sign-off simulated. Both run the same testbench and the same workload, and every
flip-flop of the layout was found in the trace, but glitches and the netlist's own
timing are not in the shares. The clock-pin power is one figure for all registers, so
a register on a slow leaf is undercounted and one on a fast leaf overcounted. The
savings are estimates: no gate was added and no tree was rebuilt, the added gates'
enable logic and their load on the tree are not counted, and change shares stand in
for enables that the RTL does not yet have. Timing, hold and power at the slow and
fast corners were not estimated.
