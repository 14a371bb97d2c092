r34: the release layout against every rule, the router's notch markers and output hold
=====================================================================================

Release 1.1 was signed off with the kit's extra DRC rules left out, its router's
own check left 90 Metal3 markers at the notch edge that no sign-off deck reports,
and its worst output hold at the fast corner read 0.148 ns against the hold ECO's
target of 0.15 ns. This run takes each of the three in turn on the release 1.1
layout, built by run r29 in a clean clone of commit 9facd8a.

The kit's extra rules
---------------------

The drc check ran alone on the release 1.1 layout (run r29's clean clone of commit
9facd8a), from a copy of ``signoff/nav_decoder.toml`` outside the repository that
differs only in ``[decks] extra_rules = true``:

.. code-block:: sh

   signoff run COPY.toml --only drc -j 4 -D layout=BUILD/eco --out OUT

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3661 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

All nine marker databases of the run, the kit's main rules and its six parts of
extra rules (latch-up and the maximal set), hold no item. The extra rules took
almost the whole hour on one core each, as in run r21 on release 1.0's layout. The
sign-off configuration now keeps them on (``[decks] extra_rules = true``), so every
later sign-off reads the layout against all of the kit's rules. A run with
``--release`` still leaves them out, since the command does so for a block of over
10,000 cells (run r36).

The router's markers at the notch edge
--------------------------------------

``make router_markers`` runs the router's check alone on the final layout, once
as drawn and once on a copy whose outline is the bounding box of the L, and sorts
the markers by type, layer and place. The flow's own route report holds every
marker twice, which gives its count of 90.

.. code-block:: text

   Router markers, l outline: 45
   Router markers, box outline: 0
        45 Short against obstruction on Metal3 from x 1040.1590 to 1040.1610

The 45 markers are the 45 pins on the notch's east-facing edge, one marker each
(``s_axis_tdata``, ``s_axis_tid``, ``s_axis_tuser``, ``s_axis_tlast``,
``s_axis_tvalid`` and ``s_axis_tready``). Every one of these pins is a Metal3
rectangle of 0.8 by 0.3 um whose east edge lies on the notch edge at
x = 1040.16 um (``s_axis_tvalid``: 1039.36 to 1040.16 um by 823.89 to 824.19 um).
The outline is the polygon ``DIEAREA ( 0 0 ) ( 0 1625400 ) ( 1040160 1625400 )
( 1040160 812700 ) ( 2600640 812700 ) ( 2600640 0 )``, and no blockage or shape of
the layout lies in the notch. The router takes the part of the bounding box outside
a polygonal outline as an obstruction on every layer, so each pin's edge touches
that obstruction, and the router reports the touch as a short of zero width (each
marker is 0.002 um wide, centred on the edge). Its own warning says that these
markers lie between ports and a notch of the die, and that no wire mends them.
With the outline as a plain rectangle nothing else changes, and no marker is left.

No rule of the kit is involved. The markers are not spacing faults (Metal3's
least spacing is 0.21 um in the technology LEF), there is no metal on the other
side of the edge, and the sign-off DRC, with and without the extra rules, reads
the GDS clean there.

The chip's router meets the same pins from the other side. In the integration
trial of run r30, the block is a macro at (201.6, 302.4) um in a rectangular chip,
and the chip's router connected every notch pin from inside the notch. In the
trial's routed DEF each of the 45 nets has a Metal3 wire that starts inside its
pin and crosses the notch edge. For ``s_axis_tvalid`` it drew a Metal3 wire from x = 1039.68 um, inside the pin, to
x = 1043.52 um, 3.36 um into the notch (block coordinates), and then rose to
Metal4. The trial's route ended with 0 violations and an empty route report. The
block's LEF has no obstruction over the notch (its check fails on one), so the
chip's router sees open space beside these pins, as it should.

The markers are therefore the block router's view of its own outline alone, and
nothing was changed in the layout for them.

Output hold at the fast corner
------------------------------

Sign-off's worst output hold in release 1.1 was +0.1475 ns at ``hrdata[8]``, and
the ECO's own timing of the same layout and the same extracted wires read
+0.1559 ns. The path is the same in both, to 0.1 ps on every arc. The difference
is in the required time. The port budgets count from a register at the mean clock
arrival (``at_mean_arrival`` in the constraints). The ECO loads both corners in
one session, and with both loaded the constraints pick
``u_domain_status.u_busy_sync.data_out`` for the fabric clock. Sign-off times the
fast corner in a session of its own and picks a register of
``u_settings_crossing.transmit``. At the fast corner the two differ by
0.0084 ns after the clock reconvergence credit. The ECO met its target of 0.15 ns
in its own view and stopped short in sign-off's.

.. list-table:: Output hold at the fast corner, sign-off less the ECO's view, on
   release 1.1's layout
   :header-rows: 1

   * - Ports
     - Worst difference
   * - ``hrdata``
     - -0.0085 ns
   * - ``hreadyout``, ``hresp``
     - -0.0029 ns
   * - ``scan_out``
     - +0.019 ns
   * - ``m_axis_*``, ``s_axis_tready``
     - +0.035 to +0.058 ns

The fix is in ``flow/eco_hold.tcl`` (commit ca93d74). The ECO now pads output
ports to 0.16 ns in its own view, 0.01 ns above the target, which covers the
0.0085 ns that the reference register costs the fabric clock's outputs. The
internal hold margin (0.05 ns) is unchanged, since register-to-register checks do
not use the port budgets. ``make eco`` on the release 1.1 layout (8 threads,
same layout up to the ECO) and ``signoff run --only slack,electrical`` on its
result:

.. code-block:: text

   ECO: round 1, 95 endpoints under their hold margin (0.05 ns, 0.16 ns at outputs)
   ECO: 114 delay cells on endpoint branches, 0 endpoints without a branch to take them
   pass output_hold/func/fast_1p32V_m40C: 0.15478 ns (at least 0), u_control.u_ahb_slave.hrdata[2]$_DFFE_PN0P_/Q to hrdata[2]
   pass output_hold/shift/fast_1p32V_m40C: 0.15481 ns (at least 0), u_control.u_ahb_slave.hrdata[2]$_DFFE_PN0P_/Q to hrdata[2]

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With the fix
   * - Worst output hold, fast
     - +0.1475 ns (``hrdata[8]``)
     - +0.1548 ns (``hrdata[2]``)
   * - Delay cells of the functional pass
     - 111
     - 114
   * - Setup, slow; hold, fast
     - +1.116 ns; +0.050 ns
     - +1.116 ns; +0.050 ns

The allowance is a measured figure of this layout and its clock tree, not a bound.
A tree with another spread of arrivals picks other registers, so the release run
shows again whether sign-off reads 0.15 ns at every output.

Not checked
-----------

- The router's check was not run on the chip of the integration trial with a
  polygonal outline, since the chip's outline is a rectangle.
- The reference register of each corner in sign-off's slow and typical sessions was
  not looked up; only the fast corner sets output hold.
