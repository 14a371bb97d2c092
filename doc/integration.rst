Integration notes
=================

nav_decoder comes to you as a hard block for the L-shaped slot beside the tracking
engine, whose correlator memories stand in the notch of the L. You place it, connect
its pins, feed its supply from your TopMetal2 grid, and clock it. Its function, ports
and registers are in the specification and the interface description. This document
gives what you need to place, connect and time it.

The figures here are those of release 3.0. They come from the layout that ``make
signoff`` built in a clean clone of commit fc913e9 and signed off in run r47, and from
the views that it wrote and checked on the way, which equal the views committed in
``views/`` at commit 551dd98 and after. Release 3.0 is a base-layer release of the
140 MHz grade (7.142 ns). Its RTL is release 2.2's with the code access crossing
mended, which adds 46 hold registers without reset. Its layout was built anew with the
outline, pins, macro positions, spare-cell plan and flow of release 2.2, so every cell
place and wire differs from release 2.2's and all 612 spare cells are free. The
chip-level figures come from the integration trial on those views in the same run,
with the stand-in chip's clk at 140 MHz.

Release 2.2 (commit 897f343, run r45) is release 2.1 changed in metal and vias alone.
Release 2.1 (commit 87adc56, run r41) is release 2.0 with spare cells, release 2.0
(commit 4b4f5d5, run r39) is the first 140 MHz grade, and release 1.2 (commit
9a3acc7, run r36) is the 115 MHz grade. Their figures are in the release notes.
Figures that name release 1.1's runs r29 and r30 were measured on release 1.1.
Release 1.0 (commit 961e9ed) had the layout of run r18 and the views of commit
dd33a3f, with its sign-off in runs r20 and r23 and its trial in r22.

Views
-----

``make views`` writes the views into ``build/nav_decoder/views`` from the routed
layout after the hold ECO, and then checks each of them. ``VIEWS_LAYOUT`` names the
folder of that layout (``6_final.odb``, ``6_final.def`` and ``6_final.gds``) and
``VIEWS_PARASITICS`` the folder of the sign-off run's extracted SPEF. ``make
check_views`` repeats the checks alone. ``make signoff`` runs the sign-off command's
extraction first and builds the views from it, so that the sign-off run can compare
them with the committed ones.

The LEF, both timing models, the constraint files and the pin list are committed in
``views/``, each with its generator named in its first line. The sign-off's rebuilt
check requires them to equal a fresh build, Liberty figures within 1%. After a new
layout, ``make update_views`` rebuilds and checks the views, copies them into
``views/`` and writes the pin table below. The GDS, the netlist and the SPEF are
built only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is checked
   * - LEF abstract
     - ``nav_decoder.lef``
     - Read by OpenROAD. Its size must equal the final DEF's bounding box, its
       OVERLAP shape must cover exactly the L, no shape may lie over the notch,
       TopMetal2 must be free, every signal pin must lie on an edge, the supply pins
       on TopMetal1 alone, and every signal pin must carry a gate and a diffusion
       area. A placement and a routing trial follow (see below).
   * - Pin list
     - ``nav_decoder_pins.csv``
     - Written from the LEF and the functional constraints. Each pin must lie on the
       edge that the specification gives its group, on Metal1 to Metal5, with a clock
       and a budget.
   * - Liberty, slow and fast
     - ``nav_decoder_slow_1p08V_125C.lib``, ``nav_decoder_fast_1p32V_m40C.lib``
     - Each model is timed in the chip constraints of its corner and compared port by
       port with the flat block, netlist and SPEF, in the same constraints.
   * - Block constraints
     - ``nav_decoder_func.sdc``, ``nav_decoder_shift.sdc``
     - The flat block is timed in the functional file and must give the slack of the
       chip constraints within 0.02 ns at every port.
   * - Chip constraints
     - ``nav_decoder_slow_1p08V_125C.sdc``, ``nav_decoder_fast_1p32V_m40C.sdc``
     - As above.
   * - Netlist
     - ``nav_decoder.v``
     - Its instances, master by master, must equal the final DEF's components, fill
       and decap cells aside. Each scan chain is traced from ``scan_in`` to
       ``scan_out``, and every scan flop must lie on a chain. Every path from or to a
       port is listed with its clocks, and none may join clk and hclk.
   * - SPEF
     - ``nav_decoder_slow_1p08V_125C.spef``, ``nav_decoder_fast_1p32V_m40C.spef``
     - Copied from the sign-off run's extraction at maximum RC (slow) and minimum RC
       (fast), and read by the model writer and the checks.
   * - GDS
     - ``nav_decoder.gds``
     - Copied unchanged from the layout that the sign-off run checked.

