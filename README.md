# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block with eight SRAM macros on a fixed L-shaped outline, released in two speed
grades timed at the slow corner: 115 MHz (release 1.2) and 140 MHz (release 2.0).

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows release 2.0 with its eight SRAM macros, the standard cells coloured
by unit, the notch that the chip keeps for the correlator memories and the three pin
groups, as `make layout_image` draws it from the routed DEF.

## Targets and results

The 115 MHz figures are those of release 1.2 (commit 9a3acc7, run r36), and the
140 MHz figures those of release 2.0 (commit 4b4f5d5, run r39). Each comes from
`make signoff SIGNOFF_FLAGS=--record` in a clean clone and the release run on the
commit that adds the recorded figures. `doc/release_notes.rst` gives the figures of
every release.

| Target | Specification | 115 MHz grade (release 1.2, r36) | 140 MHz grade (release 2.0, r39) |
|---|---|---|---|
| clk period, slow corner | the grade's period | 8.695 ns (115 MHz) | 7.142 ns (140 MHz) |
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06) | 21.73 mW (clock 5.23, registers 10.15, SRAM 3.51, logic 2.84, leakage 0.06) |
| Setup slack, func, slow corner (0.26 ns uncertainty, 5% OCV) | at least 0 | +1.116 ns (typical +3.165, fast +3.659) | +0.372 ns (typical +1.750, fast +2.190) |
| Hold slack, all modes and corners | at least 0 | +0.050 ns (func and shift, fast) | +0.053 ns (func and shift, fast) |
| Output hold, fast corner | at least 0, the hold ECO aims at 0.15 ns | +0.155 ns (`hrdata[2]`) | +0.191 ns (`m_axis_tdata[7]`) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 30% of the period (2.61 ns at 8.695 ns, 2.143 ns at 7.142 ns) | 1.941 ns | 0.822 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 24 |
| Static IR drop, each rail | at most 3% | 0.031% VDD, 0.030% VSS | 0.342% VDD (at the clock root buffer), 0.042% VSS |
| Clock skew, port skew | within the specification's limits | 0.303, 0.102 ns | 0.271, 0.114 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2, LEF pin shapes equal release 1.1's | 4,227,080 um2, LEF pin shapes equal release 1.2's |
| Utilization over the L | 53% at the floorplan | 52.6%, 57.6% placed | 52.6%, 57.6% placed |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks |
| Scan chains | 8 | 8, two of 858 flops and six of 857, shift simulation passes | 8 of 857 flops, shift simulation passes |
| Cells | about 28,000 (estimate, 56,000 planned ceiling) | 31,403 after synthesis | 31,296 after synthesis |
| DRC, LVS | clean | 0 markers with the kit's main and extra rules (862), LVS clean | 0 markers with the kit's main and extra rules (862), LVS clean, stricter antenna deck 0 markers |
| Coverage | 90% of lines and branches | 99.2%, 97.6% | 99.2%, 97.6% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28, 18 (93.3%, 90%), with `--seed 2` 29, 20 | 28, 18 (93.3%, 90%) |
| Integration trial | every interface positive at both corners | passed, worst AHB-Lite hold +0.086 ns at the fast corner | passed at 140 MHz, worst AHB-Lite hold +0.123 ns at the fast corner |

## Status

