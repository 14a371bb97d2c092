r15: stricter antennas and the kit's extra DRC rules
====================================================

Two decks that routine sign-off leaves out were run on r13's layout, the hold ECO's
GDS built by ``make signoff`` from commit f06605a (the same GDS file that r13's sign-off
read). The layout was read in place and not changed.

The first is the stricter copy of the kit's antenna deck. The kit's deck counts a
net as protected once any diffusion joins it, even where only a higher metal joins
the driver. The copy counts each metal layer only below the layer at which
diffusion first joins, so it also sees nets into SRAM pins and other long runs that
reach their driver late. ``make antenna_strict`` builds the copy from the kit's deck
at run time, runs it, and fails on a metal ratio above 220 (the limit is 200, and a
marker up to 220 may stand) or on any marker of another rule. It was run with one
thread:

.. code-block:: sh

   make antenna_strict BUILD_DIR=BUILD ANTENNA_GDS=R13/eco/6_final.gds ANTENNA_THREADS=1

The second is the sign-off command's drc check with the kit's extra rules. A copy
of ``signoff/nav_decoder.toml`` outside the repository, with
``[decks] extra_rules = true`` and ``name = "nav_decoder"``, was run from the
repository root, because the include and the other paths in it count from the
working folder:

.. code-block:: sh

   signoff run COPY.toml --only drc -D layout=R13/eco --out BUILD/signoff_drc -j 3

The configuration check accepted the copy as it was, and no other change was
needed.

Results
-------

.. code-block:: text

   Antenna strict: deck finished in 1291 s with status 0
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Antenna strict: PASS, every marker at a ratio of 220 or less
   PASS  drc          3 of 3 items passed, 3755 s
   ran 862 KLayout rules; markers in .../signoff_drc/drc

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - Stricter antenna deck (metal, via, poly and diode rules)
     - 31
     - 0
   * - Kit's main rules (front end, back end, wells)
     - 590
     - 0
   * - Kit's extra rules (latch-up LU.a to LU.d1, and the maximal set)
     - 272
     - 0

The antenna deck took 22 minutes on one thread. The drc check took 63 minutes on
three cores. Its extra rules ran as six jobs of one core each, the longest (179
rules of the maximal set) for 46 minutes.

With no marker on either deck, no fix was made.

How close the nets come
-----------------------

A zero alone does not show that the stricter deck saw the SRAM nets, so a second
copy of it, with the metal limit lowered from 200 to 20, was run on the same GDS as
a measurement (not as a check). It marked 11,206 gates. The worst ratio is 199.0,
on a gate near (1116, 112) um whose input runs 196 ratio units on Metal4 before the
driver joins. Inside the SRAM outlines 836 gates were marked, the worst at 188.9 in
``u_llr_banks.u_bank2``, so the deck does read the memories' own gates.

.. list-table::
   :header-rows: 1

   * - Worst ratio
     - Gates
   * - 20 to 100
     - 10,536
   * - 100 to 180
     - 586
   * - 180 to 200
     - 84
   * - over 200
     - 0

The SRAM nets are clean because the kit's SRAM LEFs for this layout carry antenna
values: every input pin of ``RM_IHPSG13_2P_512x16_c2_bm_bist`` (184) and of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (284) has an ``ANTENNAGATEAREA`` of 0.20 to
1.43 um2, with its partial metal area and a maximum ratio. The router's antenna repair therefore
sees those nets without a run-time copy of the LEFs. In r13's flow it put 16 diodes
in at global routing, then 146 layer jumpers on 140 nets and 8 more diodes after
detailed routing, and the ECO's rerouting added 2 jumpers on one net. The final
layout holds 24 antenna cells. The router's own count and the stricter deck agree,
since no gate passes 200 and the worst is within 1% of it.

What stays open
---------------

- The router repairs each net to just under 200, so a later layout can cross the
  limit on the stricter deck. Up to 220 may stand. Above that the check fails and
  the repair needs a ratio margin. ``make antenna_strict`` is not yet part of
  ``make signoff`` or of CI.
- The extra rules were run once, on this layout only. Routine sign-off still runs
  with ``extra_rules = false``.
- Density was not checked, and the SRAMs stay black boxes for the drc check.
- ``make antenna_strict_failures`` shows the check pass at ratios 150 and 210 and
  fail at 400, on a missing GDS and on a wrong top cell.