``make check_views_faults`` plants two faults and requires each check to fail: a
copy of the LEF with ``s_axis_tdata[0]`` moved to the south edge, which the pin table
rejects, and a copy of the netlist in which an AHB-Lite register takes its data from
``s_axis_tdata[0]``, which the port clock check rejects. At commit c3b87ac (release
1.0) both failed as required:

.. code-block:: text

   FAIL: s_axis_tdata[0] is on the south edge, and the specification puts it on the notch east-facing edge
   FAIL: s_axis_tdata[0] has its budget on clk and meets registers on clk+hclk

The GDS holds the routed block with the SRAM layouts merged in. It uses the IHP
SG13G2 layers up to TopMetal1 and nothing in the notch, and its boundary is the L.
Every sign-off check passed on this layout in run r47, with 0 markers from the 862
rules of the kit's DRC deck, its extra rules (latch-up and the maximal set) included,
and LVS compared 120,479 instances, 40,685 nets and 190 ports without a fault. The
stricter antenna deck found 0 markers on it in the same run. The extra rules also passed
on the layouts of release 1.0 (run r21), release 1.1 (run r34), release 1.2 (run r36),
release 2.0 (run r39), release 2.1 (run r41) and release 2.2 (run r45).

The netlist is the routed block with the scan chains stitched and the antenna diodes
kept. It instantiates ``sg13g2_*`` cells and the two SRAM masters
RM_IHPSG13_2P_512x16_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist, and leaves out
the decap and fill cells. In the release 3.0 layout it holds 40,210 instances against
120,479 components in the final DEF, of which 80,269 are decap and fill cells (see
Decoupling capacitance). The other 40,210 components equal the netlist's instances,
eight SRAMs, 14 antenna diodes and the 792 spare and tie cells among them.

Outline and placement
---------------------

The block is an L. Place it in the slot with orientation R0 and its origin at the
lower-left corner of the bounding box, so that the notch lies where your correlator
memories stand. Do not rotate or mirror the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 2,600.64 x 1,625.40 um, 1.6 times as wide as high
   * - Notch, from its inner corner to the box's north-east corner
     - (1,040.16, 812.70) to (2,600.64, 1,625.40), 1,560.48 x 812.70 um, 30% of the
       box
   * - Area of the L
     - 2.959 mm2

The LEF has SIZE at the bounding box and the L as two rectangles on the OVERLAP
layer. Metal1 to TopMetal1 are obstructed over the L and nowhere over the notch, and
TopMetal2 is not obstructed. The notch is yours on every layer. The block puts no
cell, row, wire, grid or pin in it.

The block's tracks on Metal1 to Metal5 run at 0.48 um across and 0.42 um up from its
origin, and its rows are 3.78 um high on 0.48 um sites. Put the origin on a multiple
of 0.48 um in x and 3.78 um in y, and give your design the same tracks on Metal2 and
Metal3 at least, so that the pins lie on your tracks. With the platform's own tracks
the router found no track through most of the block's pins.

The abstract check places the block in a die with a 96.0 um and 94.5 um margin, hangs
a buffer and a chain of 20 inverters on each signal pin, and runs OpenROAD's global
and detailed placement. It then routes the 188 pin nets on Metal2 to Metal5.

.. code-block:: text

   Views: placement trial, 0 cells over the L, 10 in the notch, 3938 around the block
   Views: check_placement reports DPL-0033 with cells in the notch, 1 markers
   Views: routing trial, 188 of 188 pins reached, 0 violations

OpenROAD's global placer counts the whole bounding box as taken, so it puts few
cells into the notch, and its detailed placer keeps them there and out of the L.
``check_placement`` then fails on the block's padding, which it measures against the
bounding box, and passes once the notch is empty. Its failure with cells in the notch
is therefore expected. The obstructions cover the pins, so the router reaches each
pin at its outer edge.

Pins
----

All 188 signal pins lie on two edges: 143 on the south edge on Metal2, and the 45 of
the symbol stream on the notch's east-facing inner edge on Metal3. The table is
written by ``scripts/pin_table.tcl`` from the LEF and the functional constraints,
which also give each pin's position in ``views/nav_decoder_pins.csv``. A position is
the centre of the pin along its edge, from the block's origin. The budget is the
maximum delay that your side may take (see Port budgets), and the minimum is 0 for
every pin.