Release 2.0 (commit 4b4f5d5) is signed off at 140 MHz. In run r39, `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 4819174 passed all 29 checks of the
sign-off command that applied, the kit's extra DRC rules included, and the project's own checks
passed on the same layout: stage balance, register fanout, scan shift through all
eight chains on the simulator with the kit's cell models, the four-state run, the
clock report and the stricter antenna deck. The release run on commit 4b4f5d5, which
adds only the recorded figures, passed under `--release`, and the integration trial
passed with the chip's clk at 140 MHz. Every target is met at 7.142 ns, and
`signoff/pending` is empty. Release 1.2 (commit 9a3acc7) stays the 115 MHz grade. Its
commit passes the lock check, since the locked limits and testbench equal its own, and
its period is the longest that the limits admit. Later commits add records and
documents only. The test command, `.ci/run`, passed on a clean clone of commit
9236dbc, which holds these documents, with an empty environment apart from PATH in
608 s.

What is noticed and left open, each with its record:

- The worst static drop on VDD (0.342%, 4.1 mV) sits at the clock tree's root buffer,
  between two TopMetal1 straps. It is ten times release 1.2's and a tenth of the
  block's share of the limit (r39).
- The global router's overflow at the notch corner moves by tens of tracks with any
  change of its layer settings, even on one placement, and the route now holds back
  less than the placer assumes. The released layout routed with no violation, but a
  changed netlist may need the corner looked at again (r38).
- The placer puts the intake south of `u_bank1` rather than against the notch, and
  the Viterbi core east of `u_check` and `u_trace` with lane logic between them, as
  in release 1.2. The specification's channel text describes the planned places.

- Four mutants of the sign-off's draw (9, 23, 108 and 110) and one of the second draw
  survive, and none changes an output for an input that the specification defines.
  `make mutant_proofs` proves this for 23, 108 and 110 (r32). Mutant 9 changes only
  the length of a frame type that never reaches the Viterbi core (r31), and the second
  draw's survivor, bank 3's read flag left without reset, is argued by reasoning only
  (r35).
- The gating proof covers all 12 units only with the scan controls at 0 and both
  designs starting from zeros, and it composes the units by reading `nav_decoder.sv`
  and `control.sv`, not by a proof (r33).
- The decoded stream's timing check covers only frames that meet `m_axis_tready` high
  throughout, so the workload and `ldpc_stall` runs time none (r31).
- The hold ECO's 0.01 ns allowance for the budget reference register is a figure of
  this layout's clock tree, not a bound (r34).
- The sign-off's equivalence checks compare with `scan_en` at 0, and its RTL check
  rests some compare points on random cycles.
- A gate for each slot of the lanes' stage 3 edge FIFO, estimated at another 2.3 mW,
  was not built (r24, r28).
- The edge-fetch channel between the code memories holds almost no logic. Every
  placement region that kept the edge fetch there left more global-route overflow
  than the free placement (r18).
- The router's own check still shows 45 markers at the notch edge's pins. They come
  from the router counting the notch as an obstruction, and no rule of the kit is
  involved (r34).
- The interval between back-to-back L1C frames is set by the intake, about 1,100 to
  1,300 cycles more than the decode (the interface description's throughput section).
- The deinterleaver directions were not checked against the published signal
  definitions, which are not on the build machine.

## Documents

- `doc/specification.rst`: the design, its algorithms to the bit and the cycle, the
  floorplan and the clocking.
- `doc/interface.rst`: ports, frame words, registers, resets and throughput.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `doc/integration.rst`: what the chip team needs to place the block, with the pin
  table.
- `doc/release_notes.rst`: what each release changed and why, with its commit, run
  and figures.
- `views/`: the committed hand-off views (LEF, Liberty at both corners, SDC by mode
  and by corner, pin list), which the sign-off holds equal to a fresh build.
- `runs/`: a record of each run that decided something, `runs/runs.csv` with one
  line a run, and `runs/signoff.csv` with the recorded sign-off figures.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
with OpenROAD-flow-scripts, OpenROAD, KLayout and the IHP SG13G2 kit. `build/` is the
build folder. Each stage of the flow reruns when the content of its inputs or a
setting on its command line changes, as `tools/README.rst` describes.

| Command | What it does |
|---|---|
| `make ci` | the test command: period check, model self-tests, unit testbenches, mutant proofs, testbench, coverage, placement, floorplan check, equivalence, early sign-off, mutants |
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
| `make period_check` | the clock periods of `design.json` against the constraints, and the same check on a changed copy |
| `make path_classes` | the failing and near-failing setup paths by class at each corner, and the SRAM clock advance table, on a routed DEF with a sign-off run's parasitics |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
