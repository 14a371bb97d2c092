# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block of 31,403 cells and eight SRAM macros on a fixed L-shaped outline, timed at
115 MHz at the slow corner.

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows the layout of release 1.2 with its eight SRAM macros, the standard
cells coloured by unit, the notch that the chip keeps for the correlator memories,
and the three pin groups. `make layout_image` draws it from the routed DEF.

## Releases

| Release | Commit | Run | Power, workload | Setup slack | Hold slack | Sign-off |
|---|---|---|---|---|---|---|
| 1.0 | 961e9ed | r23 | 32.63 mW | +0.509 ns | +0.088 ns | SIGNOFF PASS, also under `--release` |
| 1.1 | 988055c | r29 | 18.09 mW | +1.116 ns | +0.050 ns | SIGNOFF PASS, also under `--release` |
| 1.2 | 9a3acc7 | r36 | 18.09 mW | +1.116 ns | +0.050 ns | SIGNOFF PASS with the kit's extra DRC rules, also under `--release` |

Release 1.0 was built in a clean clone of its commit, where `make signoff` ended
SIGNOFF PASS with the project's own checks passing, `make views` built and checked
the hand-off views, and `signoff run signoff/nav_decoder.toml --release`, which allows
nothing open, ended SIGNOFF PASS (r23). Release 1.1 was built by `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 9facd8a, which built and checked
the views on the way and ended SIGNOFF PASS with the own checks passing. Its commit,
988055c, adds only the recorded figures, and the release run passed on it in the same
clone (r29). Release 1.2 was built in the same way from commit 3e51242, and its commit
9a3acc7 adds the recorded figures (r36). The hand-off views of the latest release are
in `views/`; the GDS, netlist and SPEF are built by `make views`. Releases 1.0 and 1.1
stay buildable from their commits.

Release 1.2 has the RTL, outline, pins and figures of release 1.1, and closes what
release 1.1's record left open:

- The testbench, no longer locked, drives the cases that the surviving mutants showed
  undriven. The `clk_reset` run resets the clk domain in the middle of eight Viterbi
  tracebacks, and every run times each decoded frame from header to status against
  the figure that the interface description now gives (33 cycles a data word, 931
  cycles for an L1C frame). Four runs were extended for the gaps that a second draw
  (`--seed 2`) found: a reset during an ERROR response, continuation flags on every
  frame type, a last beat without `tlast`, counters past 1,024 and a settings write
  behind a copy in flight (r31, r35). The mutant score rose from 86.7% to 93.3%, and
  the second draw's from 73.3% to 96.7%, with no fault found in the RTL.
- Four mutants survive, none of which changes an output for an input that the
  specification defines. `make mutant_proofs` proves this for three of them (r32).
- `make gating_proof` proves, unit by unit, that the gated RTL equals release 1.0's in
  every port and register bit, with each clock gate read as an enable in both
  designs. All 12 units are proved, the top-level unit on two properties, of the
  intake and of the idle output stream, that are proved beside it (r33).
- The sign-off reads the layout against the kit's extra DRC rules too, which pass
  (r34, r36). The release run leaves them out, as the command does for a block of
  over 10,000 cells.
- The router's 90 markers at the notch edge were traced to the router counting the
  notch as an obstruction. No rule of the kit is broken, and the chip's router enters
  all 45 pins from the notch in the integration trial (r34).
- The hold ECO pads output ports 0.01 ns above 0.15 ns, since its two-corner session
  picks another budget reference register than sign-off does at the fast corner. The
  worst output hold at the fast corner is now +0.155 ns, from +0.148 ns (r34).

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

The figures of release 1.2 come from run r36 (`runs/r36_release_1_2.rst`): `make
signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 3e51242, then the
release run on commit 9a3acc7, which holds the recorded figures. The views were
placed and routed in a stand-in chip in the same run. Release 1.1's come from run
r29.

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW | 18.09 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06) |
| Setup slack, func, slow corner (8.695 ns, 0.26 ns uncertainty, 5% OCV) | at least 0 | +1.116 ns | +1.116 ns (typical +3.165, fast +3.659) |
| Hold slack, all modes and corners | at least 0 | +0.050 ns | +0.050 ns (func and shift, fast) |
| Output hold, fast corner | at least 0; the hold ECO aims at 0.15 ns | +0.148 ns | +0.155 ns (`hrdata[2]`) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 2.61 ns | 1.941 ns | 1.941 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 24 |
| Static IR drop, each rail | at most 3% | 0.031%, 0.030% | 0.031% VDD, 0.030% VSS, fed at the chip straps' crossings |
| Clock skew, port skew | within the specification's limits | 0.303, 0.102 ns | 0.303, 0.102 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2 | 4,227,080 um2, LEF pin shapes equal release 1.1's |
| Utilization over the L | 53% at the floorplan | 52.6%, 57.6% placed | 52.6%, 57.6% placed |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks |
| Scan chains | 8 | 8, shift simulation passes | 8, two of 858 flops and six of 857, shift simulation passes |
| Cells | about 28,000 (estimate; 56,000 planned ceiling) | 31,403 | 31,403 after synthesis |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 0 markers with the kit's main and extra rules (862), LVS clean, stricter antenna deck 0 markers |
| Coverage | 90% of lines and branches | 99.2%, 97.6% | 99.2%, 97.6% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26, 18 (86.7%, 90%) | 28, 18 (93.3%, 90%); with `--seed 2` 29, 20 |
| Integration trial | every interface positive at both corners | passed (r30) | passed, worst AHB-Lite hold +0.086 ns at the fast corner |

