r46: access crossing under one domain's reset
=============================================

Two faults of the code access crossing, present in the RTL of every release up to 2.2,
were mended in commit 163eb89 and tested by two new testbench runs. Both faults let a
reset of one domain clear data of the handshake while the other domain could still act
on it through its synchronizer (design review rows A1 and A2).

Fault and mend
--------------

``rst_n`` cleared ``access_error`` in ``clk_access``, so a refused code access whose
acknowledge was already on its way could end OKAY: the hclk side sees the acknowledge
for up to two hclk edges after ``rst_n``, before STATUS.CLK_RESET reaches it. The flag
now has no reset. It is set on the edge that raises the acknowledge and held until the
next one.

``hresetn`` cleared ``transfer_index``, ``code_address`` and ``data_low``, which the clk
side read straight when it took the request, up to three clk edges after the request
fell. The AHB slave now loads the access kind into ``access_index``, and the register
file the address and low word into ``address_hold`` and ``low_hold`` (beside the
existing ``high_hold``), on the edge on which the request rises. None of them has a
reset. The registers that software reads keep their reset values. The 46 new flops
make a new layout necessary (run r47), since no spare flop could take them without a
change of the clock tree.

Tests
-----

``code_access_clk_reset`` (chained after ``clk_reset``) cuts code writes and reads with
``rst_n``, held 25 ns, at fixed offsets 1 to 41 ns into the wait states: 14 writes and
14 reads with the decoder idle and disabled, 34 refused writes and 28 refused reads
with an F/NAV page in the output unit. It checks every outcome against the rule of the
interface description (Resets). ``code_access_hclk_reset`` (chained after
``hclk_reset``) cuts 8 code writes and 4 code reads with ``hresetn`` 0 to 3 clk edges
after the request rises and reads back the written word, word 0 and a spare word. The
check in ``tb/access_fields_check.sv``, bound to the RTL's ``clk_access`` by
``tests/bench/run.sh --fields``, compares every code memory access that the clk side
starts with the fields held when its request rose. The sign-off's testbench may not
reach inside the design, so that check runs in ``make bench_access_release`` only.

.. code-block:: text

   Sign-off testbench on the RTL of c584785 (release 2.2), Verilator:
   run code_access_clk_reset: refused code writes: 34 cuts, 15 OKAY and 19 ERROR, 7 cuts before the request was taken
   ERROR at 991088.455 ns: refused code reads: 10 of 28 cuts break the rules of an access that rst_n interrupts
   BENCH FAIL

   make bench_access_release (simulator, commit fc913e9):
   Release access: RTL of 897f343
   run code_access_clk_reset: refused code writes: 34 cuts, 16 OKAY and 18 ERROR, 7 cuts before the request was taken
   ERROR at 992705.057 ns: refused code reads: 11 of 28 cuts break the rules of an access that rst_n interrupts
   ERROR at 537528.346 ns: the clk domain starts a code read of word 000 with bead000100000000, its request held
     index 11, word 2a5, data bead00010dd50001
   Bench runs: PASS, every run failed as expected
   Release access: current RTL
   run code_access_clk_reset: code writes with the decoder disabled and idle: 14 cuts, 8 OKAY and 6 ERROR
   run code_access_hclk_reset: 964 code accesses compared with the fields held at their requests, 7 taken after hresetn
   Bench runs: PASS, every run passed as expected
   Release access: PASS, the runs fail on 897f343 and pass on the current RTL

On the mended RTL every refused access ends ERROR (34 and 28 cuts). The plain cuts show
all three outcomes that the rule allows for a write: ERROR with the word unchanged,
ERROR with the word written, and OKAY with the word written.

.. list-table:: Code writes cut by ``hresetn``, carried out
   :header-rows: 1

   * - clk edges after the request rose
     - Release 2.2
     - Mended RTL
   * - 0
     - 0 of 1
     - 0 of 1
   * - 1
     - 0 of 3 (a read of word 0 instead)
     - 3 of 3
   * - 2
     - 0 of 2 (a read of word 0 instead)
     - 2 of 2
   * - 3
     - 2 of 2
     - 2 of 2

Other checks on the mended RTL
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``lock,design,bench`` (commit 8a414bf onwards)
     - PASS, 16 of 16 bench items, 48 to 56 s
   * - Sign-off ``coverage`` (commit fc913e9)
     - 99.41% of lines, 97.89% of branches (99.18%, 97.65% before)
   * - Sign-off ``gatesim`` on the routed netlist of the flow at commit fc913e9
     - PASS, 24 of 24 items
   * - ``make gating_proof``, release 1.0 with ``saturating_counters.patch`` and
       ``access_crossing.patch``
     - PASS, 15 of 15 units and properties (1 min 22 s on 3 jobs)
   * - ``make gating_proof_fault``
     - PASS, 7 of 7 planted faults caught
   * - ``make release_compare``, both patches
     - PASS, 624 registers equal in all 12 runs (2 min 46 s)
   * - ``make release_compare_fault``
     - PASS, the planted wrong enable caught in all 12 runs

What was not checked
--------------------

The cut offsets are fixed and the runs use the sign-off's clk period (7.142 ns) and
hclk period (16.666 ns) only, so the clock phases that they meet are the same in every
run. ``rst_n`` is always released on a clk edge. The runs count a cut as before the take
by the rule that the take falls on the third clk edge after the hclk edge that ends the
first wait state, which can be one edge off where the two clock edges nearly meet. The
field check does not run in the sign-off, and in CI only through
``make bench_access_release``.