.. Pin table begin: generated by scripts/pin_table.tcl, do not edit by hand

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - Position (um)
     - Clock
     - Budget (ns)
   * - ``clk``
     - input
     - south
     - Metal2
     - x = 1083.36
     - clk
     - clock pin
   * - ``haddr[11:0]``
     - input
     - south
     - Metal2
     - x = 2114.40 to 2156.64
     - hclk
     - 8.300
   * - ``hclk``
     - input
     - south
     - Metal2
     - x = 2076.00
     - hclk
     - clock pin
   * - ``hrdata[31:0]``
     - output
     - south
     - Metal2
     - x = 2291.04 to 2410.08
     - hclk
     - 8.300
   * - ``hready``
     - input
     - south
     - Metal2
     - x = 2087.52
     - hclk
     - 8.300
   * - ``hreadyout``
     - output
     - south
     - Metal2
     - x = 2160.48
     - hclk
     - 8.300
   * - ``hresetn``
     - input
     - south
     - Metal2
     - x = 2079.84
     - hclk
     - 4.167
   * - ``hresp``
     - output
     - south
     - Metal2
     - x = 2164.32
     - hclk
     - 8.300
   * - ``hsel``
     - input
     - south
     - Metal2
     - x = 2083.68
     - hclk
     - 8.300
   * - ``hsize[2:0]``
     - input
     - south
     - Metal2
     - x = 2102.88 to 2110.56
     - hclk
     - 8.300
   * - ``htrans[1:0]``
     - input
     - south
     - Metal2
     - x = 2091.36 to 2095.20
     - hclk
     - 8.300
   * - ``hwdata[31:0]``
     - input
     - south
     - Metal2
     - x = 2168.16 to 2287.20
     - hclk
     - 8.300
   * - ``hwrite``
     - input
     - south
     - Metal2
     - x = 2099.04
     - hclk
     - 8.300
   * - ``m_axis_tdata[31:0]``
     - output
     - south
     - Metal2
     - x = 1953.12 to 2072.16
     - clk
     - 3.900
   * - ``m_axis_tlast``
     - output
     - south
     - Metal2
     - x = 1949.28
     - clk
     - 3.900
   * - ``m_axis_tready``
     - input
     - south
     - Metal2
     - x = 1945.44
     - clk
     - 3.900
   * - ``m_axis_tvalid``
     - output
     - south
     - Metal2
     - x = 1941.60
     - clk
     - 3.900
   * - ``rst_n``
     - input
     - south
     - Metal2
     - x = 1079.52
     - clk
     - 1.786
   * - ``s_axis_tdata[31:0]``
     - input
     - notch east-facing
     - Metal3
     - y = 873.18 to 990.36
     - clk
     - 3.500
   * - ``s_axis_tid[5:0]``
     - input
     - notch east-facing
     - Metal3
     - y = 835.38 to 854.28
     - clk
     - 3.500
   * - ``s_axis_tlast``
     - input
     - notch east-facing
     - Metal3
     - y = 831.60
     - clk
     - 3.500
   * - ``s_axis_tready``
     - output
     - notch east-facing
     - Metal3
     - y = 827.82
     - clk
     - 3.500
   * - ``s_axis_tuser[3:0]``
     - input
     - notch east-facing
     - Metal3
     - y = 858.06 to 869.40
     - clk
     - 3.500
   * - ``s_axis_tvalid``
     - input
     - notch east-facing
     - Metal3
     - y = 824.04
     - clk
     - 3.500
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x = 1071.84
     - clk
     - 1.786
   * - ``scan_in[7:0]``
     - input
     - south
     - Metal2
     - x = 1041.12 to 1068.00
     - clk
     - 1.786
   * - ``scan_mode``
     - input
     - south
     - Metal2
     - x = 1075.68
     - clk
     - 1.786
   * - ``scan_out[7:0]``
     - output
     - south
     - Metal2
     - x = 1087.20 to 1114.08
     - clk
     - 1.786

.. Pin table end

The supply pins VDD and VSS are the block's vertical TopMetal1 straps (see Supply
and IR drop).

Antenna areas
~~~~~~~~~~~~~

Every signal pin carries ANTENNAGATEAREA and ANTENNADIFFAREA, computed from the
layout, so that your router and antenna check see what each pin reaches inside the
block. The gate area sums every cell input on the pin's net and the diffusion area
every driver and antenna diode on it, from the cells' LEF. Both are given on the top
layer that the net's wires inside the block reach, because only from that layer on
are those gates and drivers joined to the pin. The partial metal and cut areas of the
block's own wires and their cumulative ratios are given too.

