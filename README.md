# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block with eight SRAM macros on a fixed L-shaped outline, released in two speed
grades timed at the slow corner: 115 MHz (release 1.2) and 140 MHz (release 2.1, which
is release 2.0 with spare cells for metal-only changes).

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows release 2.1 with its eight SRAM macros, the standard cells coloured
by unit, the notch that the chip keeps for the correlator memories and the three pin
groups, as `make layout_image` draws it from the routed DEF.

## Targets and results

The 115 MHz figures are those of release 1.2 (commit 9a3acc7, run r36), and the
140 MHz figures those of release 2.1 (commit 87adc56, run r41). Each comes from
`make signoff SIGNOFF_FLAGS=--record` in a clean clone and the release run on the
commit that adds the recorded figures. `doc/release_notes.rst` gives the figures of
every release, release 2.0's among them.

| Target | Specification | 115 MHz grade (release 1.2, r36) | 140 MHz grade (release 2.1, r41) |
|---|---|---|---|
| clk period, slow corner | the grade's period | 8.695 ns (115 MHz) | 7.142 ns (140 MHz) |
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06) | 21.85 mW (clock 5.32, registers 10.19, SRAM 3.51, logic 2.83, leakage 0.06, of which the spares 0.00015) |
| Setup slack, func, slow corner (0.26 ns uncertainty, 5% OCV) | at least 0 | +1.116 ns (typical +3.165, fast +3.659) | +0.389 ns (typical +1.702, fast +2.165) |
| Hold slack, all modes and corners | at least 0 | +0.050 ns (func and shift, fast) | +0.049 ns (shift, fast) |
| Output hold, fast corner | at least 0, the hold ECO aims at 0.15 ns | +0.155 ns (`hrdata[2]`) | +0.202 ns (`hreadyout`) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 30% of the period (2.61 ns at 8.695 ns, 2.143 ns at 7.142 ns) | 1.941 ns | 0.860 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 24 |
| Static IR drop, each rail | at most 3% | 0.031% VDD, 0.030% VSS | 0.066% VDD, 0.044% VSS |
| Clock skew, port skew | within the specification's limits | 0.303, 0.102 ns | 0.235, 0.074 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2, LEF pin shapes equal release 1.1's | 4,227,080 um2, LEF pin shapes equal release 2.0's |
| Utilization over the L | 53% at the floorplan | 52.6%, 57.6% placed | 52.6%, 58.0% placed (57.6% in release 2.0) |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks, tightest area at the notch corner 109% |
| Scan chains | 8 | 8, two of 858 flops and six of 857, shift simulation passes | 8 of 857 flops, shift simulation passes, spare flip-flops off the chains |
| Cells | about 28,000 (estimate, 56,000 planned ceiling) | 31,403 after synthesis | 31,296 after synthesis, 39,736 placed |
| Spare cells | about 2% of the cells, in groups of one mix, every register within the stated distance, no input floating | none | 612 spares (2.0%) and 180 tie cells in 36 groups; farthest register 307.1 um from a spare of some type, bound 320 um; `make spare_report` passes |
| DRC, LVS | clean | 0 markers with the kit's main and extra rules (862), LVS clean | 0 markers with the kit's main and extra rules (862), LVS clean, stricter antenna deck 0 markers |
| Coverage | 90% of lines and branches | 99.2%, 97.6% | 99.2%, 97.6% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28, 18 (93.3%, 90%), with `--seed 2` 29, 20 | 28, 18 (93.3%, 90%) |
| Integration trial | every interface positive at both corners | passed, worst AHB-Lite hold +0.086 ns at the fast corner | passed at 140 MHz, worst AHB-Lite hold +0.135 ns at the fast corner |

## Status

