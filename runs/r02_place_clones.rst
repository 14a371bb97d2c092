r02: register cloning at placement
==================================

Same netlist as r01 (rtl/ working copy of 23:37 on commit bbba25e).

Cause
-----

In r01, 36 datapath registers of the check-node lanes and the bank scheduler
drove 25 to 87 loads, counted through buffers and inverters as the fanout check
counts them. The worst were each lane's ``stage3_row_done``, ``stage2_valid`` and
``stage1_pair_start`` (84 to 87 loads), which fan out to a whole output stage.

Fix
---

``flow/clone_registers.tcl`` runs inside the scan stitching hook, after the first
global placement and before the chains are stitched, so the copies are stitched
like any other flop. For each register of the datapath patterns whose loads, with
the coming scan connection, exceed 24, it takes out the buffers and inverters that
synthesis left on the output, splits the leaf loads by place into groups of at
most 20 (cutting across the longer side of their box), keeps the group nearest
the original on it and gives every other group a copy placed at the group's
centre. Loads that were inverted get one new inverter per group. A copy keeps the
original's name with ``_cloneN`` appended, and
``reports/.../register_clones.tsv`` lists each copy with its original and loads,
for the equivalence check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Registers over 24 loads
     - 36 (worst 87)
     - 0 (worst 24)
   * - Copies added
     - 0
     - 72, for 36 registers
   * - Setup WNS, func, slow, ideal clocks
     - -0.136 ns
     - +0.135 ns
   * - Hold WNS, func, slow, ideal clocks
     - -0.459 ns
     - -0.436 ns
   * - Scan chains
     - 895 flops each
     - 904 flops each, 2 lockup latches
   * - Placed area
     - 1,701,027 um2
     - 1,706,624 um2

.. code-block:: text

   Register cloning: 36 datapath registers drive more than 24 loads with the scan chain
   Register cloning: 72 copies of 36 registers, 0 still over 24 loads
   Register fanout: 4735 registers, worst 24 loads, 0 over the limit of 24
   42 passed, 0 failed     (floorplan and scan check)

A first attempt that counted only the loads on the register's own net copied
nothing useful, since a single inverter carried up to 86 loads. A second one
placed the copies after the chains were stitched and left the chain lengths 24
apart, which the floorplan check refuses; cloning before stitching cured both.

Not checked here: equivalence of the copies (the equivalence set-up is not in the
repository yet).