Inputs reach 0.181 to 1.664 um2 of gate, and 14 of them also reach an antenna diode
of 2.015 um2 inside the block. The largest gate area is that of ``clk``, whose net
drives an ``sg13g2_buf_16`` and an ``sg13g2_buf_2``. ``htrans[0]`` reaches no gate,
because the block does not read it. Outputs have 0.707 to 1.414 um2 of driver
diffusion and reach no gate. The pins below were compared with the final DEF of the
release 3.0 layout and the cells' LEF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cells on its net inside the block
     - From the cells' LEF
     - In the abstract
   * - ``clk``
     - ``sg13g2_buf_16`` and ``sg13g2_buf_2`` inputs
     - gate 1.4508 + 0.2132
     - gate 1.6640 on Metal5, diffusion 0
   * - ``haddr[0]``
     - ``sg13g2_buf_1`` input
     - gate 0.1807
     - gate 0.1807 on Metal2, diffusion 0
   * - ``hwdata[11]``
     - ``sg13g2_buf_4`` input, ``sg13g2_antennanp``
     - gate 0.3146, diffusion 2.0154
     - gate 0.3146, diffusion 2.0154, on Metal5
   * - ``m_axis_tdata[0]``
     - ``sg13g2_buf_1`` output
     - diffusion 0.7086
     - diffusion 0.7086 on Metal2, gate 0
   * - ``scan_out[6]``
     - ``sg13g2_buf_4`` output
     - diffusion 1.4136
     - diffusion 1.4136 on Metal5, gate 0

The sign-off's antenna check passed on this layout in run r47. In the trial of run
r47 the chip's own antenna check counted these areas and found 0 violations. Your
nets into the block are yours to protect.

Supply and IR drop
------------------

The block has one supply, VDD and VSS. Both SRAM supplies (``VDD!`` and
``VDDARRAY!``) join VDD inside the block. The supply pins are vertical TopMetal1
straps, 4.4 um wide, with a pitch of 75.6 um for each net. VDD straps are centred at
x = 85.68 + 75.6k um and VSS straps at x = 47.88 + 75.6k um. Over the west part of the
L (x below 1,040.16 um) they run from y = 11 um to 1,614 um, and over the east part
they end at y = 811 um, below the notch. VDD also has a short TopMetal1 column at
x = 489.38 um, from y = 11 um to 280 um, which the IR analysis does not feed.

Run your TopMetal2 straps horizontally, centred at these heights from the block's
origin:

.. list-table::
   :header-rows: 1

   * - Net
     - Over the west part
     - Over the east part
   * - VDD
     - y = 100, 500, 900 and 1,300 um
     - y = 100 and 500 um
   * - VSS
     - y = 300, 700, 1,100 and 1,500 um
     - y = 300 and 700 um

Over the east part only the lower two straps of each net cross the block's straps,
which end at 811 um. Connect each crossing of like nets with TopVia2 cuts over the
whole overlap. The block's IR analysis feeds each of its straps only at these
crossings, 94 VDD and 96 VSS feed points in all. Your VDD strap at 100 um also
crosses the short VDD column, which adds no feed point to the analysis. In the
integration trial (r30), 10 um straps at these heights put every one of the 190 feed
points on the centre line of a like-net crossing with cuts.

The specification's limit of 3% a rail covers the whole path from your supply pads
to the block's cells. In a hierarchy the drops of the levels add, so the limit is
shared between them. The split proposed here gives your grid 2% a rail, from the pads
to the crossings, and the block 1% a rail, 12 mV at 1.2 V on each of VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Block power on the sustained workload at 7.142 ns, typical corner
     - 22.06 mW, of which 5.45 mW in the clock
   * - Static IR drop on VDD, fed at the crossings above
     - 0.044%, 0.53 mV, against the block's share of 12 mV
   * - Static IR drop on VSS, fed at the crossings above
     - 0.039%, 0.47 mV, against the block's share of 12 mV

These are the figures of run r47. The worst VDD drop is at 951.84 and 1,111.81 um,
beside the clock buffer ``clkbuf_leaf_2_clk``, and the worst VSS drop at 920.41 and
737.41 um. In release 2.0 (r39) the worst VDD drop sat at the clock tree's root buffer
``clkbuf_0_clk`` (4.1 mV, 0.342%), which drew its current from the Metal1 rails
between two TopMetal1 straps. In release 3.0 the tree builder placed that root buffer,
an ``sg13g2_buf_16``, at 1,294.8 and 793.3 um, where it sees 0.41 mV on VDD. Release
2.2 took 21.85 mW with 0.066% on VDD and 0.044% on VSS (r45), release 2.0 21.73 mW
(r39), release 1.2 18.09 mW at 8.695 ns with 0.031% on VDD (r36), and release 1.0
32.63 mW, with 0.070% on VDD and 0.045% on VSS.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Every gap in the block's rows that is at least 1.92 um wide (four sites) holds decap
cells, and fill cells take the rest of the row space. The flow's fill step places them
after detailed routing, and each hold ECO pass takes every fill and decap cell out
before its repair and fills again after its own detailed route. The decap cells of the
final layout are therefore those of the last ECO pass. Their place beside the clock
tree and the SRAM pin edges has not been measured in this layout.

