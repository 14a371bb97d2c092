r26: hold padding at its cause
==============================

In release 1.0 the worst setup path runs from ``haddr[4]`` to
``u_ahb_slave.hrdata[26]/D`` with +0.509 ns at the slow corner. Of its 8.37 ns
budget, 2.75 ns were delay cells and 0.17 ns a buffer sized down for hold. This
run finds the hold check behind each of them and moves the padding in the hold ECO
(``flow/eco_hold.tcl``, commit 6099064) to where the check arises.

The baseline is release 1.0's layout, rebuilt from commit 56c9a5f, whose layout
scripts and constraints equal release 1.0's, and its full sign-off (+0.509 ns
setup, +0.088 ns hold, as in r23). Its routed layout before the ECO was copied to
a build folder of its own. ``make eco`` then ran there with 4 threads, followed by
``signoff run signoff/nav_decoder.toml --only timing -D layout=<that eco folder>``.
The ECO took 2 minutes 20 seconds and the sign-off part 4 minutes 40 seconds.

Which check asked for each cell
-------------------------------

The 160 delay and hold cells in the fan-out of the AHB-Lite inputs were taken out
of a copy of the final layout, their nets routed again and extracted as sign-off
does, and each mode was timed at each corner in a session of its own. The checks
through a cell's place then give the endpoint's slack without padding. The cells
that the ECO added were also timed on the layout that their pass started from.
For these inputs the two modes read the same at every corner.

.. list-table:: Padding on ``haddr[4]`` to ``hrdata[26]/D``, delays at slow
   :header-rows: 1

   * - Cell
     - Delay (ns)
     - Placed by
     - Hold check that asked for it
     - Slack without padding (ns)
   * - ``hold15874``, dlygate4sd3
     - 0.638
     - repair after the tree
     - fast, ``haddr[4]`` to ``transfer_index[2]/D``
     - -0.255
   * - ``hold15875``, buf_1, then dlygate4sd3
     - 0.635
     - repair after the tree; sized up by the ECO's func pass
     - the same
     - -0.255
   * - ``hold16253``, dlygate4sd3
     - 0.832
     - repair after the tree
     - fast, ``hsize[0]`` to ``state[0]/D``
     - -0.110
   * - ``rebuffer10687``, buf_2 sized to buf_1
     - 0.562 (0.388 before)
     - ECO func pass
     - none, its worst hold path had +0.100
     - +0.100
   * - ``hold17850``, dlygate4sd3
     - 0.647
     - ECO shift pass
     - none, see below
     - +0.099 (``hwrite``, fast)

The first three are a shared net padded for other endpoints. The repair after the
tree pads where one cell serves the most endpoints, so it padded the port net of
``haddr[4]`` for ``transfer_index[2]``, ``write_pending`` and ``state[1..2]``, and
the net of the decoded address check for ``state[0]``. Both nets also carry the read
decode, which into ``hrdata[26]`` holds by +0.099 ns with no padding at all. The
same happened on ``haddr[2]``, ``haddr[5]`` and ``hwrite``, and on
``transfer_index``'s outputs, whose scan path to ``written`` and
``transfer_index[3]`` shares them with the crossing into ``code_write_data``.

The misses themselves are genuine. Without padding, ``transfer_index[2]`` reads
-0.255 ns at fast: 0.318 ns of data from the pin, against a capture clock 0.168 ns
later than the port delay's reference register (the 5% early and late derates on a
1.6 ns tree, with no common-path credit for a port), the 0.5 ns hold uncertainty
and a hold time of -0.095 ns. The uncertainty and the minimum input delay of 0 are
the specification's, so only the place of the padding can change.

The last two come from the repair's own margin. The func pass found 130 endpoints
under the 0.05 ns margin and added 1,357 cells and resized 365. In the AHB-Lite
fan-out 31 of its 54 cells served endpoints under the margin before the pass, and
23 endpoints that already met it. The shift pass first put 188 delay cells after
the launching registers of the crossings, which met every check (``hrdata[26]``
read about +0.11 ns from ``access_error``, against -0.322 ns before them). The
resizer then still added 172 cells and resized 22. All 36 shift-pass cells in the
AHB-Lite fan-out are of this kind.

