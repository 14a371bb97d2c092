r40: spare cells in the 7.142 ns layout
=======================================

This run adds spare cells to release 2.0's design for later metal-only changes, with
no change of RTL, macro, pin or period. Every layout below was built with
``make eco THREADS=8`` (or ``make grt`` for those that stopped at the global route
check) from the same synthesized netlist as release 2.0 (31,304 cells). The final
layout is commit e878428 with the tools and report commits 02fbe2c and b29ea00.

Release 2.0's unit map
----------------------

``make unit_map`` on release 2.0's routed DEF gave the medians of the registers of
the units that change most often, where the extra groups stand:

.. code-block:: text

   Unit                                 Registers  Median x  Median y
   u_control                                  573    2119.4     689.9
   u_frame_control                            109    2189.0     296.7
   u_output_stream                            232    2156.2     185.2
   u_intake                                   309     521.5     655.8

The settings take them as (2,150, 650), (2,150, 300), (2,150, 185) and (516, 658) um,
the control unit's between its median and that of the AHB-Lite slave's registers
(2,156, 601).

Global route at the notch corner
--------------------------------

The first layout placed the groups on the staggered pattern with no keep-out, and the
global route check stopped it:

.. code-block:: text

   Global route check: 53 tracks of overflow on 52 gcell edges after rerouting round 5
   [ERROR FLW-0932] Global route check: 53 tracks of overflow left on 52 gcell edges

Most of the overflow (46 of 53 tracks, Metal3, horizontal) lay in the three-row strip
between ``u_trace``'s halo and the notch edge, from x = 1,130 to 1,252 um, where group
g21 stood. The strip carries the wires from the notch corner eastwards, among them the
code access unit's read and write data between the code memories and the AHB-Lite
side. The rest lay in the column beside the upper banks at (950, 1,036 to 1,051) um,
next to another group. Each row below is a whole run to the global route, on the
settings of the row above plus its change.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Where
   * - a
     - pattern only
     - 53
     - strip above ``u_trace`` (g21 in it), column
   * - b
     - groups kept out of the column (y 741 to 1,100 um) and the strip to x = 1,400 um
     - 5
     - notch's inner corner, column at y = 1,036 to 1,058 um
   * - c
     - column keep-out from y = 650 um, gap between the upper banks and ``u_code0``
       kept out
     - 4
     - inner corner, column
   * - d
     - corridor below the inner corner kept out, column to y = 1,150 um
     - 14
     - west end of the strip (x = 1,130 to 1,144 um), no group near
   * - e
     - strip above ``u_trace`` held to 30% density for 250 um east of the corner
     - 2
     - inner corner (Metal4, capacity 10), column at (914, 1,029)
   * - f
     - notch zone 300 um tall instead of 220 um
     - 0, tightest area 103%
     - none
   * - g
     - as f, gap between the banks and ``u_code0`` open to groups
     - 1
     - column at (1,030, 1,102), the zone's new top edge
   * - h
     - as f, only the gap's east end (from x = 700 um) kept out
     - 0, tightest area 109%
     - none
   * - i
     - as f, the gap kept out from x = 600 um
     - 0, tightest area 96%
     - none

From a to d the overflow moved with each keep-out and never went, and in d it stood
where no group was. What stayed was a pile-up of cells just above the notch zone's top
edge, 220 um above the corner, where the column's tightest area sat at 113 to 117% of
the detailed router's capacity in runs a, c, d and e. Extending the zone to 300 um (f) moved that edge above the narrowest part
of the column. The remaining overflow at the inner corner is on a gcell whose vertical
capacity the via stacks of the VSS TopMetal1 strap at x = 1,030.68 um halve. Run e's
strip zone lowered the strip's overflow from 14 tracks to none.

Run f left the code memories' read registers in the gap between the upper banks and
``u_code0`` (x = 204 to 650 um, y = 990 to 1,005 um) 352 to 374 um from the nearest
spares. Run i left them 301 to 344 um away. Run h puts two groups in the gap, at x =
309 and 657 um, the eastern one 164 um west of the column's keep-out. It is kept.

Names
-----

A trial sign-off on run f's layout (``--only`` the netlist, timing and layout groups,
its own ``--out``) stopped every check that reads the final netlist:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../final.v:135052: ERROR: Cannot add cell `\spare_g01_tie0'
           because a signal with the same name was already created at .../final.v:32560.7-32560.21!

Each tie net had the name of its tie cell. The nets are now named after their cell
with ``_low`` (``spare_g01_tie0_low``). On run h's layout the same trial passed
structure, crossings, equiv, gatesim, power, grid, macros, corners and parasitics, and
constrained, clocks, electrical and slack had passed on run f's: the spare
flip-flops, whose clock is tied low, leave no unconstrained endpoint.

Run h
-----

.. code-block:: text

   Global route check: 0 tracks of overflow on 0 gcell edges after the incremental routes
   [INFO GRT-9011] Tightest area (921.6, 1108.8) (950.4, 1137.6) um: 109% of what detailed routing can fill
   ECO: after, func, slow: hold WNS 0.234 ns, TNS 0.000 ns; setup WNS 0.380 ns
   ECO: after, func, fast: hold WNS 0.051 ns, TNS 0.000 ns; setup WNS 2.165 ns
   ECO: after, shift, fast: hold WNS 0.049 ns, TNS 0.000 ns; setup WNS 18.793 ns
   Spare cells: PASS

``make spare_report`` on the routed layout found 36 groups of the planned mix, 612
spares and 180 tie cells, all fixed, every input on its own group's tie nets and no
spare output loaded. The farthest register from a spare of each type lies 279.1 um
(flip-flop) to 307.1 um (NAND2) away, against the bound of 320 um; a bound of 300 um,
which the first settings held, was missed by these edge registers of the lane channel
and the path metric store. The placed layout gives the same figures.

A second build of the same commit from the place stage gave a routed DEF and GDS with
the same SHA-256 sums (``30ba1513...`` and ``303c6905...``).

Frozen check on release 2.0
---------------------------

The entry that the integration notes give for a metal-only change was run on release
2.0's layout, from a configuration outside the repository that includes
``signoff/nav_decoder.toml``, with that layout's ``6_1_fill.def`` as the start and its
``6_final.def`` as the final layout, ``--only frozen`` and its own ``--out``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 94 s

On copies of the DEF it failed for a shortened Metal1 supply rail and for a moved Via1
via (both on ``layer/Metal1``), passed a moved Metal3 wire, and passed the moved via
once its net stood in ``except``. The command cannot read the flow's ``.odb`` start
(schema revision 0.139 against 0.129), and it refuses a start that is the final layout
itself.

Not run here: detailed routing of runs b to g and i, DRC and LVS (in the release
run), and any real change through the spares.
