# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block with eight SRAM macros on a fixed L-shaped outline, released in two speed
grades timed at the slow corner: 115 MHz (release 1.2) and 140 MHz (release 3.0, a
new layout whose code accesses keep their data through a reset of either clock
domain).

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows release 3.0 with its eight SRAM macros, the standard cells coloured
by unit, the spare-cell groups, the notch that the chip keeps for the correlator
memories and the three pin groups, as `make layout_image` draws it from the routed
DEF.

## Targets and results

The 115 MHz figures are those of release 1.2 (commit 9a3acc7, run r36), and the
140 MHz figures those of release 3.0 (commit 34b38a9, run r47). Each comes from
`make signoff SIGNOFF_FLAGS=--record` in a clean clone and the release run on the
commit that adds the recorded figures. `doc/release_notes.rst` gives the figures of
every release, those of releases 2.0 to 2.2 among them.

| Target | Specification | 115 MHz grade (release 1.2, r36) | 140 MHz grade (release 3.0, r47) |
|---|---|---|---|
| clk period, slow corner | the grade's period | 8.695 ns (115 MHz) | 7.142 ns (140 MHz) |
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06) | 22.06 mW (clock 5.45, registers 10.21, SRAM 3.51, logic 2.89, leakage 0.06) |
| Setup slack, func, slow corner (0.26 ns uncertainty, 5% OCV) | at least 0 | +1.116 ns (typical +3.165, fast +3.659) | +0.113 ns (typical +1.497, fast +2.026) |
| Hold slack, all modes and corners | at least 0 | +0.050 ns (func and shift, fast) | +0.051 ns (func and shift, fast) |
| Output hold, fast corner | at least 0, the hold ECO aims at 0.15 ns | +0.155 ns (`hrdata[2]`) | +0.186 ns (`hrdata[14]`) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 30% of the period (2.61 ns at 8.695 ns, 2.143 ns at 7.142 ns) | 1.941 ns | 0.895 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 23 |
| Static IR drop, each rail | at most 3% | 0.031% VDD, 0.030% VSS | 0.044% VDD, 0.039% VSS |
| Clock skew, port skew | within the specification's limits | 0.303, 0.102 ns | 0.261, 0.125 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2, LEF pin shapes equal release 1.1's | 4,227,080 um2, LEF pin shapes equal release 2.2's |
| Utilization over the L | 53% at the floorplan | 52.6%, 57.6% placed | 52.6%, 58.4% placed |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks, after one round that padded 39 cells under a Metal2 edge one track over |
| Scan chains | 8 | 8, two of 858 flops and six of 857, shift simulation passes | 8, two of 864 flops and six of 863, shift simulation passes |
| Cells | about 28,000 (estimate, 56,000 planned ceiling) | 31,403 after synthesis | 31,533 after synthesis, 40,202 placed |
| Spare cells | about 2% of the cells, in groups of one mix, every register within the stated distance, no input floating | none | 612 spares and 180 tie cells in 36 groups, all free, farthest register 290.2 um from a free spare of its type (bound 320 um) |
| DRC, LVS | clean | 0 markers with the kit's main and extra rules (862), LVS clean | 0 markers with the kit's main and extra rules (862), LVS clean, stricter antenna deck 0 markers |
| Coverage | 90% of lines and branches | 99.2%, 97.6% | 99.4%, 97.9% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28, 18 (93.3%, 90%), with `--seed 2` 29, 20 | 28, 18 (93.3%, 90%) |
| Integration trial | every interface positive at both corners | passed, worst AHB-Lite hold +0.086 ns at the fast corner | passed at 140 MHz, worst AHB-Lite hold +0.162 ns at the fast corner |

## Status

Release 3.0 (commit 34b38a9) is signed off at 140 MHz. It
mends two faults of the code access crossing that every earlier release has (design
review rows A1 and A2):

- A code access that the clk domain refused and that `rst_n` cut while the refusal
  was on its way could end OKAY, because `rst_n` cleared the error flag while the
  hclk side still saw the acknowledge. A refused write then moved CODE_ADDRESS past a
  word that was never written. The flag now has no reset.