The kit's Liberty gives no capacitance for a decap cell. The values below were
simulated with the kit's transistor models at the typical corner, 1.2 V and 25 C,
on the cells' SPICE netlists (run r27). The counts are those of the final DEF of the
release 3.0 layout.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Capacitance per cell
     - Total
   * - ``sg13g2_decap_8``
     - 54,334
     - 35.47 fF
     - 1,927.2 pF
   * - ``sg13g2_decap_4``
     - 7,633
     - 17.92 fF
     - 136.8 pF
   * - ``sg13g2_fill_2``
     - 8,678
     - none
     -
   * - ``sg13g2_fill_1``
     - 9,624
     - none
     -
   * - All decap cells
     - 61,967
     -
     - 2,064.0 pF

The block therefore adds about 2.06 nF of decoupling between VDD and VSS to your
supply. The gate leakage of the decap cells is 46.0 uW at the typical corner, from the
Liberty values of the cells (54,334 x 791 pW and 7,633 x 396 pW). The block power
above includes it, since the power analysis of run r47 lists all 61,967 decap cells
with that leakage, within the block's 57.3 uW of leakage in all.

Clocks, resets and port budgets
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - In operation
     - In scan shift
   * - clk
     - 140 MHz (7.142 ns), driven as by ``sg13g2_buf_8``
     - 25 MHz from the tester
   * - hclk
     - 60 MHz (16.666 ns), asynchronous to clk, driven as by ``sg13g2_buf_8``
     - 25 MHz from the tester, in phase with clk
   * - rst_n
     - Asserted at any time and released at any time. The block synchronizes the
       release to clk.
     - Held inactive by the tester. In scan mode it reaches the clk registers
       directly.
   * - hresetn
     - Asserted at any time and released on a rising edge of hclk, as AHB-Lite
       requires. The block has no synchronizer for it.
     - Held inactive by the tester, and released on a rising edge of hclk. It
       reaches the hclk registers directly.
   * - scan_en, scan_mode
     - Held at 0
     - Held at 1

What a reset of one domain alone does is stated in the specification (section
Clocks, resets and modes).

The port budgets are the time that your side may take, counted from the mean clock
arrival at the block's registers. An input budget runs from the clock at your
launching register to the block's pin, and an output budget from the block's pin to
your capturing register, its setup included.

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
     - 25% of the clock's period (1.786 ns on clk in operation)

Because the budgets count from the block's registers, your tree must bring clk and
hclk to your registers on these interfaces at the time they reach the block's
registers:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the block's registers
     - Slow
     - Fast
   * - clk
     - 2.020 ns
     - 0.877 ns
   * - hclk
     - 2.051 ns
     - 0.858 ns

These are the arrivals in the sign-off of run r47, each at the register nearest the
mean arrival at its corner. The chip constraints add the mean arrivals to the budgets
(clk 2.018 ns and hclk 2.050 ns slow, 0.877 ns and 0.858 ns fast), which differ from
these by 0.002 ns at most. The sign-off's clock check puts the port registers of clk
within 0.125 ns of the mean at the slow corner. In the trial of run r47 the stand-in
registers were 0.050 ns (clk) and 0.012 ns (hclk) early against the block's register
arrival at the slow corner, and 0.040 ns and 0.002 ns early at the fast corner.
Release 1.0's tree was longer (clk 3.426 and 1.366 ns, hclk 3.565 and 1.599 ns), so a
chip tree balanced to release 1.0 must be shortened on these interfaces.

Inputs are modelled as driven by ``sg13g2_buf_4``. Outputs are signed off with 20 fF
on the streams and scan and 30 fF on AHB-Lite, so keep your loads at or below those.

Inside the block every path between clk and hclk enters a two-stage synchronizer or
a handshake whose data are held until acknowledged, and the block's constraints bound
those paths to one clk period. No path from a port to a register, from a register to
a port, or from port to port joins the two clocks. The port clock check lists every
such path in the netlist with its clocks: the 52 hclk inputs and 34 hclk outputs meet
only hclk registers, the 54 clk inputs and 43 clk outputs only clk registers, and no
input reaches an output through logic alone. ``scan_en``, ``scan_mode`` and
``htrans[0]`` have no timed path in the functional mode. The bounds therefore stay
inside the block, and neither the timing models nor the chip constraints need them.

Constraints and timing models
-----------------------------

