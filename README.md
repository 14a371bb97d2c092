# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver. It takes soft symbols a
frame at a time from the tracking engine, deinterleaves them as they are written,
decodes GPS L1C with a layered offset min-sum LDPC decoder and GPS L2C/L5, Galileo
I/NAV, F/NAV, C/NAV and SBAS with a K=7 Viterbi decoder, checks CRC-24Q, and sends
the decoded words with their status to the navigation CPU. It is one flat IHP SG13G2
block of about 33,000 cells and eight SRAM macros on an L-shaped outline, timed at
115 MHz at the slow corner.

![Layout of the routed block](doc/layout.png)

## Targets and results

All figures come from the release run r12 (`runs/r12_release.rst`): the layout built
by `make eco` in a clean clone of commit cedf85f and the whole `signoff run` on it,
with the project's own checks on the same layout. Run r13 (`runs/r13_make_signoff.rst`)
repeated it with `make signoff` in a clean clone of commit f06605a, with the same
figures and SIGNOFF PASS, the record check included.

| Target | Specification | Result (r12) |
|---|---|---|
| Sign-off, both modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) |
| Setup slack, func, slow corner (8.695 ns, 0.26 ns uncertainty, 5% OCV) | at least 0 | +0.864 ns (typical +2.848, fast +3.490) |
| Hold slack, all modes and corners | at least 0 | +0.016 ns (shift, fast); func +0.090 ns (fast) |
| LDPC throughput, workload | at least 3.2 edges a cycle | 3.688 |
| Viterbi throughput, workload (ACS_UNITS = 16) | at most 4.0 cycles a bit | 4.0 |
| Check-node stage spread, routed, SRAM read excluded | at most 2.61 ns | 1.416 ns |
| Datapath register fanout, routed | at most 24 loads | 24 |
| Static IR drop, each rail | at most 3% | 0.062% (0.75 mV), fed at the chip straps' crossings |
| Utilization over the L | 53% at the floorplan | 52.9% at the floorplan, 57.9% placed |
| Scan chains | 8 | 8 of 857 or 858 flops, shift simulation passes |
| Cells | about 28,000 | 32,582 after synthesis |
| DRC, LVS | clean | DRC 0 markers (main rules), LVS clean |

## Status

Signed off: the whole `signoff run` of r12 ended SIGNOFF PASS, and the project's
own checks (stage balance, register fanout, scan shift, four-state run, floorplan
and scan check) passed on the same layout. The RTL is frozen at commit cedf85f (see
`runs/r12_release.rst`), and a later RTL change needs a reason from a report, a
review or a failing test. `signoff/pending` lists what is open:

- The design is 16% over the planned 28,000 cells, mostly in the LDPC lanes' edge
  FIFOs and the edge fetch. The locked limits plan 56,000 cells, so the size check
  does not show it.
- The hand-off views (`make views`: LEF, Liberty at both corners, netlist, SPEF,
  one chip SDC per corner, GDS) are built and checked, but the chip SDCs have not
  been timed against the block's own constraints, and the Liberty models leave out
  the bounds on the clk-hclk crossings.
- Global routing leaves overflow around the notch corner, although detailed routing
  is clean.
- The kit's extra DRC rules, its density rules and the stricter antenna deck were not
  run.
- Before every L1C frame the LDPC core reads both code schedules again (about 920
  cycles). The throughput figure, counted from the first bank read, leaves this
  out, and the schedules could be kept across frames while the decoder stays
  enabled.

The block is one flat level, so no flat-timing run across a hierarchy applies.

## Documents

- `doc/specification.rst`: the design, its algorithms to the bit and the cycle, the
  floorplan and the clocking.
- `doc/interface.rst`: ports, frame words, registers and resets.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `doc/integration.rst`: what the chip team needs to place the block.
- `runs/`: a record of each run that decided something, `runs/runs.csv` with one
  line a run, and `runs/signoff.csv` with the recorded sign-off figures.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts and the IHP SG13G2 kit. `build/` is
the build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, testbench, coverage, placement, floorplan check, equivalence, early sign-off, mutants |
| `make eco` | synthesis to the routed, hold-repaired layout and its GDS |
| `make signoff` | the layout rebuilt through the ECO, the whole sign-off on it, then the own checks |
| `make views` | the hand-off views, from the ECO layout and the sign-off's parasitics |
| `make stage_balance_route register_fanout_route scan_shift_route four_state` | the project's own checks |
| `python3 tests/make_cases.py` | the testbench vectors, from the reference model in `model/` |
