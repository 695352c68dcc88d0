# Cassiabark-STR

Cassiabark-STR is the symbol timing acquisition and tracking block of one
channel of a DVB-S2/DVB-C demodulator. It captures blocks of 8-bit complex
samples into two ping-pong banks of SRAM, searches a block for the symbol rate
with six parallel search lanes, presets a cubic Farrow and Gardner tracking
loop from the best rate, and delivers 10-bit complex samples at two samples a
symbol to the equalizer. It is built flat in IHP SG13G2 at 120 MHz, with 13
SRAM macros, and has an AXI4-Lite register interface at 60 MHz.

![Placed layout, run P3](runs/images/place_3.png)

The design is **not signed off**. The figures below come from the runs named
in each row.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Search pass at the slowest step | at most 28,000 cycles | 27,344 | bench `workload` (6e02260) |
| Window-to-output latency | at most 8 cycles | 7, or 8 behind a second interpolant | bench `track2`, `track_below2` (6e02260) |
| Error-to-NCO latency | at most 7 cycles | 4, outputs match the model | bench `track*` (6e02260) |
| Line and branch coverage | at least 90% | 98.8% and 97.7% | `signoff --only coverage` (6e02260) |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` (6e02260) |
| Cells | about 32,000 | 59,320 logic cells | synthesis in placement P2 (6e02260) |
| Placed worst slack, slow corner | at least -0.42 ns | +0.342 ns | placement P3 (fb565ce) |
| Setup slack, slow corner, routed | at least 0 | not yet routed | |
| Hold slack, fast corner, routed | at least 0 | not yet routed | |
| Clock insertion delay and spread | 3.0 ns and 0.6 ns | spread about 1.4 ns, first tree | clock tree P3 (fb565ce) |
| Utilization | 54 +/- 2% | 57.8% before the tree, outline provisional | placement P2 (6e02260) |
| Static IR drop | 3% per rail | not run | |

## Status

Closed: the specification and interface description, the design review table,
the bit-exact reference model and its cases, the full RTL at six lanes, the
self-checking testbench (twelve runs, all passing), coverage and mutants, the
constraints for both modes, and the flow through placement (worst setup slack
+0.342 ns at the slow corner) with the early sign-off passing on the placed
database. Scan stitching and the clock tree stages exist and have run once.

Open: the clock tree's spread, a blockage that keeps the north part of the
east column free for the ECO, routing, the GDS, the scan shift and clock
checks on the final database, the whole sign-off run, RTL freeze with the
final outline, the ECO revision and the hand-off views.

## Building and testing

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: the function checks (`signoff run signoff/str.toml --only
lock,design,bench,coverage,mutants`), the flow through placement with its
stop conditions and their planted faults, the floorplan check on the placed
design and on a damaged copy, and `signoff run --early` on the placed
database. Single stages are `make synth`, `floorplan`, `pdn`, `global_place`
and `place`, and `make cases` regenerates the testbench cases from the
reference model.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and flow fault scripts |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records and layout pictures |
