# Cassiabark-STR

Cassiabark-STR is the symbol timing acquisition and tracking block of one
channel of a DVB-S2/DVB-C demodulator. It captures blocks of 8-bit complex
samples into two ping-pong banks of SRAM, searches a block for the symbol rate
with six parallel search lanes, presets a cubic Farrow and Gardner tracking
loop from the best rate, and delivers 10-bit complex samples at two samples a
symbol to the equalizer. It is built flat in IHP SG13G2 at 120 MHz, with 13
SRAM macros, and has an AXI4-Lite register interface at 60 MHz.

![Routed layout, run R5](runs/images/route_5.png)

The design is **not signed off**. The RTL is frozen and the outline is fixed
at 3,311.52 x 1,655.64 um of core (3,321.12 x 1,670.76 um die, 5,548,794
um2). The last whole sign-off run was made on the final database of run R5
(flow of commit ecbc06d). Setup, recovery and functional hold passed at every
corner there, and four small misses remain, listed in `signoff/pending`. Its
figures are recorded in `runs/signoff.csv`, which `signoff run --record`
wrote. The figures below come from the runs named in each row, and the run
records in `runs/` give the details.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Search pass at the slowest step | at most 28,000 cycles | 27,344 | sign-off bench, R5 (ecbc06d) |
| Window-to-output latency | at most 8 cycles | 8 (track2 and track_below2), 7 (track4) | latency check, synthesized netlist (c9e80e8) and R5 final netlist (ecbc06d) |
| Error-to-NCO latency | at most 7 cycles | 4 | latency check, synthesized netlist (c9e80e8) and R5 final netlist (ecbc06d) |
| Line and branch coverage | at least 90% | 98.8% and 97.7% | sign-off, R5 (ecbc06d) |
| Mutants caught | all of the sign-off's bars | 90% of all, 95% of control | sign-off, R5 (ecbc06d) |
| Cells | about 32,000 | 59,320 logic cells | synthesis (6e02260) |
| Setup slack, slow corner | at least 0 | +0.160 ns | sign-off, R5 (ecbc06d) |
| Hold slack, functional mode | at least 0 | passed at every corner | sign-off, R5 (ecbc06d) |
| Hold slack, shift mode | at least 0 | -0.031 ns on 1 endpoint, fast corner | sign-off, R5 (ecbc06d) |
| Slew and capacitance | the kit's limits | 9 slew and 6 capacitance pins over, worst 2.600 ns and 376 fF | sign-off, R5 (ecbc06d) |
| Sample input hold, fast corner | at least 0 | +0.205 ns | sample hold check, R5 (ecbc06d) |
| Clock insertion delay | at most 3.0 ns | 2.902 ns | clock check, R5 (ecbc06d) |
| Clock spread | at most 0.6 ns | 0.465 ns | clock check, R5 (ecbc06d) |
| Utilization | 54 +/- 2% | 54.2% | floorplan check, R5 (ecbc06d) |
| Static IR drop | 3% per rail | 0.08% on VDD, 0.06% on VSS, fed at the chip grid's crossings | sign-off, R5 (ecbc06d) |
| Power, workload | | 72.0 mW | sign-off, R5 (ecbc06d) |
| DRC and LVS | clean | no DRC marker (the kit's main rules), LVS 11 of 11 items | sign-off, R5 (ecbc06d) |

## Status

Closed: the specification, interface description and integration notes, the
design review table, the bit-exact reference model and its cases, the full
RTL at six lanes (frozen), the self-checking testbench, coverage and mutants
in CI, the constraints for both modes, the fixed outline with the ECO area
blocked, the flow from synthesis to the GDS with a hand-built clock trunk and
two repair rounds on the routed wires, and `make views` for the hand-off
views (LEF, Liberty for each corner, SPEF, SDC, netlists, pin order and GDS,
see `doc/handoff.rst`). On run R5 the clock tree met its insertion and spread
targets and setup, recovery and functional hold met sign-off. The project's
own checks (floorplan, clock tree, scan shift, four-state reset, netlist
latencies, sample hold) run in `make signoff`, each with a planted fault that
it catches.

Open, with their figures in `signoff/pending`:

- Shift-mode hold on one scan input path (-0.031 ns at the fast corner). The
  repair rounds on the routed wires time functional mode only.
- Slew on the scan enable tree and capacitance on one core reset tree buffer.
  Both trees are built of `sg13g2_buf_1` cells at placement, and the repair
  rounds do not size them.
- The ECO revision (its script on the base database, its sign-off
  configuration and the check of its share of added or moved cells) is not
  yet in the repository.

## Building and testing

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the function checks (`signoff run signoff/str.toml --only
lock,design,bench,coverage,mutants`), the four-state reset simulation and its
planted fault, the flow through placement with its stop conditions and their
planted faults, the floorplan check on the placed design and on a damaged
copy, and `signoff run --early` on the placed database. It takes about 19
minutes.

`make signoff` builds every stage from a clean checkout to the GDS (about
four hours on 8 threads in run R5, most of it detailed routing and the
antenna and repair rounds) and then runs the
whole sign-off and the project's own checks on the final database, each with
its planted fault:

| Target | Check |
|---|---|
| `check-final` | utilization, SRAM strips and keep-outs, the ECO area, pin sides, scan chains |
| `check-clock` | insertion delay, spread, symbol registers against the mean, SRAM read registers against their macro |
| `check-scan` | a pattern flushed through every scan chain of the final netlist |
| `check-reset` | no control output unknown after either reset (RTL and final netlist) |
| `check-latency` | both fixed latencies in simulation of the synthesized and the final netlist |
| `check-sample-hold` | hold of the sample inputs at the fast corner |

Single stages are `make synth`, `floorplan`, `pdn`, `global_place`, `scan`,
`place`, `cts`, `repair`, `global_route`, `route`, `route_repair` (both
rounds), `final` and `gds`, and `make views` writes the hand-off views. A stage runs again when the content of its inputs changes. `make
cases` regenerates the testbench cases from the reference model, and `make
power-sources` the supply feed points of the IR-drop analysis.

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