``nav_decoder_func.sdc`` and ``nav_decoder_shift.sdc`` are the block's own
constraints of each mode, as the sign-off reads them, written out with one command a
line. Their port budgets count from a reference register, the one nearest the mean
clock arrival at both corners. Use them to time the block alone with its netlist and
SPEF.

``nav_decoder_slow_1p08V_125C.sdc`` and ``nav_decoder_fast_1p32V_m40C.sdc`` give the
functional port constraints at each corner against ideal clock edges at the block's
clock pins. Each budget is moved by the mean clock arrival at the registers, derated
as the sign-off derates the reference register's arrival (5% late for maximum and 5%
early for minimum delays). They leave out the bounds between clk and hclk, which would
otherwise bind your own paths between those clocks. Time a model in them, or take
your side's budgets from them.

The timing models are the block as one Liberty cell at 1.08 V and 125 C (slow), and
at 1.32 V with standard cells at -40 C and SRAMs at -55 C (fast, the kit's only fast
SRAM view). Each was written in a session with its corner alone, from the block's
functional constraints at that corner without the drivers of the ports. A model has
373 arc sets (745 arcs) and describes the functional mode: ``scan_en`` and
``scan_mode`` are held at 0 and have no arcs.

The block's 5% derates are in the models' setup and hold arcs. Their delay arcs, the
clock tree paths and clock to output, carry none, so apply your on-chip variation
derate to the block's instance as to any cell. The integration trials r30, r36, r39,
r41, r45 and r47 measured this by timing the chip once more with the block's netlist
and SPEF in place of the model. In the trial of run r47, with your derates on the
block's instance, the model gives the netlist's slack within 0.117 ns at the slow
corner and 0.081 ns at the fast corner at every pin, against the trial's limit of
0.15 ns. Without them, the model's outputs read up to 0.280 ns better than the
netlist. The netlist timed without derates on the block differs from the model's setup
and hold arcs by up to 0.469 ns (``hresetn`` at the slow corner), which shows that
those arcs carry the block's derates.

``rst_n`` is bounded to one clk period with the clock latency ignored, which a model
cannot give, since it folds that latency into its arcs. The views' check reads 4.687 ns
on the model at the slow corner where the block in the chip constraints reads
2.752 ns, so keep to the budget of ``rst_n`` rather than to the model's slack.

The table gives the worst slack at each interface's ports in the block's sign-off
(run r47) and in the trial's chip, timed with the model and your derates on its
instance. The
trial's chip takes less than the budgets on its side, so its setup slacks are larger
than the block's. No slack is negative. The decoded stream's setup slack in the
block at the slow corner (0.510 ns) is what the 7.142 ns period leaves after the
3.9 ns budget. The figures of earlier releases are in the records of their runs (r39,
r41 and r45).

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Block, slow
     - Chip, slow
     - Block, fast
     - Chip, fast
   * - Symbol stream, setup
     - 0.570 ns
     - 3.274 ns
     - 2.298 ns
     - 5.502 ns
   * - Symbol stream, hold
     - 0.353 ns
     - 0.607 ns
     - 0.124 ns
     - 0.200 ns
   * - Decoded stream, setup
     - 0.510 ns
     - 3.644 ns
     - 2.026 ns
     - 5.665 ns
   * - Decoded stream, hold
     - 0.397 ns
     - 0.406 ns
     - 0.151 ns
     - 0.170 ns
   * - AHB-Lite, setup
     - 2.108 ns
     - 9.971 ns
     - 5.673 ns
     - 13.840 ns
   * - AHB-Lite, hold
     - 0.816 ns
     - 1.154 ns
     - 0.057 ns
     - 0.162 ns
   * - Reset, setup
     - 2.750 ns
     - 5.775 ns
     - 4.241 ns
     - 6.470 ns
   * - Reset, hold
     - 1.586 ns
     - 1.840 ns
     - 0.331 ns
     - 0.431 ns
   * - Scan, setup
     - 2.789 ns
     - 4.063 ns
     - 4.319 ns
     - 5.879 ns
   * - Scan, hold
     - 0.363 ns
     - 0.861 ns
     - 0.081 ns
     - 0.277 ns

Hold at the block's outputs can read less in your chip than in the block's sign-off.
At one pin the trial of run r47 found up to 0.207 ns less on the decoded stream,
0.071 ns on AHB-Lite and 0.176 ns on ``scan_out`` at the slow corner, and up to
0.057 ns, 0.037 ns and 0.048 ns at the fast corner. Your hold check takes your capture
clock late and the block's clock early, and the block's minimum output budget, counted
from the early-derated arrival at its reference register, leaves that spread out. The
block's hold repair therefore pads each path to an output port up to 0.15 ns in the
sign-off's timing, where other paths get 0.05 ns, and its outputs hold at least
0.186 ns at the fast corner (``hrdata[14]``). Allow for the spread in your hold margin
on these paths.

