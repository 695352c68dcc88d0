# Cassiabark-STR

Cassiabark-STR is the symbol timing acquisition and tracking block of one
channel of a DVB-S2/DVB-C demodulator. It captures blocks of 8-bit complex
samples into two ping-pong banks of SRAM, searches a block for the symbol rate
with six parallel search lanes, presets a cubic Farrow and Gardner tracking
loop from the best rate, and delivers 10-bit complex samples at two samples a
symbol to the equalizer. It is built flat in IHP SG13G2 at 120 MHz, with 13
SRAM macros, and has an AXI4-Lite register interface at 60 MHz.

![Routed layout of the base revision of release 1.1, run R12](runs/images/route_12.png)

Release 1.1 is **signed off** in both revisions: `signoff run` gives
SIGNOFF PASS on `signoff/str.toml` (the base revision) and on
`signoff/str_eco.toml` (the I/O ECO revision, which moves the symbol bus to
the north third of the east edge), with `signoff/pending` empty, and
`signoff run ... --release` passes on both (29 and 30 checks passed, each record check
comparing 16 figures). Its databases and
the figures in the first table below come from run R12, one uninterrupted
`make signoff` of commit ca8018f from a clean clone with an empty build
folder at 8 threads a stage, followed by `signoff run ... --release`,
`make views` and `make views-eco` on the same clone (`runs/route_12.rst`).
`runs/signoff.csv` is run R12's record. The RTL is frozen and the outline is
fixed at 3,311.52 x 1,655.64 um of core (3,321.12 x 1,670.76 um die,
5,548,794 um2).

Run R12's `make signoff` built both revisions, and both sign-offs and every
project check passed on them, but the target ended with exit status 2: the
planted fault of the ECO share check could not move the FIRM spare cells
(ODB-0359) and stopped. Commit 395351e leaves fixed cells out of that
planted fault, and the check then failed on its damaged copy, as it must, on
run R12's databases. `make signoff-eco` of 395351e then ran again on the
same clone and databases and ended with exit status 0 in 1,950 s (SIGNOFF
PASS, 29 passed, and every project check, the share check's planted fault
included); `make signoff-base` had ended without a failure in run R12.

Release 1.1 adds on-die decoupling capacitance and spare cells to both
revisions of release 1.0, with the same RTL, outline, pins, constraints and
sign-off configuration:

