r27: decap cells before detailed routing
========================================

Until this run the block held no decap cells. The flow's fill step placed fill cells
only, because decap cells were expected to break the Metal1 spacing rule M1.b (0.18
um) beside some neighbours. This run looked for those neighbours, and then placed the
decap cells before detailed routing.

All layouts here grew from the release 1.0 layout, rebuilt from synthesis up to the
global route (``5_1_grt.odb``) at commit 21e86c9, whose RTL and flow equal the
release's. Every step after the global route ran with four threads.

Decap after routing
-------------------

The old way was tried first. On a copy of the routed layout
(``5_2_route.odb``) the fill step ran with the decap cells ahead of the fill cells,
followed by the final step and the GDS merge:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=decap_after \
     FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1" \
     do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
   signoff run signoff/nav_decoder.toml --only drc -D layout=LAYOUT --out build/signoff_drc_x -j 4
   signoff run signoff/nav_decoder.toml --only routing -D layout=LAYOUT --out build/signoff_routing_x -j 4

The fill placed 55,039 ``sg13g2_decap_8`` and 8,109 ``sg13g2_decap_4``, and all of
them are in the GDS that the drc check read. Both checks passed:

.. code-block:: text

   Executing rule M1.b
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  routing      6 of 6 items passed, 1322 s

The three marker databases hold no item, so no neighbour pair fails. The decap cells
abut 51 of the 53 logic masters in the layout, 20,430 times in all. Only
``sg13g2_mux2_2`` and ``sg13g2_or3_2`` never sit beside one. The cells' LEF shows why
the pairs are clean. The Metal1 of a decap cell keeps at least 0.13 um from its left
and right edges, and the closest Metal1 of any other cell is 0.105 um from its edge
(``sg13g2_and2_1``), so abutting cells keep 0.235 um.

A clean result alone would not show that the deck sees such a pair. The kit's
Metal1 rules were therefore run on a small GDS with ``sg13g2_decap_4`` beside
``sg13g2_and2_1`` twice, once abutted and once 0.10 um too close:

.. code-block:: text

   Violated rules are : {'M1.b'}
   M1.b edge-pair: (21.925,0.405;21.925,0.96)|(21.79,0.935;21.79,0.286)

The one marker lies at the pair that was moved, and the abutted pair is clean.

Decap before detailed routing
-----------------------------

No pair had to be kept apart, so ``flow/decap.tcl`` runs as ``PRE_DETAIL_ROUTE_TCL``
and fills every gap of at least 1.92 um with ``sg13g2_decap_8`` and
``sg13g2_decap_4``. The narrow fill cells that ``filler_placement`` needs to close a
gap are taken out again, and the fill step after routing fills those gaps. The hook
then reports the decap beside the clock tree and along each SRAM's pin edge. On the
rebuilt layout:

.. code-block:: text

   Decap: 55041 sg13g2_decap_8
   Decap: 8109 sg13g2_decap_4
   Decap: 2099.1 pF in all
   Decap: 2200 of 2282 clock tree cells and clock gates have decap within 5 um
   Decap: u_ldpc_core.u_code0.u_macro, 1002 cells with 34.7 pF along its pin edge
   Decap: u_llr_banks.u_bank3.u_macro, 259 cells with 8.1 pF along its pin edge

The other 82 clock cells have no gap of 1.92 um within 5 um in their own row or the
rows beside it. The rows inside each SRAM's 20 um halo are cut away, so the decap
along a pin edge lies in the first rows outside it.

The hold ECO takes every fill and decap cell out before its repair and puts back
fill cells only, so the final layout would have no decap. In a trial,
``remove_fillers`` took out decap cells even when they were set FIRM. For this run
the ECO ran with a copy of ``flow/eco_hold.tcl`` in which one line, ahead of the
ECO's detailed route, sources ``flow/decap.tcl``:

.. code-block:: tcl

   # Put decap back into the free rows, then route, fill and connect the supplies again
   source [file join [file dirname [info script]] decap.tcl]
   detailed_route -output_drc ...

The repository's own hold script is not changed by this run. The final layout
below is that of the ECO copy.

Capacitance
-----------

The kit's Liberty marks the decap cells with ``is_decap_cell`` but gives no
capacitance. Their capacitance was simulated in ngspice with the kit's transistor
models (``mos_tt``) on the cells' SPICE netlists, as the imaginary part of the supply
current at 1 MHz, with 1.2 V across the cell at 25 C. The deck was run with the
kit's ``.spiceinit`` beside it and ``PDK=ihp-sg13g2``:

.. code-block:: spice

   Decap cell capacitance at 1.2 V, typical corner
   .lib cornerMOSlv.lib mos_tt
   .include sg13g2_stdcell.spice
   .temp 25
   V8 vdd8 0 DC 1.2 AC 1
   X8 vdd8 0 sg13g2_decap_8
   V4 vdd4 0 DC 1.2 AC 1
   X4 vdd4 0 sg13g2_decap_4
   .control
   ac lin 1 1meg 1meg
   let c8 = -imag(i(V8))/(2*pi*1e6)
   let c4 = -imag(i(V4))/(2*pi*1e6)
   print c8 c4
   op
   print i(V8) i(V4)
   .endc
   .end

.. code-block:: text

   c8 = 3.547478e-14
   c4 = 1.792089e-14
   i(v8) = -6.68911e-10

A decap_8 holds 2.84 um2 of thin gate, so that is 12.5 fF/um2. Its gate leakage is
0.67 nA at 1.2 V (0.80 nW), close to the Liberty's 791 pW.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Without decap
     - With decap
   * - Decap cells, final layout
     - 0
     - 53,725 decap_8, 8,114 decap_4
   * - Fill cells, final layout
     - 77,323
     - 9,363 fill_2, 10,413 fill_1
   * - Components in the final DEF, of which logic
     - 120,523, 43,200
     - 124,818, 43,203
   * - Decap capacitance (typical, 1.2 V)
     - 0
     - 2,052.5 pF
   * - Decap leakage (typical, from Liberty)
     - 0
     - 45.7 uW
   * - Detailed route, flow, four threads
     - 10.0 s
     - 9.5 s
   * - Detailed route, hold ECO func and shift passes
     - 3.8 s, 2.6 s
     - 4.5 s, 2.8 s
   * - Setup WNS, flow's final report
     - +0.673 ns
     - +0.668 ns
   * - Setup WNS after the hold ECO, func slow
     - +0.508 ns
     - +0.507 ns
   * - Hold WNS after the hold ECO, func and shift fast
     - +0.088 ns
     - +0.088 ns
   * - Antenna diodes
     - 19
     - 18
   * - Wire length after the flow's detailed route
     - 2,752,972 um
     - 2,752,974 um

The columns without decap come from the same layout routed and ECO-repaired at four
threads with the repository's scripts as they were. The routes differ by 2 um of wire
and 4 vias. The router's antenna repair placed one diode fewer and four jumpers more,
and the hold repair five buffers more and one delay cell fewer. The 90 router
markers at the notch's pin edge are left in both, as since run r05.

Sign-off checks on the layout with decap, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's final layout
     - After the hold ECO
   * - drc
     - PASS, 3 of 3, 957 s
     - PASS, 3 of 3, 1202 s
   * - routing
     - PASS, 6 of 6, 1329 s
     - PASS, 6 of 6, 1583 s
   * - lvs
     - PASS, 11 of 11, 828 s
     - PASS, 11 of 11, 912 s
   * - slack, electrical
     - not run
     - PASS, 42 of 42 and 19 of 19, 202 s
   * - antenna, grid, placement
     - not run
     - PASS, 1, 7 and 3 items, 150 s

The sign-off slack after the ECO is +0.509 ns of setup and +0.088 ns of hold, the
figures of runs r20 and r23 on the release layout, so the decap cells left timing
unchanged at sign-off.

Not checked
-----------

The kit's extra DRC rules and density were not run, nor were the power and IR
checks. The block power of the integration notes (32.63 mW, run r20) therefore leaves
out the decap cells' leakage, which is given above from the Liberty values. The
counts are those of commit 21e86c9's layout and change with any later placement.

What the flow took over
-----------------------

The hold ECO takes every fill and decap cell out before its repair and fills again
after its own detailed route, so the decap cells that stand in the final layout are
always placed after routing. Since this run found no failing pair in that case
either, the flow does not keep the hook above (commit 3afa70d, not merged). The fill
cell list of the flow and of both ECO passes is ``sg13g2_decap_8 sg13g2_decap_4
sg13g2_fill_2 sg13g2_fill_1`` instead (commits 6ed8b84 and dbcdd26), and the ECO
prints its decap count. On the layout of release 1.1 (run r29) the final ECO pass placed
57,289 ``sg13g2_decap_8`` and 7,689 ``sg13g2_decap_4`` cells, 2,170 pF at the values
above, with 48 uW of leakage from the Liberty values. The release run r29 gives its
DRC, routing and LVS results.
