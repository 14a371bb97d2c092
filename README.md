# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block with eight SRAM macros on a fixed L-shaped outline, released in two speed
grades timed at the slow corner: 115 MHz (release 1.2) and 140 MHz (release 2.2, a
metal-only change of release 2.1 that makes two error counters saturate).

![Routed block with the standard cells coloured by unit and the routing hidden](doc/layout.png)

The picture shows release 2.2 with its eight SRAM macros, the standard cells coloured
by unit, the notch that the chip keeps for the correlator memories and the three pin
groups, as `make layout_image` draws it from the routed DEF. Its cells and places are
release 2.1's.

## Targets and results

The 115 MHz figures are those of release 1.2 (commit 9a3acc7, run r36), and the
140 MHz figures those of release 2.2 (commit 897f343, run r45). Each comes from
`make signoff SIGNOFF_FLAGS=--record` in a clean clone and the release run on the
commit that adds the recorded figures. `doc/release_notes.rst` gives the figures of
every release, those of releases 2.0 and 2.1 among them.

| Target | Specification | 115 MHz grade (release 1.2, r36) | 140 MHz grade (release 2.2, r45) |
|---|---|---|---|
| clk period, slow corner | the grade's period | 8.695 ns (115 MHz) | 7.142 ns (140 MHz) |
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, also under `--release` |
| Power on the workload, typical corner | at most 26.1 mW | 18.09 mW (clock 4.23, registers 8.51, SRAM 3.00, logic 2.34, leakage 0.06) | 21.85 mW (clock 5.33, registers 10.19, SRAM 3.51, logic 2.83, leakage 0.06) |
| Setup slack, func, slow corner (0.26 ns uncertainty, 5% OCV) | at least 0 | +1.116 ns (typical +3.165, fast +3.659) | +0.389 ns (typical +1.702, fast +2.164) |
| Hold slack, all modes and corners | at least 0 | +0.050 ns (func and shift, fast) | +0.047 ns (shift, fast) |
| Output hold, fast corner | at least 0, the hold ECO aims at 0.15 ns | +0.155 ns (`hrdata[2]`) | +0.206 ns (`hreadyout`) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 30% of the period (2.61 ns at 8.695 ns, 2.143 ns at 7.142 ns) | 1.941 ns | 0.857 ns |
| Datapath register fanout, routed | at most 24 loads | 24 | 24 |
| Static IR drop, each rail | at most 3% | 0.031% VDD, 0.030% VSS | 0.066% VDD, 0.044% VSS |
| Clock skew, port skew | within the specification's limits | 0.303, 0.102 ns | 0.235, 0.075 ns |
| Outline and pins | L, 1.6:1 box, 30% notch, at most 4,227,100 um2, pins of release 1.0 | 4,227,080 um2, LEF pin shapes equal release 1.1's | 4,227,080 um2, LEF pin shapes equal release 2.1's |
| Utilization over the L | 53% at the floorplan | 52.6%, 57.6% placed | 52.6%, 58.0% placed |
| Global routing | no overflow before detailed routing | 0 tracks | 0 tracks in release 2.1's layout; the change routes 95 nets incrementally |
| Scan chains | 8 | 8, two of 858 flops and six of 857, shift simulation passes | 8 of 857 flops, release 2.1's chains, shift simulation passes |
| Cells | about 28,000 (estimate, 56,000 planned ceiling) | 31,403 after synthesis | 31,258 standard cells in the changed RTL's synthesis (equivalence reference); layout of release 2.1: 31,296 synthesized, 39,736 placed |
| Spare cells | about 2% of the cells, in groups of one mix, every register within the stated distance, no input floating | none | 612 spares and 180 tie cells in 36 groups; 42 used by the change, 570 free; `make spare_report_change` passes |
| Metal-only change | base layers, pins, outline and clock tree of release 2.1 | none | 0 cells added, removed, resized or moved, 99 nets rerouted; only Metal1 to Metal5 and Via1 to Via4 differ from release 2.1's GDS |
| DRC, LVS | clean | 0 markers with the kit's main and extra rules (862), LVS clean | 0 markers with the kit's main and extra rules (862), LVS clean, stricter antenna deck 0 markers |
| Coverage | 90% of lines and branches | 99.2%, 97.6% | 99.2%, 97.6% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28, 18 (93.3%, 90%), with `--seed 2` 29, 20 | 28, 18 (93.3%, 90%) |
| Integration trial | every interface positive at both corners | passed, worst AHB-Lite hold +0.086 ns at the fast corner | passed at 140 MHz, worst AHB-Lite hold +0.117 ns at the fast corner |

