r21: whole sign-off with the kit's extra DRC rules, and the stricter antennas
=============================================================================

Run r15 ran both decks on r13's layout. This run repeats them on the closed layout of
run r18, whose routed DEF equals that of run r20's clean clone (commit dd33a3f) line
for line apart from the date.

The whole sign-off ran from the repository's root at commit dd33a3f with a
copy of ``signoff/nav_decoder.toml`` outside the repository that differs only in
``[decks] extra_rules = true``, ``name = "nav_decoder"`` and the synthesized netlist's
path (that of the build):

.. code-block:: sh

   signoff run COPY.toml -D layout=BUILD/eco --out OUT -j 4

The stricter antenna deck ran in run r20's clone with ``make antenna_strict
THREADS=4`` on the hold ECO's GDS.

Results
-------

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 3600 s
           ran 862 KLayout rules
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nav_decoder: 31 passed; not applicable: frozen, levels, faults

   Antenna strict: deck finished in 1174 s with status 0
   Antenna strict: 0 markers on 0 gates over the limit of 200
   Antenna strict: PASS, every marker at a ratio of 220 or less

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers, r13's layout (r15)
     - Markers, r18's layout
   * - Stricter antenna deck
     - 31
     - 0
     - 0
   * - Kit's main rules
     - 590
     - 0
     - 0
   * - Kit's extra rules (latch-up and the maximal set)
     - 272
     - 0
     - 0

The whole run took 60 minutes on four cores, of which the drc check took all but the
last minute, and every other check passed with the figures of run r20. Its timing
reports equal run r20's line for line, so the worst paths are those that r20's record
lists. With no marker on either deck, no fix was needed.

Not checked
-----------

The SRAMs are black boxes to both decks. Density was not checked, because the block
is not filled; fill and density are the chip's (see the integration notes). The
stricter deck's margin was not measured again with a lowered limit, as r15 did on
r13's layout (worst ratio 199.0 there).
