# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block of 31,403 cells and eight SRAM macros on a fixed L-shaped outline, timed at
115 MHz at the slow corner.

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows the layout of release 1.1 with its eight SRAM macros, the standard
cells coloured by unit, the notch that the chip keeps for the correlator memories,
and the three pin groups. `make layout_image` draws it from the routed DEF.

## Releases

| Release | Commit | Run | Power, workload | Setup slack | Hold slack | Sign-off |
|---|---|---|---|---|---|---|
| 1.0 | 961e9ed | r23 | 32.63 mW | +0.509 ns | +0.088 ns | SIGNOFF PASS, also under `--release` |
| 1.1 | 988055c | r29 | 18.09 mW | +1.116 ns | +0.050 ns | SIGNOFF PASS, also under `--release` |

Release 1.0 was built in a clean clone of its commit, where `make signoff` ended
SIGNOFF PASS with the project's own checks passing, `make views` built and checked
the hand-off views, and `signoff run signoff/nav_decoder.toml --release`, which allows
nothing open, ended SIGNOFF PASS (r23). Release 1.1 was built by `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 9facd8a, which built and checked
the views on the way and ended SIGNOFF PASS with the own checks passing. Its commit,
988055c, adds only the recorded figures, and the release run passed on it in the same
clone (r29). The hand-off views of the latest release are in
`views/`; the GDS, netlist and SPEF are built by `make views`. Release 1.0 stays
buildable from its commit.

Release 1.1 has the function, outline and pins of release 1.0 at 45% less power:

- 34 more clock gates, 71 in all, stop 2,411 registers that hold their value for long
  spans of the workload, with enables that the units already compute (the
  specification's Clock gating section; runs r24 and r28). A register comparison
  with release 1.0's RTL through every testbench run found no difference.
- The clock tree was rebuilt without the fixed repeater distance that had made it 35
  levels deep: 1,330 cells instead of 2,253, 9 levels, a tree of its own for the SRAM
  clock pins, and the gates placed at their registers (r25).
- The hold ECO pads each endpoint on its own branch, for the check that asks for it,
  and output ports to 0.15 ns. The AHB-Lite input path that set release 1.0's setup
  slack gained 1.7 ns (r26, r30).
- Decap cells fill the free row space, about 2.17 nF (r27).
- The global router holds back less capacity on Metal2, Metal3 and Metal5, which
  the gated netlist needed at the notch corner (r28).
- Each flow stage reruns on its inputs' content, and CI runs the unit testbenches.

## Targets and results

The figures of release 1.1 come from run r29 (`runs/r29_release_1_1.rst`): `make
signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 9facd8a, then the
release run on commit 988055c, which holds the recorded figures. The views were
placed and routed in a stand-in chip in run r30.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW in release 1.1 | 32.63 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34) |
| Setup slack, func, slow corner (8.695 ns, 0.26 ns uncertainty, 5% OCV) | at least 0 | +0.509 ns | +1.116 ns (typical +3.165, fast +3.659) |
| Hold slack, all modes and corners | at least 0 | +0.088 ns | +0.050 ns (func and shift, fast) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 2.61 ns | 1.491 ns | 1.941 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 24 |
| Static IR drop, each rail | at most 3% | 0.070% | 0.031% VDD, 0.030% VSS, fed at the chip straps' crossings |
| Clock skew, port skew | within the specification's limits | 0.535, 0.273 ns | 0.303, 0.102 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2 | 4,227,080 um2, floorplan check against the fixed pin table, LEF pin shapes equal release 1.0's |
| Utilization over the L | 53% at the floorplan | 53.0%, 58.0% placed | 52.6%, 57.6% placed |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks |
| Scan chains | 8 | 8, shift simulation passes | 8, two of 858 flops and six of 857, shift simulation passes |
| Cells | about 28,000 (estimate; 56,000 planned ceiling) | 32,583 | 31,403 after synthesis |
| DRC, LVS | clean | clean, also with the kit's extra rules (r21) | 0 markers, LVS clean, stricter antenna deck 0 markers; extra rules not run |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.2%, 98.0%; 93.3%, 90% | 99.2%, 97.6%; 86.7%, 90% |

## Status

Signed off. In run r29, `make signoff` in a clean clone of commit 9facd8a passed every
check of the sign-off command, and the project's own checks passed on the same
layout: stage balance, register fanout, scan shift through all eight chains on the
simulator with the kit's cell models, the four-state run, the clock report and the
stricter antenna deck. The release run on commit 988055c, which adds only the
recorded figures, passed under `--release`. `signoff/pending` is empty. The power
target of release 1.1, at most 26.1 mW, is met with 18.09 mW, and every target of
release 1.0 is still met. The integration trial of the views passed (r30). Later
commits change only records and documents.

What is noticed and left open, each with its record:

- Six mutants survive, four of the 30 in the whole draw and two of the 20 in control
  logic (r29): four that run r16 already listed, a traceback flag left without reset
  and the LDPC core's first-iteration flag stuck at its start value. The testbench is
  locked, so no test was added for them. The equivalence checks compare with
  scan_en at 0, and the RTL check rests some compare points on random cycles.
- The formal proof that the gated RTL equals release 1.0's covers 10 of its 11 units
  (r33). The top-level unit, which holds the output stream and the event counters,
  stayed undecided, so for those two units the register comparison through the twelve
  testbench runs stands in for it (r28 and the specification's Clock gating section).
- A gate for each slot of the lanes' stage 3 edge FIFO, estimated at another 2.3 mW,
  was not built (r24, r28).
- The global route has little margin at the notch corner: three netlists of this
  release left 1 to 876 tracks of overflow before the layer adjustments were changed
  (r28).
- The edge-fetch channel between the code memories holds almost no logic. Every
  placement region that kept the edge fetch there left more global-route overflow
  than the free placement (r18).
- The router's own check shows 90 Metal3 markers at the notch edge's pins, which the
  sign-off's routing and DRC checks do not find (r05 onwards).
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
| `make gating_proof gating_proof_fault` | the formal proof, unit by unit, that the gated RTL equals release 1.0's, and the same proof on two planted wrong enables |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
