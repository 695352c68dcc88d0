# Cassiabark-STR

Cassiabark-STR is the symbol timing acquisition and tracking block of one
channel of a DVB-S2/DVB-C demodulator. It captures blocks of 8-bit complex
samples into two ping-pong banks of SRAM, searches a block for the symbol rate
with six parallel search lanes, presets a cubic Farrow and Gardner tracking
loop from the best rate, and delivers 10-bit complex samples at two samples a
symbol to the equalizer. It is built flat in IHP SG13G2 at 120 MHz, with 13
SRAM macros, and has an AXI4-Lite register interface at 60 MHz.

![Routed layout of the base revision, run R15](runs/images/route_15.png)

The AXI slave answers reads and writes on independent response channels,
clears its ready and valid outputs as soon as `axi_rst_n` falls, and the
tracking NCO moves a second interpolant to the next window when the queue is
occupied (see the interface description and the specification). The layout
of this RTL is run R15 (`runs/route_15.rst`): one `make signoff` of commit
160259a at 8 threads a stage, which kept run R14's databases from synthesis
to the second repair round on the routed wires by their input hashes (the
same RTL, constraints and scripts) and built the route fix, the final stage,
the GDS and the I/O ECO revision again, then ran the whole sign-off and the
project's checks of both revisions. The whole target ended with exit status
0 after 9,998 s, and every `FAIL` line in its log comes from a
planted fault that its check caught. Later commits change documents, a
comment of the route fix and the Makefile's rules for extraction and
streaming, which now rerun on their inputs' content as the other stages do.
The route fix of 42cf773, run again on run R15's inputs, wrote a database
byte-identical to run R15's, so every later stage keeps run R15's results
by their input hashes.

Run R15's sign-off: SIGNOFF PASS on `signoff/str.toml` (28 passed) and on
`signoff/str_eco.toml` (29 passed, frozen 7 of 7), with `signoff/pending`
empty, and every project check passed on both revisions. `signoff run ...
--release` then passed on both revisions (29 and 30 passed, record
16 of 16 each; excerpts in `runs/reports/r15/`). `runs/signoff.csv` is run
R15's record. The outline is fixed at 3,311.52 x 1,655.64 um of core (3,321.12 x
1,670.76 um die, 5,548,794 um2).

Run R15:

| Target | Limit | Base revision | ECO revision | Source in run R15 |
|---|---|---|---|---|
| Search pass at the slowest step | at most 28,000 cycles | 27,344 | 27,344 | sign-off bench |
| Window-to-output latency | at most 8 cycles | 8, 7, 8 (track2, track4, track_below2) | 8, 7, 8 | latency check, synthesized and final netlists |
| Error-to-NCO latency | at most 7 cycles | 4 | 4 | latency check, synthesized and final netlists |
| Line and branch coverage | at least 90% | 99.11% and 98.36% | the same | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 90.0% and 95% (survivors 0, 3, 23, 103) | the same | sign-off |
| Cells | about 59,000 planned | 59,834 logic cells synthesized; 78,068 placed (fill and decap left out) | the same | synthesis, sign-off |
| Setup slack, slow corner | at least 0 | +0.103 ns | +0.125 ns | sign-off |
| Hold slack, both modes | at least 0 | +0.037 ns, fast corner | +0.037 ns | sign-off |
| Sample input hold, fast corner | at least 0 | +0.175 ns | +0.175 ns | sample hold check |
| Slew, capacitance, fan-out | the kit's limits | 0 pins over | 0 pins over | sign-off, every corner and mode |
| Clock-pin slew, typical corner | at most 150 ps | 141.6 ps | 141.6 ps | sign-off |
| Clock insertion delay | at most 3.0 ns | 2.916 ns (earliest 2.412 ns) | 2.916 ns (earliest 2.412 ns) | clock check |
| Clock spread | at most 0.6 ns | 0.504 ns | 0.504 ns | clock check |
| Clock tree and placement of the ECO | unchanged | | frozen 7 of 7 | sign-off |
| Utilization, spares counted | 54 +/- 2% | 54.9% | 54.9% | floorplan check |
| Die area | at most 5,549,000 um2 | 5,548,794 um2 | 5,548,794 um2 | sign-off goal |
| Symbol pins | base: middle third, ECO: north third of the east edge | middle third | north third | floorplan check |
| Spare clusters | whole, tied, held, within 150 um of all logic | 99 of 99, farthest logic cell 142.6 um | 99 of 99 | spare check |
| Decap | at least 1,500 um2 in each logic tile, 1,000,000 um2 in all | least 2,214 um2, 1,067,112 um2 | least 2,214 um2, 1,066,965 um2 | spare check |
| Cells added or moved by the ECO | under 4% | | 23 of 78,081 cells, 0.029% (0 added, 23 moved, 4 resized, 0 removed) | share check |
| Static IR drop | 3% per rail | 0.099% | 0.099% | sign-off |
| Power, workload | | 74.1 mW | 74.1 mW | sign-off |
| DRC and LVS | clean | no marker (the kit's main rules), LVS 11 of 11 items | the same | sign-off |
| Scan shift and four-state reset | pass | 8 chains, 6,538 flops, 198 spare flops out of them; reset passes on RTL and final netlist | the same on the ECO netlist | scan and reset checks |

Release 1.1 (commit ca8018f, run R12) is recorded in `runs/route_12.rst` and
release 1.0 (commit 423a923, run R9) in `runs/route_8.rst`; their RTL
differs from the current one in the AXI slave and the tracking NCO.

## Status

Closed: the specification, interface description and integration notes, the
design review table, the bit-exact reference model and its cases, the full
RTL at six lanes, the self-checking testbench and its test plan, coverage and
mutants in CI, the constraints for both modes, the fixed outline, the flow
from synthesis to the GDS (scan enable and core reset trees built at
placement, a scripted clock trunk, two repair rounds on the routed wires in
both modes that lower late clock branches and raise early leaves, and a
scripted last fix of routed loads, setup paths, slow SRAM inputs, slow
clock leaves and the sample inputs' hold), the I/O ECO revision as a scripted change on the base's final
database with its own sign-off configuration, frozen table and share check,
the project's own checks on both revisions, each with a planted fault that it
catches, the hand-off views (`make views`, `make views-eco`, see
`doc/handoff.rst`), the layout of the current RTL at its targets (run R15),
the spare cells and decap, and the coarse search study
(`runs/reports/coarse_search.txt`).

Open:

- The ECO's frozen exceptions name the 23 symbol port buffers by the
  numbers that the base's port buffering gives them, so they have to be
  named again after every base layout whose netlist changes before routing.
- The repair rounds balance the clock on the extracted wires because the
  tree stage's global-route estimates read the trunk's and the SRAM strips'
  clock wires at a half to a third of their extracted capacitance
  (`runs/reports/r14/clock_wires_r13.txt`); the tree stage itself still
  balances on those estimates. The latest sinks of run R15 (2.916 ns, lane
  3's power registers) hold no delay buffer that a round could remove, so
  the insertion margin is 84 ps.
- Hold has 37 ps left at the fast corner in both modes, on scan-chain links
  into the next flop's scan data pin. The flow's extraction read the sample
  registers' clock 60 ps earlier than the sign-off's in run R14
  (`runs/route_15.rst`), and the repair rounds hold a margin of 0.05 ns on
  the flow's extraction.
- Setup has 103 ps left on the base, on the score unit's clock-gate enable,
  which read 139 ps on run R14's final database; why its fan-out buffers
  came 34 ps slower after the route fix's routing was not traced.
- The decap slows routing: each detailed routing pass after repair runs its
  antenna rounds over the decap (first repair round 2,743 s in run R14,
  whose repair rounds run R15 kept).
- Cells that repair places beside locked neighbours can move far among the
  decap: one cell of run R14's first repair round came 943.1 um from the
  place that repair gave it, and it was not identified.
- The kit's extra DRC rules are not run (`extra_rules = false`); the tool
  leaves them out of a release of over 10,000 cells, and whole runs do the
  same.
- Mutants 0, 3, 23 and 103 survive in run R15's sign-off. No port can show
  them, and `doc/verification.rst` gives the reason for each.
- The sign-off's gate-level and equivalence checks compare functional mode
  only (`scan_en` and `test_mode` at 0); scan is covered by the project's
  shift simulation.
- The coarse search misses the rate at roll-off 0.15 below 3 samples a
  symbol even on a full block (4 of 48 signals in the study).
- Exact repeat of the flow is shown at 8 threads only, in runs R9 to R12
  (`runs/route_12.rst`, `runs/route_8.rst`); runs R13 to R15 were not
  repeated, run R14 started from run R13's detailed routing, and run R15
  from run R14's second repair round. Only run R15's route fix was run
  again, at 42cf773, and it wrote a byte-identical database.

## Building and testing

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the function checks of both revisions (`signoff run
signoff/str.toml --only lock,design,bench,coverage,mutants` and `signoff run
signoff/str_eco.toml --only lock,design`), the four-state reset simulation
and its planted fault, the flow through placement with its stop conditions
and their planted faults, the floorplan check on the placed design and on a
damaged copy, and `signoff run --early` on the placed database. A run of
`.ci/run` on a clean clone of commit 42cf773, with `CI=true` and an empty
`HOME`, passed in 812 s.

`make signoff` builds both revisions from a clean checkout to the GDS (the
base flow, then the ECO on the base's final database) and then runs the
whole sign-off and the project's own checks on each (`make signoff-base`,
then `make signoff-eco`). Every check runs whatever the others give, and the
target fails if any of them failed. In run R12 (release 1.1), from a clean
checkout, the whole target took 13,519 s on 8 threads a stage: the base flow
7,767 s, most of it detailed routing and the repair rounds on the routed
wires among the decap, the ECO 1,216 s, and each revision's sign-off with the
project's checks about 38 minutes. The project's checks, each with a planted
fault that it catches:

| Target | Check |
|---|---|
| `check-final`, `check-final-eco` | utilization, SRAM strips and keep-outs, the ECO area, pin sides (the symbol pins in the north third for the ECO), scan chains |
| `check-clock` | insertion delay, spread, symbol registers against the mean, SRAM read registers against their macro |
| `check-scan` | a pattern flushed through every scan chain of the final netlist |
| `check-reset` | no control output unknown after either reset (RTL and final netlists) |
| `check-latency` | both fixed latencies in simulation of the synthesized and the final netlists |
| `check-sample-hold` | hold of the sample inputs at the fast corner |
| `check-spares` | every spare cluster whole, in its place, tied, its outputs open and its flops out of the chains; every logic cell within 150 um of a cluster; decap in every logic tile and in total |
| `check-eco-share` | cells that the ECO added, moved, resized or removed, under 4% of the base's |
| `check-repair-guard-fails` | the repair rounds' guard finds the nets to route after a round that only resizes |

Single stages are `make synth`, `floorplan`, `pdn`, `global_place`, `scan`,
`spares`, `place`, `cts`, `repair`, `global_route`, `route`, `route_repair`
(both rounds), `route_fix`, `final` and `gds` for the base, and `make eco`
for the ECO revision. A stage runs again when the content of its inputs
changes. `make views` and `make views-eco` write the hand-off views of each
revision (see `doc/handoff.rst`), `make cases` regenerates the testbench
cases from the reference model, `make power-sources` the supply feed points
of the IR-drop analysis, and `make report-decap` the decap of a final
database by tile and beside the clock tree and the SRAMs' supply pins.
`python3 scripts/decap_cap.py` writes the decap cells' capacitance from the
kit's device models to `doc/decap_cap.txt`. `doc/eco.rst` describes the ECO.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and flow fault scripts |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records and layout pictures |
