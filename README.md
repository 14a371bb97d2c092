# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block of 32,583 cells and eight SRAM macros on a fixed L-shaped outline, timed at
115 MHz at the slow corner.

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows the release layout with its eight SRAM macros, the standard cells
coloured by unit, the notch that the chip keeps for the correlator memories, and the
three pin groups. `make layout_image` draws it from the routed DEF.

## Release 1.0

Release 1.0 is commit 961e9ed. In a clean clone of it, `make signoff` ended SIGNOFF
PASS with the project's own checks passing, `make views` built and checked the
hand-off views, and `signoff run signoff/nav_decoder.toml --release`, which allows
nothing open, ended SIGNOFF PASS (run r23, `runs/r23_release_1_0.rst`). The hand-off
views of the release are in `views/`; the GDS, netlist and SPEF are built by `make
views`.

## Targets and results

All figures come from run r20 (`runs/r20_make_signoff.rst`), `make signoff` in a
clean clone of commit dd33a3f, and the release run r23 on commit 961e9ed, which
rebuilt the same layout and gave the same figures. The kit's extra DRC rules and the
stricter antenna deck ran on the same layout in run r21, and the views were placed
and routed in a stand-in chip in run r22.

| Target | Specification | Result |
|---|---|---|
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` (31 passed) |
| Setup slack, func, slow corner (8.695 ns, 0.26 ns uncertainty, 5% OCV) | at least 0 | +0.509 ns (typical +2.798, fast +3.465) |
| Hold slack, all modes and corners | at least 0 | +0.088 ns (func and shift, fast) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 2.61 ns | 1.491 ns |
| Datapath register fanout, routed | at most 24 loads | 24 |
| Static IR drop, each rail | at most 3% | 0.070% VDD, 0.045% VSS, fed at the chip straps' crossings |
| Outline | L, 1.6:1 box, 30% notch, at most 4,227,100 um2 | 2,600.64 x 1,625.40 um, 4,227,080 um2, fixed |
| Utilization over the L | 53% at the floorplan | 53.0% at the floorplan, 58.0% placed |
| Global routing | no overflow before detailed routing | 0 tracks |
| Scan chains | 8 | 8, seven of 858 flops and one of 857, shift simulation passes |
| Cells | about 28,000 (estimate; 56,000 planned ceiling) | 32,583 after synthesis |
| DRC, LVS | clean | 0 markers with the kit's extra rules, LVS clean, stricter antenna deck 0 markers |

## Status

Signed off. `make signoff` of run r20 and of the release run r23 passed every check
of the sign-off command (r20's LVS after a rerun, see its record), and the project's
own checks passed on the same layout: stage balance, register fanout, scan shift
through all eight chains on the simulator with the kit's cell models, the four-state
run, the floorplan and scan check, the clock report and the stricter antenna deck.
`signoff/pending` is empty. Since release 1.0 the later commits change only records
and documents.

What is noticed and left open, each with its record:

- Setup margin is +0.509 ns, down from +0.864 ns before the floorplan change. The
  worst path is the AHB-Lite input path into the read-data register, where hold
  padding for the fast corner puts about 3.5 ns of delay cells on an 8.37 ns budget
  (r20).
- The edge-fetch channel between the code memories holds almost no logic (5.5%).
  Every placement region that kept the edge fetch there or near the lanes left more
  global-route overflow than the free placement (r18).
- In a chip that derates the block, hold at the block's outputs reads up to 0.143 ns
  (decoded stream), 0.259 ns (AHB-Lite) and 0.365 ns (scan) less than the block's
  own sign-off, still positive in the trial (r22 and the integration notes).
- Four mutants survive (r16): one equivalent for every legal input, two open and one
  not proved. The equivalence checks compare with scan_en at 0, and the RTL check
  rests 11 of 22,530 compare points on random cycles.
- The interval between back-to-back L1C frames is set by the intake, about 1,100 to
  1,300 cycles more than the decode (the interface description's throughput
  section).
- The deinterleaver directions were not checked against the published signal
  definitions, which are not on this machine.

## Documents

- `doc/specification.rst`: the design, its algorithms to the bit and the cycle, the
  floorplan and the clocking.
- `doc/interface.rst`: ports, frame words, registers, resets and throughput.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `doc/integration.rst`: what the chip team needs to place the block, with the pin
  table.
- `views/`: the committed hand-off views (LEF, Liberty at both corners, SDC by mode
  and by corner, pin list), which the sign-off holds equal to a fresh build.
- `runs/`: a record of each run that decided something, `runs/runs.csv` with one
  line a run, and `runs/signoff.csv` with the recorded sign-off figures.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
with OpenROAD-flow-scripts, OpenROAD, KLayout and the IHP SG13G2 kit. `build/` is the
build folder.

Each stage of the flow reruns when the content of its RTL, constraints or scripts
changes, or a setting on its command line such as `THREADS`, and not when only their
dates change. A fresh checkout of the same commit over a kept build folder therefore
rebuilds nothing, and a changed flow script reruns its own stage and the stages after
it. `tools/README.rst` says how the stages are keyed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, unit testbenches, testbench, coverage, placement, floorplan check, equivalence, early sign-off, mutants |
| `make unit_tests` | the unit testbenches of the datapath and the Viterbi core on the simulator, also run by `make ci` |
| `make eco` | synthesis to the routed, hold-repaired layout and its GDS |
| `make signoff` | the layout rebuilt through the ECO, its views, the whole sign-off on it, then the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes options to the sign-off |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, and their checks; `make update_views` copies them into `views/` |
| `make stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict` | the project's own checks on the routed layout |
| `make check_floorplan check_floorplan_faults` | the floorplan and scan check, and the same check on a layout with planted faults |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