- 86,999 decap cells (`sg13g2_decap_8` and `sg13g2_decap_4`, 1,071,416 um2,
  2.978 nF at the typical corner from the kit's device models) in the free
  row sites of every logic region, placed ahead of detailed routing, with a
  stated reserve of free sites for antenna diodes, repair and the ECO;
- 99 clusters of 13 spare cells (1,287 cells, with 495 tie cells, 1.75% of
  the logic cells) on a 210 um grid over every region that holds logic, for
  a metal-only functional change, held with `dont_touch`, out of the scan
  chains and with their flops on the core clock tree;
- the later stages remove fill cells only, make room among the decap for
  new and resized cells, keep the tie nets held, and the route fix buffers
  clock leaves whose register clock pins see slow edges;
- the spare check and its damaged copy, the decap report, and the spare
  cell list in the views.

`doc/integration.rst` describes decap and spares, and `doc/handoff.rst` the
spare cell list and how a metal-only ECO uses the spares. Release 1.0
(commit 423a923, run R9, `runs/route_8.rst`) stays buildable from that
commit; its second table below is kept for comparison.

Release 1.1, run R12:

| Target | Limit | Base revision | ECO revision | Source in run R12 |
|---|---|---|---|---|
| Search pass at the slowest step | at most 28,000 cycles | 27,344 | 27,344 | sign-off bench |
| Window-to-output latency | at most 8 cycles | 8, 7, 8 (track2, track4, track_below2) | 8, 7, 8 | latency check, synthesized and final netlists |
| Error-to-NCO latency | at most 7 cycles | 4 | 4 | latency check, synthesized and final netlists |
| Line and branch coverage | at least 90% | 98.8% and 97.7% | 98.8% and 97.7% | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 93.3% and 95% (survivors 0, 3, 103) | 93.3% and 95% | sign-off |
| Cells | about 59,000 planned | 59,320 logic cells synthesized; 77,443 placed (fill and decap left out) | the same | synthesis, share check |
| Setup slack, slow corner | at least 0 | +0.049 ns | +0.049 ns | sign-off |
| Symbol outputs, setup | at least 0 at the budget | +1.158 ns at 3.3 ns | +0.314 ns at 4.0 ns | sign-off, slow corner |
| Sample inputs, setup | at least 0 at the budget | in the setup row (all paths) | +1.355 ns at 4.2 ns | sign-off; the ECO's final stage |
| Hold slack, both modes | at least 0 | +0.052 ns, fast corner | +0.052 ns | sign-off |
| Sample input hold, fast corner | at least 0 | +0.284 ns | +0.284 ns | sample hold check |
| Slew, capacitance, fan-out | the kit's limits | 0 pins over | 0 pins over | sign-off, every corner and mode |
| Clock-pin slew, typical corner | at most 150 ps | 121.98 ps | 121.98 ps | sign-off |
| Clock insertion delay | at most 3.0 ns | 2.592 ns | 2.592 ns | clock check |
| Clock spread | at most 0.6 ns | 0.466 ns | 0.464 ns | clock check |
| Clock tree and placement of the ECO | unchanged | | frozen 7 of 7 | sign-off |
| Utilization, spares counted | 54 +/- 2% | 54.9% | 54.9% | floorplan check |
| Die area | at most 5,549,000 um2 | 5,548,794 um2 | 5,548,794 um2 | sign-off goal |
| Symbol pins | base: middle third, ECO: north third of the east edge | middle third | north third | floorplan check |
| Spare clusters | whole, tied, held, within 150 um of all logic | 99 of 99, farthest logic cell 142.6 um | the same | spare check |
| Decap | at least 1,500 um2 in each logic tile, 1,000,000 um2 in all | least 1,880 um2, 1,071,416 um2 | 1,880 um2, 1,071,254 um2 | spare check |
| Decap against switched capacitance | | 2.978 nF, 6.8 times 0.440 nF a cycle | 2.977 nF, 6.8 times | decap report |
| Cells added or moved by the ECO | under 4% | | 23 of 77,443 cells, 0.030% (0 added, 23 moved, 1 resized in place, 0 removed) | share check |
| Static IR drop | 3% per rail | 0.109% VSS, 0.098% VDD | the same | sign-off |
| Power, workload | | 76.1 mW | 76.2 mW | sign-off |
| DRC and LVS | clean | no marker (the kit's main rules), LVS 11 of 11 items | the same | sign-off |
| Scan shift and four-state reset | pass | 8 chains, 6,541 flops, 198 spare flops out of them; reset passes on RTL and final netlist | the same on the ECO netlist | scan and reset checks |

Release 1.0, run R9 (commit 423a923):

| Target | Limit | Base revision | ECO revision | Source in run R9 |
|---|---|---|---|---|
| Search pass at the slowest step | at most 28,000 cycles | 27,344 | 27,344 | sign-off bench |
| Window-to-output latency | at most 8 cycles | 8, 7, 8 (track2, track4, track_below2) | 8, 7, 8 | latency check, synthesized and final netlists |
| Error-to-NCO latency | at most 7 cycles | 4 | 4 | latency check, synthesized and final netlists |
| Line and branch coverage | at least 90% | 98.8% and 97.7% | 98.8% and 97.7% | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 93.3% and 95% (survivors 0, 3, 103) | 93.3% and 95% | sign-off |
| Cells | about 59,000 planned | 59,320 logic cells | the base's netlist | synthesis |
| Setup slack, slow corner | at least 0 | +0.131 ns | +0.131 ns | sign-off |
| Symbol outputs, setup | at least 0 at the budget | +0.656 ns at 3.3 ns | +0.302 ns at 4.0 ns | sign-off, slow corner |
| Sample inputs, setup | at least 0 at the budget | +2.598 ns at 3.3 ns | +1.698 ns at 4.2 ns | sign-off, slow corner |
| Hold slack, both modes | at least 0 | +0.040 ns, fast corner | +0.040 ns | sign-off |
| Sample input hold, fast corner | at least 0 | +0.115 ns | +0.115 ns | sample hold check |
| Slew, capacitance, fan-out | the kit's limits | 0 pins over | 0 pins over | sign-off, every corner and mode |
| Clock insertion delay | at most 3.0 ns | 2.894 ns | 2.894 ns | clock check |
| Clock spread | at most 0.6 ns | 0.465 ns | 0.465 ns | clock check |
| Clock tree of the ECO | unchanged | | 0 changes | sign-off frozen check |
| Utilization | 54 +/- 2% | 54.3% | 54.3% | floorplan check |
| Die area | at most 5,549,000 um2 | 5,548,794 um2 | 5,548,794 um2 | sign-off goal |
| Symbol pins | base: middle third, ECO: north third of the east edge | middle third | north third | floorplan check |
| Clock tree and placement of the ECO | unchanged | | frozen 7 of 7 | sign-off |
| Cells added or moved by the ECO | under 4% | | 31 of 75,426 cells, 0.041% (0 added, 23 moved, 23 resized, 8 of them in place, 0 removed) | share check |
| Static IR drop | 3% per rail | 0.077% VDD, 0.064% VSS | 0.077% VDD, 0.064% VSS | sign-off |
| Power, workload | | 71.4 mW | 71.5 mW | sign-off |
| DRC and LVS | clean | no marker (the kit's main rules), LVS 11 of 11 items | the same | sign-off |
| Scan shift and four-state reset | pass | 8 chains, 6,541 flops; reset passes on RTL and final netlist | the same on the ECO netlist | scan and reset checks |

## Status

Closed: the specification, interface description and integration notes, the
design review table, the bit-exact reference model and its cases, the full
RTL at six lanes (frozen), the self-checking testbench and its test plan,
coverage and mutants in CI, the constraints for both modes, the fixed
outline, the flow from synthesis to the GDS (scan enable and core reset trees
built at placement, a hand-built clock trunk, two repair rounds on the
routed wires in both modes and a scripted last fix of routed loads), the
whole sign-off of the base revision, the I/O ECO revision as a scripted
change on the base's final database with its own sign-off configuration,
frozen table and share check, the project's own checks on both revisions,
each with a planted fault that it catches, the hand-off views of both
revisions (`make views`, `make views-eco`, see `doc/handoff.rst`), and
releases 1.0 and 1.1. Release 1.1 added the spare cell stage, the decap
stage and the later stages' handling of both, the spare check with its
damaged copy, the decap cells' capacitance from the kit's models
(`doc/decap_cap.txt`), the decap report and the spare cell list of the
views, all signed off in run R12.

Open:

- Run R12's `make signoff` ended with exit status 2 on the share check's
  planted fault (ODB-0359 on a FIRM spare cell), after every other check had
  passed; 395351e fixes the planted fault, and it was run alone on run R12's
  databases, and `make signoff-eco` then passed with exit status 0. The
  whole `make signoff` target has not ended with exit status 0 in one run
  on release 1.1.
- The decap slows routing: each detailed routing pass after repair runs its
  antenna rounds over the decap, and in run R12 the base flow took 7,767 s
  against run R9's 4,551 s (`runs/route_12.rst`).
- Cells that repair upsizes beside locked neighbours can move far among the
  decap: up to 96.7 um in the first repair round of runs R10 and R12.
- The worst setup path (+0.049 ns) is the score unit's squaring adder, whose
  last XOR drives a 291 um wire to the write data register beside the score
  SRAM; the first repair round's clock trim buffers also delay its launch
  register.
- The kit's extra DRC rules are not run (`extra_rules = false`); the tool
  leaves them out of a release of over 10,000 cells, and whole runs do the
  same.
- Three mutants survive (0, 3 and 103) and mutant 23 is set aside; no port
  can show them, and `doc/verification.rst` gives the reason for each.
- The sign-off's gate-level and equivalence checks compare functional mode
  only (`scan_en` and `test_mode` at 0); scan is covered by the project's
  shift simulation.
- Exact repeat of the flow is shown at 8 threads only. Run R12 (clean)
  wrote the same synthesized netlist and placed, tree and routed databases,
  byte for byte, as run R10, and the same databases from the first repair
  round to both revisions' final databases and netlists as run R11 (resumed
  from run R10's detailed routing); their GDS files differ in bytes and were
  not compared further. Sign-off run by hand on run R11's databases gave the
  same figures as run R12's. For release 1.0: runs R7, R7C and R8 diverged
  after the clock tree stage, because it named the buffers that split clock
  nets in the order of their memory addresses; commit 423a923 orders them by
  name. A second run of run R9's base flow from the tree stage wrote
  byte-identical databases at every stage up to the final one, and runs R7,
  R8 and R9 wrote the same synthesized netlist and placed database.
  The ECO stages on that second base wrote the same ECO database, netlist
  and DEF as run R9's, byte for byte (see `runs/route_8.rst`).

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
`.ci/run` on a clean clone of commit 8a74cdf, with `CI=true` and an empty
`HOME`, passed in 500 s.

`make signoff` builds both revisions from a clean checkout to the GDS (the
base flow, then the ECO on the base's final database) and then runs the
whole sign-off and the project's own checks on each (`make signoff-base`,
then `make signoff-eco`). Every check runs whatever the others give, and the
target fails if any of them failed. In run R12 (release 1.1) the whole
target took 13,519 s on 8 threads a stage: the base flow 7,767 s, most of it
detailed routing and the repair rounds on the routed wires among the decap,
the ECO 1,216 s, and each revision's sign-off with the project's checks about
38 minutes. Run R9 (release 1.0, no decap) took 9,816 s. The
project's checks, each with a planted fault that it catches:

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
`spares`, `place`, `cts`, `repair`, `global_route`, `route`, `route_repair` (both
rounds), `route_fix`, `final` and `gds` for the base, and `make eco` for the
ECO revision. A stage runs again when the content of its inputs changes.
`make views` and `make views-eco` write the hand-off views of each revision
(see `doc/handoff.rst`), `make cases` regenerates the testbench cases from the
reference model, `make power-sources` the supply feed points of the
IR-drop analysis, and `make report-decap` the decap of a final database by
tile and beside the clock tree and the SRAMs' supply pins.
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