## Status

Release 2.2 (commit 897f343) is signed off at 140 MHz. It is release 2.1 (commit
87adc56, run r41) changed in metal and vias alone so that FRAMES_DROPPED and
CRC_FAILURES stop at 0xFFFF, while FRAMES_DONE keeps wrapping (the interface
description's Registers section). The RTL of `u_control.u_event_counters` changed to
match and is the golden design. The layout is release 2.1's, rebuilt from its commit
with run r41's SHA-256 sums (`make start_layout`), with 42 of its spare gates taken
into a full-flag tree for each counter by `make change` (the specification's
Metal-only change of release 2.2, run r43). The sign-off compares the changed layout
with release 2.1's (frozen: base layers, pins, outline, clock tree and the supply
grid), proves it equivalent to the changed RTL and to the changed RTL's synthesis, and
the GDS comparison finds only Metal1 to Metal5 and Via1 to Via4 changed.

| Metal-only change | Release 2.2 (r43, r45) |
|---|---|
| Layers changed | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 (`make gds_compare`); no base layer, TopMetal1 or TopMetal2 |
| Spares used | 42 from groups 11, 16, 17, 23, 24, 32 and 33: 10 NAND2, 4 AOI21, 10 NOR2, 4 MUX2, 10 inverters, 2 XNOR2, 2 OAI21 (`build/nav_decoder/change/spares_used.tsv`) |
| Frozen check against release 2.1's DEF | PASS, 8 of 8 items, no `except`; 0 cells added, removed, resized or moved, 99 nets rerouted |
| Counter paths, setup at the slow corner | +2.549 ns before, +0.611 ns after; the block's worst setup stays +0.389 ns |
| New nets | 42, 6,472 um of wire, the longest 496 um |

In run r45, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
b48e739 passed all 31 checks of the sign-off command that applied, the
frozen comparison, both equivalence checks, the lock and the kit's extra DRC rules
included, and the project's own checks passed on the same layout: stage balance,
register fanout, scan shift through all eight chains, the four-state run, the clock
report, the stricter antenna deck, the spare-cell report of the changed layout, the
change's timing at three corners and the GDS comparison. The release run on commit 897f343, which adds
the recorded figures and the documents, passed all 32 checks under `--release`, and the integration trial passed with the
chip's clk at 140 MHz. `make gating_proof` proved all 15 units and properties on the
release's RTL against release 1.0 with the saturating counters applied as a patch
(run r44). Every target is met at 7.142 ns, and `signoff/pending` is empty.

The 115 MHz grade, release 1.2, keeps wrapping counters. Bringing the change to it
takes the same steps on release 1.2's layout: that layout has no spare cells, so the
change would need a new base-layer release of the 115 MHz grade, or a spare-cell
release of it first.

Releases 1.2 (commit 9a3acc7), 2.0 (4b4f5d5) and 2.1 (87adc56) stay buildable and
signable from their commits: `signoff lock` passes on each, the flows of 1.2 and 2.0
rebuilt to their routed layouts in clean clones (r45), and release 2.1's commit
rebuilds run r41's DEF and GDS sums (runs r43 and r45). The test command, `.ci/run`, passed on a clean clone of
commit 897f343 with an empty environment apart from PATH in 1149 s (and on 6a652ff
in 1152 s). Later commits change records and documents only. It needs a
clone with the repository's history, since `make start_layout` takes release 2.1's
files from git.

What is noticed and left open, each with its record:

- The change took 42 spares near the counters, so seven spare types now lie more than
  320 um from some register of the control unit and the frame controller (606 um for
  an inverter, about 450 um for NAND2, NOR2, MUX2 and AOI21), and a later change there
  finds fewer spares nearby (`make spare_report_change`, r45). The bound stays 320 um
  elsewhere; 250 um would have needed about 45 groups (r40).
- The choice of spares rests on an estimate that ranks choices roughly: thirteen
  trials of the stage's choice gave between -0.661 ns and +0.611 ns of counter setup
  slack, and the final stage keeps +0.611 ns (r43). One-size gates drive wires of up to 496 um; no spare
  buffer was used.
- The counter tests found two places where the interface description disagreed with
  the RTL, which release 2.1 shares: a frame is counted one clk edge after its status
  word moves, and a counter read that `rst_n` interrupts after the clk domain took it
  can end OKAY. The documents now follow the RTL (r42).
