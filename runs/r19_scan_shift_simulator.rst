r19: scan shift and unit benches on the team's simulator with the kit's cell models
===================================================================================

The scan shift check, the two unit benches and the four-state check now run on the
simulator named in ``tools/README.rst``, with the IHP kit's own Verilog cell and SRAM
models (``FUNCTIONAL`` defined, no timing), started from X. Before, the shift check and
the unit benches ran in the testbench's simulator with cell models written in the
project, which are now deleted. Everything that names a simulator lives in ``tools/``
(commits f168c10, 850e398 and 2ac3e63). The top-level testbench keeps running where
the sign-off runs it.

What was run
------------

``make scan_shift_route`` on r13's routed netlist (commit f06605a), with its chain
report. Shift mode holds scan_en and scan_mode at 1 and both resets released, and
shifts at 25 MHz on both clock pins. Each chain is shifted four times its length
with a run of ones, a run of zeros and then alternating bits, and every bit at
scan_out after the first chain length is compared with the bit sent one chain length
earlier.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Bits compared each
     - Wrong bits
   * - 0 to 5
     - 858
     - 2,574
     - 0
   * - 6 and 7
     - 857
     - 2,571
     - 0

The simulation took 1 to 2 s, the whole target with the netlist written from the
database 4.6 s. The earlier simulator gave the same counts on the same netlist.

The kit's models lose bits behind a clock tree in another simulator until Q has a
delay. A two-flop test with four ``sg13g2_buf_8`` on the second flop's clock kept every
bit here, with and without timing, at three seeds and at one and four threads, so the
models are used unchanged. A lost bit would show as a wrong bit, so this could only
make the check fail, not pass.

Seen to fail
------------

``tests/scripts/test_scan_shift.sh`` runs the check on small netlists built to fail:
a chain report one flop too long (13 of 36 bits wrong), an inverter in a chain (27 of
27), a clock gate with its test enable tied low (18 of 18), a reset synchronizer
without its scan bypass (7 of 8 chains fail) and a garbled report line (refused); a
clean netlist passes. On a copy of r13's netlist with the scan input of
``u_ldpc_core.iteration[3]`` tied to its own output, chain 3 failed with 2,574 of
2,574 bits wrong.

Unit benches
------------

``make unit_tests`` runs both unit benches on the same simulator. The datapath bench
passes 7 of 7 runs and the Viterbi bench 45 of 45 checks at 32 and at 16 ACS units.
Each was seen to fail once: one expected word changed gave ``FAIL: 1 errors``, one bit
changed in a case file failed two checks.

Not checked
-----------

The simulator starts every run from X, so the runs no longer vary their start state.
``make unit_tests`` is in neither CI nor ``make signoff``. The shift check on the final
layout runs in ``make signoff`` (runs r20 and later).
