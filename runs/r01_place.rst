r01: first placed run
=====================

The netlist was synthesized from the working copy of rtl/ at 23:37 on commit
bbba25e (35,165 cells, 7,160 registers, 1,556,370 um2 with the macros). The run
went through the floorplan and placement with ``make place`` and was timed with
``make place_timing`` at the slow corner, with ideal clocks and estimated wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func
     - -0.136 ns
   * - Setup TNS, func
     - -0.136 ns
   * - Hold WNS, func (before the tree)
     - -0.459 ns, TNS -33.7 ns
   * - Setup WNS, shift
     - +17.42 ns
   * - Placed area (cells and macros)
     - 1,701,027 um2
   * - Datapath registers over 24 loads
     - 36, worst 87

The one failing setup path runs from the SRAM clock to the read-data register of
``u_code0``:

.. code-block:: text

   -0.136 u_ldpc_core.u_code0.u_macro/A_DOUT[2] u_ldpc_core.u_code0.read_data[2]$_DFFE_PP_/D

The worst hold paths end at SRAM data and address pins
(``u_viterbi_core.u_trace.u_macro/A_DIN[15]`` at -0.436 ns). Both are what the
SRAM clock advance is meant to cure, since the clocks are still ideal.

The register fanout check failed on 36 registers:

.. code-block:: text

       87  sg13g2_sdfrbpq_1     u_ldpc_core.u_lane0.stage3_row_done$_DFF_PP0_
       86  sg13g2_sdfrbpq_1     u_ldpc_core.u_lane1.stage1_pair_start$_SDFF_PP0_
       86  sg13g2_sdfrbpq_1     u_ldpc_core.u_lane2.stage2_valid$_DFF_PP0_
       40  sg13g2_sdfrbpq_1     u_ldpc_core.u_lane0.stage4_row[0]$_DFFE_PP0P_
       34  sg13g2_sdfrbpq_1     u_ldpc_core.u_scheduler.advance$_DFF_PP0_
   Register fanout: 4663 registers, worst 87 loads, 36 over the limit of 24

Next
----

Register cloning after the first global placement (run r02), then the clock tree
with the SRAM clock advance.
