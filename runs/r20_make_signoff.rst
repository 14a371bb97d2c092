r20: make signoff on the r18 floorplan, recorded
=================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit dd33a3f,
with an empty build folder and HOME unset. The flow rebuilt the layout from
synthesis; its routed DEF equals, line for line apart from the date, the one of run
r18 (N4), on which the views of dd33a3f were built. The sign-off run took 17 minutes.

.. code-block:: text

   ECO: after, func, slow: hold WNS 0.196 ns, TNS 0.000 ns; setup WNS 0.508 ns
   ECO: after, func, fast: hold WNS 0.088 ns, TNS 0.000 ns; setup WNS 3.465 ns
   ECO: after, shift, fast: hold WNS 0.088 ns, TNS 0.000 ns; setup WNS 18.645 ns
   ERROR lvs          5 of 6 items passed, 629 s
           error run: magic exited with -11: Switching to BOX tool.
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nav_decoder (not signed off): 29 passed; failed: lvs; not applicable: frozen, levels, faults, record

Every check passed but LVS, whose layout extractor crashed as it started. It crashes
when HOME is unset: ``signoff run ... --only lvs`` on the same layout with HOME set
passed 11 of 11 items in 891 s, and so did the LVS of run r21 on the same layout.
``make signoff_run`` now sets a temporary HOME when none is set. Because the sign-off
target stopped there, the own checks were run after it with ``make
stage_balance_route register_fanout_route scan_shift_route four_state
clock_report_route antenna_strict`` in the same clone; all passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r20
   * - Setup slack, func slow
     - +0.864 ns
     - +0.509 ns
   * - Hold slack, worst (fast)
     - +0.016 ns (shift)
     - +0.088 ns (func and shift)
   * - Global route overflow
     - 1,539 tracks
     - 0
   * - Router violations, wire length
     - 0, 2,853,290 um
     - 0, 2,767,690 um
   * - Clock latency, skew, port skew
     - 2.896, 0.290, 0.151 ns
     - 3.566, 0.535, 0.273 ns
   * - Power, workload, typical corner
     - 32.87 mW
     - 32.63 mW
   * - Static IR drop, VDD and VSS
     - 0.062%
     - 0.070% and 0.045%, fed at the new strap heights
   * - Synthesized cells (sign-off count)
     - 32,582
     - 32,583
   * - Mutants, all and control
     - 90% and 90%
     - 93.3% (28 of 30) and 90% (18 of 20)
   * - Coverage, lines and branches
     - 99.1% and 97.9%
     - 99.2% and 98.0%
   * - LDPC edges a cycle, Viterbi cycles a bit
     - 3.688, 4.0
     - 3.688, 4.0
   * - Stage spread (limit 2.608 ns)
     - 1.416 ns
     - 1.491 ns
   * - Worst datapath register fanout (limit 24)
     - 24
     - 24
   * - Scan shift, routed netlist
     - 8 chains, 857 to 858 flops
     - 8 chains, seven of 858 and one of 857, 0 wrong bits
   * - Stricter antenna deck
     - 0 markers (r15)
     - see run r21

The clock skew grew because the tree now spans the shifted upper bank row and has no
repair at global routing to balance its leaves. The port skew stays within its limit.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
     - Stages that take the time
   * - func slow setup
     - +0.509 ns
     - ``haddr[4]`` to ``u_ahb_slave.hrdata[26]/D``
     - hold buffers ``hold16253`` (0.83 ns), ``hold17850`` (0.65 ns), ``hold15874``
       (0.64 ns) and more
   * - func fast setup
     - +3.465 ns
     - ``m_axis_tready`` to ``u_output_stream.crc_failed/D``
     - ``_51242_`` inv_1 0.27 ns, ``_51243_`` and4_1 0.26 ns
   * - func slow hold
     - +0.196 ns
     - ``u_clk_access.code_write_data[37]`` to ``u_code1.u_macro/A_DIN[37]``
     - the register's clock-to-output 0.42 ns against the SRAM's hold
   * - func fast hold
     - +0.088 ns
     - ``u_register_file.message_base_a[2]`` to ``offset[1]/SCD``
     - a scan path padded by the ECO to its margin
   * - shift slow and fast setup
     - +17.026 and +18.645 ns
     - ``u_register_file.data_low[20]`` to ``scan_lockup_0_1/D``
     - a half-cycle path into the lockup latch at 25 MHz
   * - shift slow hold
     - +0.279 ns
     - ``u_settings_crossing.request`` to ``u_request_sync.first_stage/D``
     - the crossing's launch padding, measured at the slow corner
   * - shift fast hold
     - +0.088 ns
     - ``message_base_a[2]`` to ``offset[1]/SCD``, as in func
     - the ECO's margin

The typical corner gives +2.798 ns (setup) and +0.148 ns (hold) in func and +18.053
and +0.191 ns in shift. The worst setup path is still the AHB-Lite input path into
the read-data register, where the flow's and the ECO's hold repair for the fast
corner put about 3.5 ns of delay cells on an 8.37 ns budget. The hold margin is the
ECO's own (0.05 ns) with about 0.04 ns more from routing. The next thing to try would
be to pad the AHB-Lite inputs' hold at the fast corner on their own branches rather
than on shared nets, which the shift pass now does for the clock-domain crossings.

Not checked
-----------

The own checks ran after the sign-off target, not from it. The kit's extra DRC rules
were off in this run (``extra_rules = false``); run r21 runs them on the same layout.
