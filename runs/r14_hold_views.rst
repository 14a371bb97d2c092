r14: hold ECO timed on sign-off's parasitics
=============================================

``make eco`` with the ECO scripts and rules of commit d9ba952, run on a copy of
r12's routed layout before the ECO (commit cedf85f) in a build folder of its own,
with 4 threads, then ``signoff run ... --only slack`` and ``--only electrical`` on
the result. The ECO took two and a half minutes and each sign-off part three to
four.

Cause
-----

In r12 the ECO reported +0.114 ns (func) and +0.101 ns (shift) after repair, and
sign-off read +0.090 and +0.016 ns at the fast corner. The two views differed in
their parasitics only:

- The shift pass timed with no wires at all. The router's extraction reaches its
  timer only through ``write_spef`` and ``read_spef``, which the script did not
  call, so its "before" figure (-0.433 ns) had none, and the repair then estimated
  the wires from the placement. That estimate put 165 fF on
  ``access_read_data[23]/Q``, where extraction finds 78 fF, so the path into
  ``hrdata[23]/D`` read 0.356 ns in the ECO and was never padded. Sign-off reads
  0.016 ns on it.
- The func pass read the flow's own parasitics file for both corners: the router's
  extraction at nominal capacitance. Sign-off extracts with OpenROAD on the same
  rules and times the fast corner at 0.88 times nominal capacitance. The flow's
  file gives the hclk tree less delay, so on ``hrdata[29]`` to
  ``hrdata[13]/SCD`` the capture clock arrived 0.038 ns earlier than at sign-off.
- The constraints were read before the parasitics, so the port delays took their
  reference registers from an unextracted clock tree. This moves only port paths.

The derates (5% early and late on cells and nets, in the constraints), the hold
uncertainty, the propagated clocks, the modes and the SRAM timing tables were the
same in both views. With sign-off's own fast parasitics read before the
constraints, the router's timer gave sign-off's fast hold slack within 0.006 ns at
every register and SRAM pin where sign-off reads under 0.15 ns, with one corner
loaded or two.
Elsewhere it differed as follows:

- All 77 outputs read 0.012 to 0.105 ns lower, because the sign-off SDC helper
  chooses another reference register under the router. The ECO pads these more
  than needed.
- About 1,700 register pins read up to 0.025 ns lower.
- 24 func endpoints, SRAM enable and address pins and the registers beside them,
  read up to 0.022 ns higher, because the router gives the data edge a slower slew
  (0.246 against 0.136 ns at ``u_bank2.read_pending``) and so a shorter hold time.
  Sign-off reads at least 0.31 ns on all of them.

The router's own extraction, with the same rules and scaled to 0.88, read fast hold
up to 0.058 ns higher than sign-off (``hrdata[23]/D``: 0.050 against 0.016 ns).

Fix
---

Each ECO step is now extracted in OpenROAD from a DEF (``flow/eco_extract.tcl``):
the routed layout, the layout after the func pass, and the final one. The nominal
file is copied to a slow and a fast file that differ only in the capacitance unit
(1.12 and 0.88). Each pass reads both by ``read_spef -corner`` before the
constraints (``flow/eco_timing.tcl``), repairs as before, and writes its layout as
DEF too. Both modes are then timed on the final extraction. The final slow and
fast files equal sign-off's own apart from the date line. The ECO extracts for
itself because it needs the parasitics of layouts that sign-off never reads, and
the extraction takes 23 s a step.

With the views equal, the hold margin covers what still differs: up to 0.022 ns at
slow data edges, and the change from the repair's own view to the routed and
extracted layout, which was at most 0.001 ns in these runs. A margin of 0.05 ns
therefore leaves sign-off at least 0.028 ns. The repair's cell steps overshoot, so
sign-off reads +0.085 ns. A trial at the old margin of 0.1 ns gave +0.132 ns in the
ECO and at sign-off, for 2,973 hold buffers and 0.21 ns less setup slack.

