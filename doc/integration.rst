Integration notes
=================

nav_decoder comes to you as a hard block for the L-shaped slot beside the tracking
engine, whose correlator memories stand in the notch of the L. You place it, connect
its pins, feed its supply from your TopMetal2 grid, and clock it. Its function, ports
and registers are in the specification and the interface description. This document
gives what you need to place and connect it.

Figures that come from the layout are given here as estimates from the specification's
floorplan. Those marked "first placed run" are filled in from the first run in the
repository's run table that reaches placement, and those marked "first routed run"
from the first run that reaches routing.

Views
-----

``make views`` writes the views into ``build/nav_decoder/views`` from the routed
layout after the hold ECO, and then checks each of them. ``VIEWS_LAYOUT`` names the
folder of that layout (``6_final.odb``, ``6_final.def`` and ``6_final.gds``) and
``VIEWS_PARASITICS`` the folder of the sign-off run's extracted SPEF. ``make
check_views`` repeats the checks alone. Each timing view and each constraint file
is written in a session that holds its corner alone.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is checked
   * - LEF abstract
     - ``nav_decoder.lef``
     - Read back by OpenROAD (``read_lef``). Its size must equal the final DEF's
       bounding box, its OVERLAP shape must cover exactly the L, no obstruction may
       lie over the notch, TopMetal2 must be free, every signal pin must lie on the
       south edge or the notch's east-facing edge, and the supply pins must be on
       TopMetal1 alone.
   * - Liberty, slow
     - ``nav_decoder_slow_1p08V_125C.lib``
     - Read by OpenSTA in a session of its own. Its arcs are counted, and the
       clock to output of ``m_axis_tdata`` is timed with a propagated clock and
       20 fF on each port.
   * - Liberty, fast
     - ``nav_decoder_fast_1p32V_m40C.lib``
     - As the slow view. Its clock to output must be under 0.8 times the slow one.
   * - Netlist
     - ``nav_decoder.v``
     - Read and linked by OpenROAD. Its instances, master by master, must equal the
       final DEF's components, fill and decap cells aside.
   * - SPEF
     - ``nav_decoder_slow_1p08V_125C.spef``, ``nav_decoder_fast_1p32V_m40C.spef``
     - Copied from the sign-off run's extraction at maximum RC (slow) and minimum RC
       (fast), and read when the timing models are written.
   * - SDC
     - ``nav_decoder_slow_1p08V_125C.sdc``, ``nav_decoder_fast_1p32V_m40C.sdc``
     - Written from the same session that measures the mean clock arrival at each
       corner. It is not yet timed against the block's own constraints.
   * - GDS
     - ``nav_decoder.gds``
     - Copied unchanged from the layout that the sign-off run checked.

The GDS holds the routed block with the SRAM layouts merged in. It uses the IHP
SG13G2 layers up to TopMetal1 and nothing in the notch.

The LEF abstract has SIZE at the bounding box and the L as two rectangles on the
OVERLAP layer, so that your tools treat the notch as free. Metal1 to TopMetal1 are
obstructed over the L and nowhere over the notch, and TopMetal2 is not obstructed.
Signal pins are on Metal2 and Metal3, supply pins on TopMetal1.

The timing models are the block as one Liberty cell at 1.08 V and 125 C (slow), and
at 1.32 V with standard cells at -40 C and SRAMs at -55 C (fast, the kit's only fast
SRAM view). Their constraints leave out the drivers of the ports, because a driver
on the clock pins would be counted into every arc. The clock-domain crossing bounds
(``set_max_delay -to`` a clock) are not carried into the models, so those paths are
timed tighter there than in the block's own constraints.

The netlist is the routed block with the scan chains stitched and the antenna diodes
kept. It instantiates ``sg13g2_*`` cells and the two SRAM masters
RM_IHPSG13_2P_512x16_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist, and leaves out
the fill and decap cells.

Each SDC holds the functional mode alone, with the scan controls held at 0. Its port
delays are numbers. They were computed from the mean clock arrival at the block's
registers in the release layout at that corner, as the budgets count from it, so
the slow and the fast file differ only in their port delays. Use the file of the
corner that you time.