.. list-table:: All 160 cells in the AHB-Lite input fan-out
   :header-rows: 1

   * - Placed by
     - Cells
     - Cause
   * - Repair after the tree
     - 70
     - endpoints that miss by up to 0.42 ns without padding (``hwdata[7]`` to
       ``message_base_a[7]``); 8 of the cells sit on nets shared with the read decode
   * - ECO func pass
     - 54
     - 31 for endpoints under the margin, 23 for endpoints that met it
   * - ECO shift pass
     - 36
     - none missed after the launch delays

Fix
---

The ECO now pads as follows. In the func pass, a delay cell whose worst setup path
has under 2 ns of slack is taken out when that path's endpoint meets the hold
margin without it. This took out 12 cells: the port pads on ``haddr[2]``,
``haddr[4]``, ``haddr[5]`` and ``hwrite``, ``hold16253``, and four on
``transfer_index``'s outputs. Then, in both passes, every endpoint under the margin
is padded at the pin nearest to it on its worst hold path where every path keeps
1 ns of setup slack after the cell, for example at ``transfer_index[2]/D``. The
resizer runs only if an endpoint still misses, because it also pads endpoints that
meet the margin. It did not run.

The same change was tried where the shared pads arise, in the repair after the tree.
Its hold repair with a setup margin of 1 ns kept the address port nets free with 961
cells, and padding every miss on its own branch took 1,632. Both rebuilds from
release 1.0's placement left 5 tracks of global-route overflow on 5 gcell edges, in
the one checked at the notch corner (x 1,015 to 1,073 um, y 778 to 821 um), so the
flow refused detailed routing. Release 1.0's own scripts on the same placement gave
none. The tree-stage repair is therefore unchanged, and the ECO moves its misplaced
cells.

.. code-block:: text

   ECO: 12 delay cells taken off setup paths that they do not serve
   ECO: round 1, 176 endpoints under 0.05 ns of hold slack
   ECO: 192 delay cells on endpoint branches, 0 endpoints without a branch to take them
   ECO: 190 delay cells before 70 crossing loads
   ECO: 8 delay cells on endpoint branches, 0 endpoints without a branch to take them
   ECO: after, func, fast: hold WNS 0.050 ns, TNS 0.000 ns; setup WNS 3.463 ns
   ECO: after, shift, fast: hold WNS 0.050 ns, TNS 0.000 ns; setup WNS 18.645 ns
   PASS  slack        42 of 42 items passed, 170 s
   figures: period_ns=8.695 setup_slack_ns=0.88174 hold_slack_ns=0.045551

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - r26
   * - ``haddr[4]`` to ``hrdata[26]``, setup, func, slow
     - +0.509 ns
     - +2.763 ns
   * - Worst AHB-Lite input to ``hrdata``, setup, func, slow
     - +0.509 ns (``haddr[4]``)
     - +2.288 ns (``hsel`` to ``hrdata[28]``)
   * - Setup WNS, func, slow
     - +0.509 ns
     - +0.882 ns (``u_code1`` read, which the ECO does not touch)
   * - Hold, func, slow, typical, fast
     - +0.196, +0.148, +0.088 ns
     - +0.054, +0.046, +0.050 ns
   * - Hold, shift, slow, typical, fast
     - +0.279, +0.191, +0.088 ns
     - +0.054, +0.046, +0.050 ns
   * - Cells added by the ECO (func, shift)
     - 1,357, 360 (387 resized)
     - 192, 198 (12 taken out, none resized)
   * - Placed standard cells (no fill or antenna cells), delay and hold cells
     - 43,173, 2,690
     - 41,834, 1,338
   * - Design area
     - 1,718,630 um2
     - 1,708,285 um2

What failed or was not checked
------------------------------

Only the timing groups of sign-off ran on the new layout. DRC, LVS, antennas,
power, IR drop, equivalence and the gate-level simulations did not, so the power
saving of the 1,339 fewer cells is not measured. The ECO's detailed routes left
the 90 Metal3 shorts at the notch edge that release 1.0's route also reports.

Hold now binds at the typical corner (+0.046 ns, ``held_message_read[1]`` to
``u_lane3.stage2_edge[4]/SCD``), which the ECO does not time. The shift pass put 8
buffers at ``D`` pins such as ``hrdata[26]`` (0.15 ns at slow), for endpoints
within 0.04 ns of the margin when that pass started. That pass cannot see the
functional setup paths through them.