- `crc_counter` reaches 0xFFFF by traffic only in `make bench_long` (about 10^8
  cycles); its short runs preset the counters at 0xFFFD. FRAMES_DROPPED reaches
  0xFFFF by traffic in the sign-off's testbench (r42).
- The gating proof cannot refute a fault that drops the saturation (the difference
  needs 65,535 events, and the proof is left undecided); the register comparison
  caught it in a copy run by hand (r44).
- No register tells software whether the counters wrap (release 2.1 and earlier) or
  saturate, and scan capture patterns for the changed netlist were not made, since
  the block hands off its chains and their shift test only (design review M15, M19).
- The GDS comparison does not compare net or instance names, and the spare-cell
  report checks scan paths of used spares only where a spare drives a scan pin
  directly.
- No group stands in the column beside the upper banks near the notch corner, the
  corridor below the corner or the strip above `u_trace`, where groups left
  global-route overflow (r40).
- A spare flip-flop taken into use stays off the scan chains unless the change
  stitches it in.
- The change stage, run again on its own result, stops only when it comes to create
  a net that exists; no check that the event net is driven by a register stops it at
  once (r43).
- The counter tests let no frame meet a read two or more clk edges before the edge
  that takes it, so no meeting has a frame in the value read, and a read that `rst_n`
  interrupts after that edge passes on either outcome that the interface allows (r42).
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
| `make ci` | the test command: period check, model self-tests, unit testbenches, mutant proofs, testbench, coverage, counter runs on release 2.1's and the current counters, placement of the current RTL, floorplan check, spare-cell report and its failing case, equivalence, early sign-off, release 2.1's layout and the change, the change's failing cases, the changed layout's spare-cell report and its failing cases, the GDS comparison, mutants |
| `make unit_tests` | the unit testbenches of the datapath and the Viterbi core on the simulator, also run by `make ci` |
| `make signoff` | release 2.1's layout rebuilt and changed, the current RTL synthesized, the views, the whole sign-off on the changed layout, then the own checks; `SIGNOFF_FLAGS=--record` or `--release` passes options to the sign-off |
| `make start_layout` | release 2.1's files taken from git and its flow run up to the routed GDS, checked against run r41's SHA-256 sums |
| `make change change_timing change_faults` | the metal-only change on release 2.1's layout, its timing before and after at three corners, and the stage on its own result and the start check against other sums, which must fail |
| `make gds_compare gds_compare_faults` | release 2.1's GDS against the changed one layer by layer, and faulty copies that must fail |
| `make spare_report_change spare_report_change_fault` | the spare-cell report of the changed layout with the change's record, and its failing cases |
| `make bench_counters bench_counters_release bench_gates bench_long` | the counter runs with a preset on the RTL, on release 2.1's counters (which must fail), on a netlist, and by traffic alone |
| `make eco` | synthesis to the routed, hold-repaired layout of the current RTL, the start of the next base-layer release |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the released layout, and their checks; `make update_views` copies them into `views/` |
| `make stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict spare_report_change` | the project's own checks on the released layout (`make signoff` gives `scan_shift_route` release 2.1's chain report) |
| `make spare_report spare_report_fault` | the spare cells of a layout against the plan in `flow/config.mk`, and the same report on copies with a group taken out, an input left open and faulty records of a change, which must fail |
| `make metal_change_trial` | a trial metal-only change through two spare cells on the current flow's routed database, checked by the sign-off's frozen, routing and antenna checks |
| `make unit_map` | each unit's register count, median place and spread in a DEF |
| `make check_floorplan check_floorplan_faults` | the floorplan and scan check, and the same check on a layout with planted faults |
| `make gating_proof gating_proof_fault` | the formal proof, unit by unit, that the gated RTL equals release 1.0's with the saturating counters of release 2.2 applied, and the same proofs on seven planted faults |
| `make router_markers` | the router's own check of the final layout, with the L outline and with its bounding box |
| `make integration_trial` | the views placed and routed in a stand-in chip, with the port slacks at both corners |
| `make congestion_map` | a picture of the global-route congestion of a placed layout |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
| `make period_check` | the clock periods of `design.json` against the constraints, and the same check on a changed copy |
| `make path_classes` | the failing and near-failing setup paths by class at each corner, and the SRAM clock advance table, on a routed DEF with a sign-off run's parasitics |
| `make mutant_proofs` | the proofs that three surviving mutants of the LDPC core change no output for a legal input, each with a faulty case that must fail |
