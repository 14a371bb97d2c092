r28: the gated layout, from global-route overflow to sign-off
=============================================================

This run took the gated RTL (``Merge branch 'gating'``, commit bdb0555) with the
rebuilt clock tree of r25 and the hold ECO of r26 through the layout. It stopped at
the global route three times before the router's held-back capacity was changed,
and then gave 18.041 mW against release 1.0's 32.63 mW.

Overflow
--------

``make eco`` at bdb0555, on 8 threads, stopped at the global-route check:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 15116 tracks on 8679 gcell edges, 5492 edges short of tracks.
   [INFO GRT-9038] Overflow: 48 tracks on 48 gcell edges, 9 edges short of tracks.
   [INFO GRT-9038] Overflow: 80 tracks on 75 gcell edges, 0 edges short of tracks.
   [ERROR FLW-0932] Global route check: 80 tracks of overflow left on 70 gcell edges; detailed routing is not started

66 of the 70 edges were horizontal, between x = 1,000 and 1,900 um at y = 700 to
800 um, just below the notch and over the top of ``u_trace``, where Metal5 is the only
horizontal layer. The nets on them were mostly ``u_clk_access.access_read_data``
(96 entries), ``u_register_file.data_high`` (41) and ``high_hold`` (17): the code
read and write data that cross from the code memories to the AHB slave. The
router's negotiation reached 48 tracks after five rounds and then rose again.

Each trial below ran the flow from the floorplan on four threads with one change
and was judged at the global-route check. Layer adjustments are the shares of
capacity held back on Metal2, Metal3, Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Layer adjustments
     - Overflow (tracks)
     - Where
   * - release 1.0, r25 tree
     - 0.65, 0.5, 0.15, 0.15
     - 3
     - upper banks' north-east corner, notch corner
   * - gated
     - 0.65, 0.5, 0.15, 0.15
     - 80
     - over ``u_trace`` under the notch, horizontal
   * - gated
     - 0.65, 0.5, 0.15, 0.05
     - 7
     - notch corner column, vertical
   * - gated
     - 0.65, 0.45, 0.15, 0.05
     - 1
     - notch corner column, vertical
   * - gated
     - 0.65, 0.45, 0.10, 0.05
     - 2
     - notch corner column, vertical
   * - gated, corner density 25%
     - 0.65, 0.45, 0.15, 0.05
     - 10
     - notch corner column
   * - gated, access and register-file gates split by place
     - 0.65, 0.45, 0.10, 0.05 and 0.65, 0.45, 0.15, 0.05
     - 343 and 876
     - notch corner column and under the notch
   * - gated
     - 0.60, 0.45, 0.10, 0.05
     - 0
     -
   * - gated
     - 0.60, 0.45, 0.15, 0.05
     - 0
     -

A first idea was that one gate for registers placed far apart (the register file's
settings beside the AHB slave and its code data beside the code memories) drew a
clock subtree across the notch corner, and ``clknet_0`` of ``u_access_gate`` was on an
overflowed edge. Splitting those gates by place made the placer put the register
file's code data beside the AHB slave, and the 64-bit bus to the code memories then
crossed the corner, so the split was taken back (commits e8670aa and 9948279).

A rerouting round that disconnects and reconnects the sinks of every net on an
overflowed edge, so that the incremental router takes them up again, left the same
two tracks in five rounds, and was not kept.

The fix is the last row but one of the table without the Metal4 change (commit
4788354): Metal2 60%, Metal3 45%, Metal4 15% and Metal5 5%. Metal5 holds no pins and is
the only horizontal layer over the SRAMs, so holding back little of it costs the
detailed router nothing there. Detailed routing then ended with 0 violations in the
flow and after each ECO pass, apart from the 90 Metal3 markers at the notch edge's
pins that the router has reported since r05 and that the sign-off's routing and DRC
checks do not find.

Sign-off
--------

``make signoff`` on 8 threads at commit 4788354 (no decap yet) passed 29 checks and
failed two that a layout change always fails: ``rebuilt``, because the committed
views were release 1.0's, and ``record``, because the figures moved. The same layout
built on four threads in a second build folder gave the same figures to the last
digit.

.. code-block:: text

   FAIL  rebuilt      1 of 8 items passed, 1 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1250 s
   FAIL  record       12 of 17 items passed, 0 s
   figures: ... synth_cells=31403 ... power_mw=18.041 period_ns=8.695 setup_slack_ns=1.1164
     hold_slack_ns=0.049895

``make power_analysis`` (the scripts of r24) on that run splits the power as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r24)
     - This run
   * - Power, workload, typical corner
     - 32.63 mW
     - 18.04 mW
   * - Registers (sequential)
     - 17.13 mW
     - 8.51 mW
   * - Clock tree and gates (clock)
     - 9.95 mW
     - 4.23 mW
   * - SRAM macros
     - 3.01 mW
     - 3.00 mW
   * - Other logic (combinational)
     - 2.55 mW
     - 2.29 mW
   * - Clock gates
     - 37
     - 71
   * - Clock tree cells, clk and hclk
     - 2,253
     - 1,330
   * - Levels from the clk pin to a register
     - up to 35
     - 9
   * - clk insertion, mean, slow and fast
     - 3.43 and 1.37 ns
     - 2.01 and 0.84 ns
   * - clk skew over the registers, slow and fast
     - 0.535 and 0.184 ns
     - 0.303 and 0.151 ns
   * - Hold and delay cells
     - 2,677
     - 849
   * - Setup slack, func, slow
     - +0.509 ns
     - +1.116 ns
   * - AHB input to ``hrdata``, setup, slow
     - +0.509 ns (``haddr[4]`` to ``hrdata[26]``)
     - +2.217 ns (``haddr[5]`` to ``hrdata[3]``)
   * - Hold slack, worst mode and corner
     - +0.088 ns
     - +0.050 ns

Of the 6,858 registers (with the layout's copies), 241 clk registers are still on
the free clock: 80 in the lanes, the branch-metric table's 40, 26 in the edge fetch,
and the state machines, flags and synchronizers of the other units. The largest
items left are the four lanes (7.3 mW with their tree), the path-metric store
(1.56 mW) and the shared trunk of the tree (1.58 mW). r24's estimate of a gate for
each slot of the lanes' stage 3 edge FIFO, another 2.3 mW, was not taken.

Decap
-----

The decap cells then went into the fill of the flow and of each hold ECO pass (commit
dbcdd26), after routing, which r27 had shown clean. The layout was rebuilt from
synthesis on 8 threads with the same timing as above, 57,311 ``sg13g2_decap_8`` and
7,694 ``sg13g2_decap_4`` cells, and 0 overflow. Its sign-off is release 1.1's run,
r29.

Not checked here
----------------

The own checks (stage balance, register fanout, scan shift, four-state, antenna
deck) did not run in this run, since ``make signoff`` stops at the first failing
target. They ran in r29.