The views' own check compares each model with the flat block in the chip
constraints, and the chip constraints with the block's own, port by port. In run r47
the largest model difference was 0.128 ns for setup and 0.099 ns for hold at the slow
corner and 0.066 ns and 0.048 ns at the fast corner, against the check's limit of
0.15 ns. All four are at ``hwdata[14]`` except the setup difference at the slow
corner, which is at ``hwdata[15]``. The two sets of constraints differed by at most
0.002 ns, against a limit of 0.02 ns.

Scan and memory test
--------------------

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. You shift them
with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz. The chains hold all
6,906 scan flops. Chains 0 and 1 have 864 flops and the other six 863, so 864 shift
cycles load every chain. Chain 0 passes twice between clk and hclk registers, and a
lockup latch stands at each pass. The 72 spare flip-flops are on no chain. These
lengths come from the flow's stitching report of the release 3.0 layout, and tracing
the chains in the netlist view of run r47 gives the same. The scan shift simulation of
run r47 shifted through all eight chains (3,456 shift cycles) with no wrong bit. Clock
gates take ``scan_en`` on their test enable, so gated registers shift too.

The SRAMs are not tested by scan. Their enables are held low while ``scan_en`` is 1,
and their BIST inputs are tied off inside the block, so you cannot reach them. The
code memories can be written and read back over AHB-Lite while the decoder is
disabled (registers CODE_ADDRESS, CODE_DATA_LOW and CODE_DATA_HIGH in the interface
description). The LLR banks, the check-message memory and the trace memory are
reached only by decoding frames.

Routing over the block, fill and density
----------------------------------------

- Metal1 to TopMetal1 over the L belong to the block. Route no wire and place no
  via or cell there.
- TopMetal2 is yours. Your supply straps go there at the heights given above.
- Signal wires of yours may cross the block on TopMetal2. The block's timing views
  and SPEF do not include their coupling, so keep clocks and other fast-switching
  nets off TopMetal2 over the block where you can.
- The notch is yours on every layer.
- The block's rows hold decap and fill cells, but the block has no metal or active
  fill, and its density was not checked in release 1.0's sign-off runs r20, r21 and
  r23, nor in runs r29, r36, r39, r41 and r47, whose DRC ran none of the kit's metal
  density rules. Fill over and around the block, and the density rules, are yours.

Metal-only changes
------------------

Release 3.0 carries spare cells in its rows, so that a later change can be made
without new base masks. The specification gives the spares' mix and positions
(Floorplan, Spare cells). All 612 spares of release 3.0 are free. Every register lies
within 289.9 um of a free spare of each type of gate, buffer and flip-flop, and within
290.2 um of a free tie-high cell, against the bound of 320 um (run r47). Every input
of a free spare cell is tied low to a tie cell of its own group, its outputs are open,
and its cells and tie nets are named ``spare_g<group>_<role>``. A metal-only change
rewires these cells in the routing layers and their vias alone, and every other layer
keeps the release's masks.

.. list-table::
   :header-rows: 1

   * - Layers (GDS layer)
     - In a metal-only change
   * - Every layer below Metal1
     - Unchanged. These hold the cells' devices, the fill and decap cells.
   * - Metal1 (8), Via1 (19), Metal2 (10), Via2 (29), Metal3 (30), Via3 (49),
       Metal4 (50), Via4 (66), Metal5 (67)
     - Changed on the nets that the change reconnects and on nets that the router
       moves beside them. Metal1 changes too, where the router reaches a pin again.
       The supply rails, the Metal5 supply straps and the supply via stacks stay as
       they are.
   * - TopVia1 (125), TopMetal1 (126)
     - Unchanged. TopMetal1 carries the supply straps, which are the block's supply
       pins.
   * - TopVia2 (133), TopMetal2 (134)
     - Not used by the block.

The names are those of the kit's LEF technology file (``sg13g2_tech.lef``) and the
layer numbers those of its GDS layer map (``sg13g2.map``). The block has no metal fill,
so no fill datatype changes.

Release 2.2 was a metal-only change of release 2.1, and only its Metal1 to Metal5 and
Via1 to Via4 differed from release 2.1's (run r45). The specification describes it
(Metal-only change of release 2.2). Its stages (``make start_layout``, ``make change``,
``change_timing``, ``spare_report_change`` and ``gds_compare``) are in its commit,
897f343. The current tree rebuilds release 3.0 and holds none of them.