Worst hold paths at the fast corner
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Layout and view
     - func
     - shift
   * - r12, the ECO's view at the end of each pass
     - +0.114, ``code_a_steps[3]/SCD``
     - +0.101, ``u_clk_access.code_address[0]/D``
   * - r12, sign-off
     - +0.090, ``hrdata[29]`` to ``hrdata[13]/SCD``
     - +0.016, ``access_read_data[23]`` to ``hrdata[23]/D``
   * - r12, sign-off's worst path in the ECO's view
     - +0.126
     - +0.356
   * - r14, the ECO before each pass
     - -0.153, ``hwdata[30]`` to ``high_hold[30]/D``
     - -0.316, ``busy`` to ``u_busy_sync.first_stage/D``
   * - r14, the ECO after both passes
     - +0.085, ``data_high[9]`` to ``data_high[2]/SCD``
     - +0.085, the same path
   * - r14, sign-off
     - +0.0849, the same path
     - +0.0850, the same path

The two r12 paths, in ns and fF, in the ECO's view and at sign-off:

.. list-table::
   :header-rows: 1

   * - Point
     - ``hrdata[23]/D``, ECO
     - sign-off
     - ``hrdata[13]/SCD``, ECO
     - sign-off
   * - Launch clock latency
     - 1.169
     - 1.146
     - 1.069
     - 1.093
   * - Load on the launch Q (delay)
     - 165 (0.321)
     - 78 (0.250)
     - 6 (0.139)
     - 6 (0.139)
   * - Next load (delay)
     - 47 (0.430 at ``_30116_``)
     - 30 (0.194)
     - 123 (0.291 at ``hold16076``)
     - 111 (0.268)
   * - Data arrival
     - 1.999
     - 1.633
     - 1.623
     - 1.625
   * - Capture clock latency
     - 1.240
     - 1.218
     - 1.185
     - 1.223
   * - Data required
     - 1.644
     - 1.617
     - 1.497
     - 1.535
   * - Slack
     - 0.356
     - 0.016
     - 0.126
     - 0.090

In r14 the path into ``hrdata[23]/D`` reads +0.259 ns in the ECO and +0.258 ns at
sign-off.

.. code-block:: text

   ECO: before, func, fast: hold WNS -0.153 ns, TNS -0.801 ns; setup WNS 3.495 ns
   ECO: before, shift, fast: hold WNS -0.316 ns, TNS -4.647 ns; setup WNS 18.827 ns
   ECO: after, func, slow: hold WNS 0.331 ns, TNS 0.000 ns; setup WNS 0.681 ns
   ECO: after, func, fast: hold WNS 0.085 ns, TNS 0.000 ns; setup WNS 3.490 ns
   ECO: after, shift, fast: hold WNS 0.085 ns, TNS 0.000 ns; setup WNS 18.827 ns
   PASS  slack        42 of 42 items passed
   figures: period_ns=8.695 setup_slack_ns=0.68023 hold_slack_ns=0.084949
   PASS  electrical   19 of 19 items passed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - ECO hold before, func, fast
     - -0.146 ns
     - -0.153 ns
   * - ECO hold before, shift, fast
     - -0.433 ns (no wires)
     - -0.316 ns
   * - ECO hold after, fast (func, shift)
     - +0.114, +0.101 ns
     - +0.085, +0.085 ns
   * - Sign-off hold, fast (func, shift)
     - +0.090, +0.016 ns
     - +0.085, +0.085 ns
   * - ECO's last figure less sign-off's
     - +0.085 ns (shift)
     - 0.000 ns
   * - Sign-off setup, func, slow
     - +0.864 ns
     - +0.680 ns
   * - Hold buffers (func pass, shift pass)
     - 1,435, 140
     - 816, 364
   * - Design area
     - 1,718,630 um2
     - 1,715,900 um2

The setup slack fell because the shift pass pads the clk to hclk paths into
``hrdata[*]/D``, whose D pins also end the AHB-Lite input paths of the func mode
(``hwrite`` to ``hrdata[11]/D`` now binds at slow). That pass times only the shift
constraints, so it cannot see this cost.

What was not checked
--------------------

Only the slack and electrical checks ran. Routing, antennas, DRC, LVS, equivalence
and the clock checks did not. The router left the same 90 Metal3 markers at the
notch pins in each pass as in r12. The next whole sign-off will fail its record
check, because the hold and setup slack moved by more than 2% from r12's recorded
figures, until a whole run is recorded. The ECO's guard against a parasitics file
with another capacitance unit was not seen to fail. A missing DEF and a missing
parasitics file each stopped the stage with exit status 1.