- `hresetn` cleared the access kind, code address and low word while the clk domain
  could still take the request, which could turn a write into a read of word 0 or,
  in silicon, write a word that software did not write. The clk domain now reads hold
  registers, loaded with the request and never reset. The registers that software
  reads keep their reset values.

The 46 hold flops need new base layers, so release 3.0 is a new layout of the RTL of
release 2.2 with the mend, on the same outline, pins, macro positions, spare-cell
plan and flow (run r47). Two new testbench runs cut code accesses with each reset
(`code_access_clk_reset`, `code_access_hclk_reset`) and fail on release 2.2's RTL,
and `make bench_access_release` adds a check of the fields that the clk domain takes
(run r46). The interface description states the outcome of an access that either
reset cuts.

In run r47, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
fc913e9 passed all 30 checks of the sign-off command that applied, the kit's
extra DRC rules and both equivalence checks included, and the project's own checks
passed on the same layout: stage balance, register fanout, scan shift through all
eight chains, the four-state run, the clock report, the stricter antenna deck and the
spare-cell report. The release run on commit 34b38a9, which adds the recorded figures
and the documents, passed all 31 checks under `--release`, and the integration trial
passed with the chip's clk at 140 MHz. `make gating_proof` proved all 15 units
and properties against release 1.0 with the saturating counters and the access
crossing applied as patches, and `make release_compare` found every register equal
in every run (r46). Every target is met at 7.142 ns, and `signoff/pending` is empty.

Release 2.2 (commit 897f343, run r45), a metal-only change of release 2.1, and the
115 MHz grade, release 1.2, keep both faults, and release 1.2 keeps wrapping
counters. Bringing the mend to the 115 MHz grade takes a new layout of the current
RTL at 8.695 ns, which was not made. The stages that made release 2.2 from release
2.1 (`make start_layout`, `make change` and their checks) stay in its commit.

Releases 1.2 (commit 9a3acc7), 2.0 (4b4f5d5), 2.1 (87adc56) and 2.2 (897f343) stay
buildable and signable from their commits (runs r43 and r45). The test command,
`.ci/run`, passed on a clean clone of commit 34b38a9 with an empty environment apart
from PATH in 961 s (and on 87d2be0 in 875 s). Later commits change records, documents
and a test configuration that CI does not run. It needs a clone with the repository's history, since
`make bench_counters_release` and `make bench_access_release` take older RTL from git.

What is noticed and left open, each with its record:

- Setup slack at the slow corner fell from +0.389 ns (release 2.2) to +0.113 ns. The
  worst path runs from the Viterbi core's issue counter into its branch-metric table
  through one-size gates that drive 130 to 160 fF of wire, where the new placement
  spread the core's logic. No repair was tried, since the target is met (r47).
- The check of the fields that the clk domain takes reaches inside the design, which
  the sign-off's testbench does not allow, so it runs only in
  `make bench_access_release` and CI (r46).
- The reset cuts use fixed offsets and one pair of clock periods (7.142 and
  16.666 ns), `rst_n` is always released on a clk edge, and the runs' count of cuts
  before the take can be one edge off where the two clock edges nearly meet (r46).
- An access that `rst_n` cuts after the clk domain carried it out still ends OKAY or
  ERROR by the phase of the two clocks, as the interface description allows, and a
  write that ends with ERROR may have been done.
- The control unit is placed around the notch's inner corner, about 1.6 mm
  (Manhattan) from its AHB-Lite pins on the south edge, where releases 2.0 to 2.2 had
  it beside them. Those paths keep over 2 ns of setup slack at the 16.666 ns hclk
  period (r47).
- The global route left one Metal2 edge a track over until the route check padded 39
  cells under it by one site (r47). The check's rounds route again only the nets
  that the padding moved.
- `crc_counter` reaches 0xFFFF by traffic only in `make bench_long` (about 10^8
  cycles); its short runs preset the counters at 0xFFFD. FRAMES_DROPPED reaches
  0xFFFF by traffic in the sign-off's testbench (r42).