The figures of the release layout's views, from ``make views`` on the release run's
layout and sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean clock arrival at the registers, clk and hclk
     - 2.895 ns, 2.634 ns
     - 1.216 ns, 1.155 ns
   * - Timing arcs of the model (arc sets)
     - 743 (373)
     - 743 (373)
   * - Clock to ``m_axis_tdata``, worst port, 20 fF
     - 3.827 ns
     - 1.600 ns

The abstract read back at 2,600.64 x 1,625.40 um with 190 pins (188 signal pins, VDD
and VSS). The netlist holds 43,491 instances against 120,979 components in the final
DEF, of which 77,488 are fill cells.

Outline and placement
---------------------

The block is an L. Its bounding box is 1.6 times as wide as it is high, and the notch
takes the north-east 60% of the width and 50% of the height. Place the block in the
slot with orientation R0 and its origin at the lower-left corner of the bounding box,
so that the notch lies where your correlator memories stand. Do not rotate or mirror
the block. Its pins face the south edge and the notch, and its TopMetal1 supply pins
run vertically to meet your horizontal TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Filled from
   * - Bounding box
     - 2,528.16 x 1,580.04 um
     - first placed run
   * - Notch, from its inner corner to the box's north-east corner
     - (1,011.36, 790.02) to (2,528.16, 1,580.04), 1,516.80 x 790.02 um
     - first placed run
   * - Area of the L
     - 2.796 mm2
     - first placed run

The width is a multiple of the 0.48 um site and the height a multiple of two 3.78 um
rows. Put the origin on a multiple of 0.48 um in x and 3.78 um in y, so that the
block's rows and tracks, which start at its origin, line up with yours. The notch is
yours on every layer. The block puts no cell, row, wire, grid or pin in it.

Pins
----

All 188 signal pins lie on two edges. The pin order within each group is given in the
specification (section Floorplan, Pins).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer, pitch
     - Position (estimate)
     - Filled from
   * - Symbol stream, 45 pins
     - The notch's east-facing inner edge, near its lower end, reached from inside the
       notch
     - Metal3, 3.78 um
     - x = 1,011.36, y = 801.36 to 967.68
     - first placed run
   * - clk, rst_n and scan, 20 pins
     - South edge, between ``u_bank3`` and ``u_check``
     - Metal2, 3.84 um
     - x = 966.88 to 1,039.84
     - first placed run
   * - Decoded stream, hclk, hresetn and AHB-Lite, 123 pins
     - South edge, east of ``u_check``
     - Metal2, 3.84 um
     - x = 1,864.32 to 2,332.80
     - first placed run

The LEF carries no antenna figures for the block's pins, so your antenna check cannot
see the gates behind the block's inputs or the block's wires behind its outputs. Put
an antenna diode (``sg13g2_antennanp``) beside each block input pin and beside each
gate input that a block output drives.

Supply and IR drop
------------------

The block has one supply, VDD and VSS. Both SRAM supplies (``VDD!`` and
``VDDARRAY!``) join VDD inside the block. The supply pins are the block's vertical
TopMetal1 straps, 4.4 um wide, VDD and VSS alternating, with a pitch of 75.6 um for
each net. Over the west part of the L they run the whole height, and over the east
part they end below the notch. Their x positions are filled from the first placed
run.

Your TopMetal2 straps must cross them as follows.

- Run horizontal straps of VDD and of VSS over the block.
- Every TopMetal1 strap is crossed by straps of its own net no more than 400 um
  apart, and no more than 200 um from each of its ends. With the estimated outline,
  straps of each net at 200, 600, 1,000 and 1,400 um above the block's origin meet
  this over both parts of the L.
- Connect each crossing of like nets with TopVia2 cuts over the whole overlap.

The specification's limit of 3% a rail covers the whole path from your supply pads
to the block's cells. In a hierarchy the drops of the levels add, so the limit is
shared between them. The split proposed here gives your grid 2% a rail, from the pads
to the crossings on the block's pins, and the block 1% a rail, from the crossings to
its cells. At 1.2 V that is 24 mV and 12 mV on each of VDD and VSS.

