r05: first routed run, committed RTL
====================================

Commit 088efa0, the flow of r04 continued with ``make route``, ``make final``
and ``make layout_image``: clock tree with the SRAM taps (r03), global route
with antenna repair, detailed route, fill cells without decap, the final
report with extracted parasitics, and the GDS merged with the SRAM layouts.
The flow reached GDS in about five minutes after placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WS, TNS (flow's final report, both corners, extracted)
     - +0.673 ns, 0
   * - Hold WS, TNS
     - -0.128 ns, -0.87 ns (fast corner)
   * - clk insertion delay, skew (slow; fast)
     - 3.020 ns, 0.236 ns; 1.326 ns, 0.105 ns
   * - hclk insertion delay, skew (slow)
     - 1.444 ns, 0.013 ns
   * - SRAM clock advance, slow (fast)
     - 0.667 to 1.477 ns (0.163 to 0.640 ns)
   * - Global route overflow
     - 41 tracks on 44 gcell edges, all with free tracks
   * - Router markers
     - 90
   * - Antenna violations after repair
     - 0 after the repair, which inserted diodes and jumpers at global route
   * - Cell area, macros
     - 756,530 um2 of cells with fill excluded, 954,336 um2 of macros
   * - Power (flow's vectorless estimate)
     - 84.7 mW

The worst hold path runs from an AHB-Lite input to the register file at the
fast corner, with the 0.5 ns hold uncertainty of hclk:

.. code-block:: text

   Startpoint: hwdata[21] (input port clocked by hclk)
   Endpoint: u_control.u_register_file.message_base_b[5]$_DFFE_PN0P_
   Corner: fast
                                 -0.13   slack (VIOLATED)

Global route overflow
---------------------

Every overflowing edge lay within 110 um west of the notch's inner corner
(x 936 to 1,037 um, y 806 to 871 um), mostly on Metal2 across the rows, where
the global router keeps 65% of the tracks back. The symbol stream pins, the
intake and the wires between the two parts of the L meet there.

Router markers
--------------

All 90 markers are contacts between the 45 symbol stream pins, which end on
the notch edge, and the flow's own routing obstruction over the notch:

.. code-block:: text

   [WARNING DRT-9950] 45 violations lie between ports or fixed metal and a notch of the die ...
   violation type: Short  srcs: net:s_axis_tdata[0] obstruction:
     bbox = (1055.0390, 835.2300) - (1055.0410, 835.5300) on Layer Metal3

The router's check on the same database with the notch obstructions removed
reported 0 markers. The final DEF, which sign-off reads, is written without the
routing obstructions. Pulling the obstruction back by a spacing from the notch
edge would clear them, but the floorplan check requires it to start on the edge.

Not met
-------

- Global route overflow (41 tracks); the next run keeps the cells sparse
  beside the notch corner.
- ``u_code1`` settled at an advance of 0.667 ns against its aim of 0.873 ns, and
  its advance at the fast corner is 0.163 ns, under the 0.36 ns that the
  specification derives for input hold there.
- Hold at the fast corner on AHB-Lite inputs, -0.128 ns.
