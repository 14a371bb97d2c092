r04: placement of the committed RTL with 16 ACS units
=====================================================

The RTL changed while r01 to r03 ran: the LDPC core, the frame level and the
hresetn path were committed, and ``ACS_UNITS`` went from 32 to 16 (commit
088efa0). The constraints lost the exception on hresetn, which is now timed
by its input delay with recovery and removal checks. ``make place`` synthesized
the new RTL and placed it with the flow of r02.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (32 ACS units)
     - r04 (16 ACS units)
   * - Synthesized cells, registers
     - 35,165, 7,160
     - 32,110, 6,782
   * - Outline (box)
     - 2,637.12 x 1,648.08 um
     - 2,600.64 x 1,625.40 um
   * - Registers cloned, copies
     - 36, 72
     - 26, 51
   * - Register fanout, worst, over 24
     - 24, 0
     - 24, 0
   * - Setup WNS, func, slow, ideal clocks
     - +0.135 ns
     - +0.411 ns
   * - Hold WNS, func, slow, ideal clocks
     - -0.436 ns
     - -0.648 ns
   * - Floorplan and scan check
     - 42 passed
     - 42 passed
   * - Placed utilization over the L
     - 57.9%
     - 57.8%

The worst setup paths are still the code memories' read paths
(``u_ldpc_core.u_code1.u_macro/A_DOUT[23]`` at +0.411 ns), before the clock
advance.