Release 2.1 (commit 87adc56) is signed off at 140 MHz. It is release 2.0
(commit 4b4f5d5, run r39) with 612 spare cells and 180 tie cells in 36 fixed groups,
placed before global placement and tied off, so that a fault found after tape-out can
be fixed in metal and vias alone (the specification's Spare cells section and the
integration notes' Metal-only changes section). Its RTL, testbench, pins, outline and
period are release 2.0's. In run r41, `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of commit 819babb passed all 30 checks of the sign-off command that
applied, the lock and the kit's extra DRC rules included, and the project's own checks
passed on the same layout: stage balance, register fanout, scan shift through all
eight chains, the four-state run, the clock report, the stricter antenna deck and the
spare-cell report. The release run on commit 87adc56, which adds the recorded figures
and the documents, passed all 31 checks under `--release`, and the integration trial
passed with the chip's clk at 140 MHz. Later commits add records only. The release's routed DEF and GDS rebuild with the
SHA-256 sums that run r41 gives, which identify the start database of a metal-only
change. Every target is met at 7.142 ns, and `signoff/pending` is empty.

Releases 1.2 (commit 9a3acc7, 115 MHz) and 2.0 stay buildable and signable from their
commits, whose limits and testbench equal the locked ones (`signoff lock` passes on
both). The test command, `.ci/run`, passed on a clean clone of commit 87adc56 with an
empty environment apart from PATH in 653 s.

What is noticed and left open, each with its record:

- The spare-cell bound is 320 um from each register to a spare of each type, not the
  250 um first aimed at. With about 2% of the cells in groups of one mix, the pattern
  reaches every register within 286 um of a group's centre, and 250 um would need
  about 45 groups of 14 cells (r40). A one-size gate drives a wire at the bound in
  about 0.35 ns at the slow corner, so a change through a spare needs about 0.7 ns of
  slack for its two wires.
- No group stands in the column beside the upper banks near the notch corner, the
  corridor below the corner or the strip above `u_trace`, where groups left
  global-route overflow. The corner's overflow moved by 1 to 53 tracks with the
  groups' places until the notch zone was made taller (r40), and a changed netlist
  may need the corner looked at again.
- The trial metal-only change (`make metal_change_trial`) was checked by the frozen,
  routing and antenna checks only; no real change has been made, and no timing, DRC
  or LVS was run on a changed layout (r41). A spare flip-flop taken into use stays off
  the scan chains unless the change stitches it in.
- In release 2.0 the worst VDD drop (4.1 mV) sat at the clock root buffer between two
  TopMetal1 straps. In release 2.1 the root sees 0.32 mV and the block's worst is
  0.79 mV at another clock buffer; the root was not moved (r41).
- The placer puts the intake south of `u_bank1` and the Viterbi core's path metric
  store east of `u_check` and `u_trace`, not where the floorplan's plan put them. The
  specification now describes the placement as built (its Channels section).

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
| `make ci` | the test command: period check, model self-tests, unit testbenches, mutant proofs, testbench, coverage, placement, floorplan check, spare-cell report and its failing case, equivalence, early sign-off, mutants |
| `make unit_tests` | the unit testbenches of the datapath and the Viterbi core on the simulator, also run by `make ci` |
| `make eco` | synthesis to the routed, hold-repaired layout and its GDS |
| `make signoff` | the layout rebuilt through the ECO, its views, the whole sign-off on it, then the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes options to the sign-off |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, and their checks; `make update_views` copies them into `views/` |
| `make stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict spare_report` | the project's own checks on the routed layout |
| `make spare_report spare_report_fault` | the spare cells of a layout against the plan in `flow/config.mk`, and the same report on a copy with a group taken out and an input left open, which must fail |
| `make metal_change_trial` | a trial metal-only change through two spare cells on the routed database, checked by the sign-off's frozen, routing and antenna checks |
| `make unit_map` | each unit's register count, median place and spread in a DEF |
| `make check_floorplan check_floorplan_faults` | the floorplan and scan check, and the same check on a layout with planted faults |
| `make gating_proof gating_proof_fault` | the formal proof, unit by unit, that the gated RTL equals release 1.0's, and the same proofs on six planted faults |
| `make router_markers` | the router's own check of the final layout, with the L outline and with its bounding box |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
| `make period_check` | the clock periods of `design.json` against the constraints, and the same check on a changed copy |
| `make path_classes` | the failing and near-failing setup paths by class at each corner, and the SRAM clock advance table, on a routed DEF with a sign-off run's parasitics |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