Making a change
~~~~~~~~~~~~~~~

A change of release 3.0 starts from release 3.0's routed database, rebuilt from its
commit. ``make eco`` builds it and writes the SHA-256 sums of the routed DEF and GDS
beside them (``build/nav_decoder/eco/6_final.sha256``). Go on only if they equal the
sums of run r47, which built the layout on 8 threads:

.. code-block:: text

   efd44b43917a8648e829697f3e9957198fb844607f822ff5e29f8357ecc922f8  6_final.def
   02799f64c3c4b211a33d4da4a76014172e25a4d4917a3c5524ef8cd11a5e16a0  6_final.gds

The changed RTL is the golden design of the change, so the base layers can never come
from synthesizing it. A full layout of the changed RTL differs in every layer and is the
next base-layer release, as release 3.0 is for the RTL of release 2.2 with the access
crossing mended.

The change is a script on the hold ECO's database
(``build/nav_decoder/results/ihp-sg13g2/nav_decoder/eco/6_1_fill.odb``). It finds the
nets to change and the free spares by query, lifts ``dont_touch`` on the spares that it
takes and their tie nets, detaches the used inputs from their tie nets, makes the new
connections, sets the marks again, destroys the wires of every touched net within an
incremental global route, and runs the detailed router. It must never add, move, resize
or remove a cell, and the fill cells stay where they are. The flow's final report and
GDS merge then finish the database.

What release 2.2 taught:

- Synthesis folds an increment's enable into the carry chain, so a term taken from the
  chain holds the enable. Gating the enable with such a term closes a combinational
  loop. Build the term from register outputs alone.
- A wide AND takes many spare gates, since the mix holds two-input gates only. The
  16-input full flags of two counters took 42 spares from seven groups.
- The nearest spare to each gate's drivers is not good enough on a slow path. Choosing
  spares that way left 0.10 ns of setup slack on the counter paths, and choosing them
  from the chain back to the registers with an estimate of the slowest path left
  0.61 ns (run r43). Time the change at every corner before signing it off.
- The router reroutes a few nets beside the touched ones (99 for 95 in run r43), and
  reaches pins on Metal1 again.
- The change took the spares near the counters, and seven spare types then stood more
  than 320 um from some register of the control unit (606 um for an inverter), so a
  later change there would have found fewer spares nearby (run r45).

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

The change's sign-off configuration reads the changed layout, names the changed RTL's
synthesized netlist for the equivalence check, and adds a ``[frozen]`` table that
compares the changed layout with the start. Release 2.2's table was:

.. code-block:: toml

   [frozen]
   start = "build/nav_decoder/start/build/nav_decoder/eco/6_final.def"
   keep = ["base_layers", "pins", "outline", "clock_tree"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "release 2.2 is a metal-only change of release 2.1: 42 spare gates are connected and the touched nets routed again"

For a change of release 3.0, ``start`` names release 3.0's rebuilt ``6_final.def`` and
``reason`` the change. ``base_layers`` holds every cell, the fill cells included, in
its place, ``pins`` holds the pin shapes, ``outline`` the die and core, and
``clock_tree`` the tree's cells, places and sinks. ``layers`` lists the layers that must
stay unchanged, not those that may change, here the supply grid's. The start is the DEF
that the flow writes beside the database, because the sign-off command cannot read the
flow's ``.odb`` (schema revision 0.139 against the 0.129 that it reads). In run r45 the
check passed with 8 of 8 items, no cell added, removed, resized or moved and 99 nets
rerouted, with no ``except``. A change that freezes Metal1 must list in ``except``
exactly the nets that the check's failure prints.

The spare-cell report of a changed layout needs the change's record of the spares taken
and the database, not the DEF, because a DEF does not carry the ``dont_touch`` marks.
Run it as ``make spare_report SPARE_USED=RECORD SPARE_DEF=DATABASE``. The specification
gives what it checks (Floorplan, Spare cells).

``make metal_change_trial`` makes a trial change on the hold ECO's database of the
current flow (``tests/metal_change/trial_change.tcl``). It reconnects a NAND gate and an
inverter of group 32 with no change of function, streams the GDS and runs the
sign-off's frozen, routing and antenna checks
(``tests/metal_change/frozen_trial.toml``), which freezes Metal1 too. The three checks
passed on release 2.1's layout in run r41. On release 3.0's layout the frozen check
first failed on one Metal1 change, a new Via1 on the pin of
``u_control.u_register_file.message_base_b[7]``, which the trial's NAND gate now also
loads. With that net added to ``except``, as the procedure above asks, all three
checks passed (run r47).