The block's own IR analysis feeds each net only at crossings placed by the rule
above, so its result holds for your grid when you keep to the rule. The pitch rests
on these estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
   * - Block power at 1.2 V
     - 100 mW, 83 mA a rail. A vectorless analysis of a trial synthesis gave 76 mW
       at 10% activity without clock tree and wires, rounded up here.
   * - Current density in the lane channel
     - 60 mA/mm2, twice the L's average of 31 mA/mm2
   * - TopMetal1 strap
     - 0.021 ohm a square over 4.4 um, 4.8 mohm/um, serving a 75.6 um strip, which
       draws 4.5 uA/um
   * - Drop along a strap
     - 0.43 mV midway between crossings 400 um apart, and 0.43 mV at an end 200 um
       from the last crossing
   * - Drop from TopMetal1 to the cell rails
     - under 1 mV, from the technology LEF's via and Metal1 resistances
   * - Block total
     - under 1.5 mV, against its share of 12 mV

The workload's power analysis of the first routed run replaces the power estimate, and
that run's IR analysis, fed at the crossings, gives the block's real drop.

Clocks, resets and port budgets
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - In operation
     - In scan shift
   * - clk
     - 115 MHz (8.695 ns), driven as by ``sg13g2_buf_8``
     - 25 MHz from the tester
   * - hclk
     - 60 MHz (16.666 ns), asynchronous to clk, driven as by ``sg13g2_buf_8``
     - 25 MHz from the tester
   * - rst_n
     - Asserted at any time and released at any time. The block synchronizes the
       release to clk.
     - Held inactive by the tester. In scan mode it reaches the clk registers
       directly.
   * - hresetn
     - As rst_n, for hclk
     - As rst_n, for the hclk registers
   * - scan_en, scan_mode
     - Held at 0
     - Held at 1

What a reset of one domain alone does is stated in the specification (section
Clocks, resets and modes).

The port budgets are the time that your side may take, counted from the mean clock
arrival at the block's registers. An input budget runs from the clock at your
launching register to the block's pin, and an output budget from the block's pin to
your capturing register, its setup included. The minimum is 0 both ways.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Your budget, in and out
   * - Symbol stream (``s_axis_*``)
     - clk
     - 3.5 ns
   * - Decoded stream (``m_axis_*``)
     - clk
     - 3.9 ns
   * - AHB-Lite slave
     - hclk
     - 8.3 ns
   * - Resets, scan ports, and every port in shift
     - clk or hclk
     - 25% of the clock's period

Because the budgets count from the block's registers, your tree must bring clk and
hclk to your registers on these interfaces at the time they reach the block's
registers. Balance your tree against the insertion delay of the block's clk and hclk
pins, which the Liberty views give (first routed run). Inputs are modelled as driven
by ``sg13g2_buf_4``. Outputs are signed off with 20 fF on the streams and scan and
30 fF on AHB-Lite, so keep your loads at or below those.

Scan and memory test
--------------------

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. You shift them
with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz. The chains are
balanced, and a lockup latch stands wherever a chain passes between clk and hclk
registers. Clock gates take ``scan_en`` on their test enable, so gated registers shift
too. The chains are stitched after the first global placement, and their lengths are
filled from the first placed run.

The SRAMs are not tested by scan. Their enables are held low while ``scan_en`` is 1,
and their BIST inputs are tied off inside the block, so you cannot reach them. The
code memories can be written and read back over AHB-Lite while the decoder is
disabled (registers CODE_ADDRESS, CODE_DATA_LOW and CODE_DATA_HIGH in the interface
description). The LLR banks, the check-message memory and the trace memory are
reached only by decoding frames.

Routing over the block
----------------------

- Metal1 to TopMetal1 over the L belong to the block. Route no wire and place no
  via or cell there.
- TopMetal2 is yours. Your supply straps go there at the pitch given above.
- Signal wires of yours may cross the block on TopMetal2. The block's timing views
  and SPEF do not include their coupling, so keep clocks and other fast-switching
  nets off TopMetal2 over the block where you can.
- The notch is yours on every layer.