- The gating proof cannot refute a fault that drops the saturation (the difference
  needs 65,535 events, and the proof is left undecided); the register comparison
  caught it in a copy run by hand (r44).
- No register tells software whether the counters wrap (release 2.1 and earlier) or
  saturate, nor whether the access crossing is mended (release 3.0), and the block
  hands off its scan chains and their shift test only, no capture patterns (design
  review M15, M19).
- The counter tests let no frame meet a read two or more clk edges before the edge
  that takes it, so no meeting has a frame in the value read (r42).
- No spare group stands in the column beside the upper banks near the notch corner,
  the corridor below the corner or the strip above `u_trace`, where groups left
  global-route overflow (r40). A spare flip-flop taken into use stays off the scan
  chains unless the change stitches it in.
- Four mutants of the sign-off's draw survive (9, 23, 109 and 111 in release 3.0's
  numbering, the same faults as 9, 23, 108 and 110 of earlier draws), and one of the
  second draw, and none changes an output for an input that the specification
  defines. `make mutant_proofs` proves this for 23, 109 and 111 (r32). Mutant 9
  changes only the length of a frame type that never reaches the Viterbi core (r31),
  and the second draw's survivor, bank 3's read flag left without reset, is argued by
  reasoning only (r35).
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
- The router's own check still shows 45 pins' markers (90 shorts on Metal3) at the
  notch edge. They come from the router counting the notch as an obstruction, and no
  rule of the kit is involved (r34, r47).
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
| `make ci` | the test command: period check, model self-tests, unit testbenches, mutant proofs, testbench, coverage, counter runs on release 2.1's and the current counters, reset runs with the access field check on release 2.2's and the current RTL, gating proof, placement of the current RTL, floorplan check, spare-cell report and its failing case, equivalence, early sign-off, mutants |
| `make unit_tests` | the unit testbenches of the datapath and the Viterbi core on the simulator, also run by `make ci` |
| `make signoff` | the layout built up to the hold ECO, the views, the whole sign-off on it, then the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes options to the sign-off |
| `make bench_counters bench_counters_release bench_gates bench_long` | the counter runs with a preset on the RTL, on release 2.1's counters (which must fail), on a netlist, and by traffic alone |
| `make bench_access_release` | the runs that cut code accesses with `rst_n` and `hresetn`, with the check of the fields that the clk domain takes, on release 2.2's RTL (which must fail) and on the current RTL |
| `make eco` | synthesis to the routed, hold-repaired layout of the current RTL, the released layout |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the released layout, and their checks; `make update_views` copies them into `views/` |
| `make stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict spare_report` | the project's own checks on the released layout |
| `make spare_report spare_report_fault` | the spare cells of a layout against the plan in `flow/config.mk` (with `SPARE_USED`, a changed layout against the change's record), and the same report on copies with a group taken out, an input left open and faulty records of a change, which must fail |
| `make metal_change_trial` | a trial metal-only change through two spare cells on the current flow's routed database, checked by the sign-off's frozen, routing and antenna checks |
| `make unit_map` | each unit's register count, median place and spread in a DEF |
| `make check_floorplan check_floorplan_faults` | the floorplan and scan check, and the same check on a layout with planted faults |
| `make gating_proof gating_proof_fault` | the formal proof, unit by unit, that the gated RTL equals release 1.0's with the saturating counters of release 2.2 and the access crossing of release 3.0 applied, and the same proofs on seven planted faults |
| `make release_compare release_compare_fault` | release 1.0's RTL with both patches beside the current RTL in every sign-off testbench run, register by register, and a planted wrong enable that must fail |
| `make router_markers` | the router's own check of the final layout, with the L outline and with its bounding box |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
| `make period_check` | the clock periods of `design.json` against the constraints, and the same check on a changed copy |
| `make path_classes` | the failing and near-failing setup paths by class at each corner, and the SRAM clock advance table, on a routed DEF with a sign-off run's parasitics |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
