ACS unit count
==============

The plan sizes the Viterbi decoder by its add-compare-select count, 32 until the
first synthesis and then whichever of 32 and 16 gives a total nearer 28,000 cells.

The first full synthesis of the design at 32 units, on the RTL of commit 812cf54,
gave 35,187 cells (7,161 registers, 0.60 mm2 of standard cells). A synthesis with
the units kept apart gave these counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ldpc_core without its lanes
     - 7,741
   * - check_node_lane, each of four
     - 3,753 to 3,794
   * - viterbi_core at 32 units
     - 6,302
   * - control
     - 2,214
   * - intake
     - 1,411
   * - output_stream
     - 1,176
   * - llr_banks
     - 781
   * - frame_control
     - 650
   * - check_message_store
     - 619

The Viterbi core alone synthesized to 6,303 cells at 32 units and 4,446 at 16 units,
with slack of 1.12 and 1.24 ns at the slow corner. At 16 units the total is about
33,300 cells, which is nearer 28,000, so ACS_UNITS is 16 from commit 1d86584 on.
The throughput figure then sits exactly at its limit:

.. code-block:: text

   signoff --only lock,design,bench, workload run
   bench_ldpc_edges_per_cycle=3.6879 bench_viterbi_cycles_per_bit=4

A step takes four cycles, and its decision word is written in its last ACS cycle,
so viterbi_cycles_per_bit is 4.0 exactly for every Viterbi frame. The design still
lies about 19% over the planned 28,000 cells, mostly in the LDPC lanes and the edge
fetch, which the plan estimated at 2,000 and about 1,000 cells.
