r08: first whole sign-off run
=============================

``signoff run signoff/nav_decoder.toml --out build/signoff_full`` on the layout
of r07 (``build/nav_decoder/6_final.def`` and ``.gds``), with the synthesized
netlist of 00:47, modes func and shift at the slow, typical and fast corners,
and the supply fed at the 94 VDD and 96 VSS crossings of the chip's TopMetal2
straps 400 um apart from y = 200 um (integration notes, Supply and IR drop). The
run took 31 minutes.

A first attempt stopped in every logic check, because an SRAM tap buffer and its
net had one name, which a netlist cannot hold:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_tap_u_check_store.u_check.u_macro' because a signal
   with the same name was already created

The flow was changed (r07) and run again before this run.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL nav_decoder (not signed off): 26 passed; failed: structure, crossings, slack,
   record; not applicable: frozen, rebuilt, levels, faults

Passed, among others: equivalence (with the 81 register copies), gate
simulation, placement, routing (the 90 router markers at the notch pins are not
there), antenna, grid, power, IR drop, electrical, clocks, DRC (main rules) and
LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, all modes and corners
     - +0.744 ns
   * - Worst hold slack
     - -2.052 ns (shift, slow)
   * - Power of the workload
     - 32.7 mW
   * - Cell area
     - 752,770 um2
   * - Wire length
     - 2,863,700 um
   * - ldpc_edges_per_cycle, viterbi_cycles_per_bit
     - 3.688, 4.0

Failing items
-------------

- ``slack``: hold in func at the fast corner, -0.022 ns on 6 AHB-Lite inputs
  (``hwdata[13]`` to ``u_control.u_register_file.data_low[13]``); hold in shift at
  every corner, -2.05 ns (slow), -1.25 ns (typical) and -0.82 ns (fast) on 182 to
  189 endpoints, all on the data inputs of clk flops that capture from hclk flops
  (``u_control.u_settings_crossing.request`` to
  ``u_control.u_settings_crossing.u_request_sync.first_stage``). The hclk tree was
  0.68 ns deep against 3.0 ns for clk, and in shift both pins are driven in phase.
  The flow's repair, which uses the functional constraints, never saw these paths.
- ``structure``: ``htrans[0]`` is read by nothing and not listed under
  ``[[allow]]``.
- ``crossings``: 617 crossings have no ``[[crossing]]`` entry in the sign-off
  configuration (the reset synchronizers, the request and acknowledge
  synchronizers, and the settings and code-port handshakes).
- ``record``: ``runs/signoff.csv`` did not exist yet.

Run r09 takes up the two slack items in the layout.

Worst paths
-----------

The path reports of this run were not kept, so its worst paths cannot be read now.
Its output folder, ``build/signoff_full``, was used again by r10, whose figures its
``report.json`` now carries, and no kept sign-off report holds this run's figures
(setup +0.744 ns, hold -2.052 ns). The failing hold paths under Failing items are
all that this record keeps of them.