Release 1.0's figures are in run r23 and in `runs/r29_release_1_1.rst`, which sets them
beside release 1.1's.

## Status

Release 2.0, the 140 MHz grade, is in progress on this branch. The constraints and
`design.json` give the clk period as 7.142 ns, and the layout built from them is not
yet signed off. Run r37 timed release 1.2's layout at 7.142 ns before any change. The
signed-off design is release 1.2 (commit 9a3acc7), the 115 MHz grade, whose status
follows.

Release 1.2 is signed off. In run r36, `make signoff` in a clean clone of commit 3e51242 passed every
check of the sign-off command, the kit's extra DRC rules included, and the project's
own checks passed on the same layout: stage balance, register fanout, scan shift
through all eight chains on the simulator with the kit's cell models, the four-state
run, the clock report and the stricter antenna deck. The release run on commit
9a3acc7, which adds only the recorded figures, passed under `--release`, and the
integration trial of the views passed. `signoff/pending` is empty, and every target
of releases 1.0 and 1.1 is still met. Later commits add the gating proof's scripts and
make targets, records and documents, and export the flow's and kit's folders to the
flow's own make (221dfde); none changes the layout or an input of the sign-off. The
test command, `.ci/run`, passed on a clean clone of commit 221dfde with an empty
environment apart from PATH, and so with no HOME, in 581 s, the mutant proofs
included.

What is noticed and left open, each with its record:

- Four mutants of the sign-off's draw survive, 9, 23, 108 and 110, and one of the
  second draw (r35). Each changes no output for an input that the specification
  defines, so no test can catch it. Mutant 9 changes the length of a frame type that
  never reaches the Viterbi core (r31). Mutant 23 needs a decode started while the
  core is busy, 108 forces a term that is read only when it is already 1, and 110
  needs an idle step inside a row, whose result is undefined; `make mutant_proofs`
  proves these three on copies of the RTL (r32). The second draw's survivor, bank 3's
  read flag left without reset, is argued by reasoning only. The sign-off's own proofs
  leave all of them undecided.
- The formal proof that the gated RTL equals release 1.0's covers all 12 units (r33),
  but only with the scan controls at 0 and both designs starting from zeros. It
  composes the units by reading `nav_decoder.sv` and `control.sv`, not by a proof.
- The decoded stream's timing check covers the frames that meet `m_axis_tready` high
  throughout. The workload and `ldpc_stall` runs drop ready in every frame, so they
  time none (r31).
- The hold ECO's 0.01 ns allowance for the budget reference register is a figure of
  this layout's clock tree, not a bound (r34).
- The sign-off's equivalence checks compare with `scan_en` at 0, and its RTL check
  rests some compare points on random cycles.
- A gate for each slot of the lanes' stage 3 edge FIFO, estimated at another 2.3 mW,
  was not built (r24, r28).
- The global route has little margin at the notch corner: three netlists of this
  release left 1 to 876 tracks of overflow before the layer adjustments were changed
  (r28).
- The edge-fetch channel between the code memories holds almost no logic. Every
  placement region that kept the edge fetch there left more global-route overflow
  than the free placement (r18).
- The router's own check still shows its 45 markers at the notch edge's pins (90 in the
  flow's report, which lists each twice). They come from the router counting the
  notch as an obstruction, and no rule of the kit is involved (r34).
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
| `make ci` | the test command: model self-tests, unit testbenches, mutant proofs, testbench, coverage, placement, floorplan check, equivalence, early sign-off, mutants |
| `make unit_tests` | the unit testbenches of the datapath and the Viterbi core on the simulator, also run by `make ci` |
| `make eco` | synthesis to the routed, hold-repaired layout and its GDS |
| `make signoff` | the layout rebuilt through the ECO, its views, the whole sign-off on it, then the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes options to the sign-off |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, and their checks; `make update_views` copies them into `views/` |
| `make stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict` | the project's own checks on the routed layout |
| `make check_floorplan check_floorplan_faults` | the floorplan and scan check, and the same check on a layout with planted faults |
| `make gating_proof gating_proof_fault` | the formal proof, unit by unit, that the gated RTL equals release 1.0's, and the same proofs on six planted faults |
| `make router_markers` | the router's own check of the final layout, with the L outline and with its bounding box |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
