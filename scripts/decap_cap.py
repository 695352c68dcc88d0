#!/usr/bin/env python3
# Decoupling cell capacitance

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")
CORNERS = (
    ("typical", "mos_tt", 1.20, 25.0),
    ("slow", "mos_ss", 1.08, 125.0),
    ("fast", "mos_ff", 1.32, -40.0),
)
# Keep the frequencies a decade apart, since the deck sweeps one point a decade.
FREQUENCIES = (1e6, 1e7, 1e8)
REPORT_FREQUENCY = 1e7
AC_AMPLITUDE = 1e-3
OXIDE_AGREEMENT = 1.5
FREQUENCY_SPREAD_LIMIT = 0.02

CORNER_LIBRARY = "libs.tech/ngspice/models/cornerMOSlv.lib"
MODEL_LIBRARY = "libs.tech/ngspice/models/sg13g2_moslv_mod.lib"
PARAMETER_LIBRARY = "libs.tech/ngspice/models/sg13g2_moslv_parm.lib"
CELL_NETLIST = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
OSDI_MODULES = (
    "libs.tech/ngspice/osdi/psp103.osdi",
    "libs.tech/ngspice/osdi/psp103_nqs.osdi",
)

# The cells leave rfmode at 0, which selects the quasi-static PSP models below.
DEVICE_MODELS = {
    "sg13_lv_nmos": "sg13g2_lv_nmos_psp",
    "sg13_lv_pmos": "sg13g2_lv_pmos_psp",
}

VACUUM_PERMITTIVITY = 8.8541878128e-12
SPICE_SCALES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3,
                "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "doc" / "decap_cap.txt"


class GeneratorError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)(meg|[tgkmunpf])?[a-z]*", text.strip().lower())
    if not match:
        raise GeneratorError(f"cannot read the number '{text}'")
    return float(match.group(1)) * SPICE_SCALES.get(match.group(2), 1.0)


def read_kit_file(kit, relative):
    path = kit / relative
    if not path.is_file():
        raise GeneratorError(f"missing kit file {relative}")
    return path.read_text(errors="replace")


def logical_lines(text):
    lines = []
    for raw in text.splitlines():
        line = raw.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    return lines


# Read one cell's netlist

def read_cell(kit, cell):
    lines = logical_lines(read_kit_file(kit, CELL_NETLIST))
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0].lower() == ".subckt" and len(fields) > 1 and fields[1] == cell:
            pins = fields[2:]
            break
    else:
        raise GeneratorError(f"no cell {cell} in {CELL_NETLIST}")

    devices = []
    for line in lines[index + 1:]:
        fields = line.split()
        if fields[0].lower() == ".ends":
            break
        if not fields[0].lower().startswith("x") or len(fields) < 6:
            raise GeneratorError(f"{cell}: unexpected line '{line}'")
        model = fields[5]
        if model not in DEVICE_MODELS:
            raise GeneratorError(f"{cell}: device {fields[0]} uses {model}, which this script does not know")
        values = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
        if "w" not in values or "l" not in values:
            raise GeneratorError(f"{cell}: device {fields[0]} has no w or l")
        devices.append({
            "name": fields[0],
            "model": model,
            "width": spice_number(values["w"]),
            "length": spice_number(values["l"]),
            "multiplier": spice_number(values.get("m", "1")),
        })
    if not devices:
        raise GeneratorError(f"{cell}: no devices in {CELL_NETLIST}")
    if sorted(pin.upper() for pin in pins) != ["VDD", "VSS"]:
        raise GeneratorError(f"{cell}: pins {pins} are not VDD and VSS")
    return pins, devices


# Estimate the capacitance of the drawn oxide

def corner_parameters(kit, section):
    lines = logical_lines(read_kit_file(kit, CORNER_LIBRARY))
    parameters = {}
    inside = False
    for line in lines:
        fields = line.split()
        keyword = fields[0].lower()
        if keyword == ".lib" and len(fields) == 2 and fields[1] == section:
            inside = True
        elif keyword == ".endl" and inside:
            return parameters
        elif inside and keyword == ".param":
            name, value = line.split(None, 1)[1].split("=", 1)
            parameters[name.strip()] = spice_number(value)
    raise GeneratorError(f"no section {section} in {CORNER_LIBRARY}")


def model_parameter(lines, model, name):
    for line in lines:
        fields = line.split()
        if fields[0].lower() == ".model" and len(fields) > 1 and fields[1] == model:
            match = re.search(rf"\b{name}\s*=\s*('[^']*'|\S+)", line)
            if not match:
                raise GeneratorError(f"model {model} in {PARAMETER_LIBRARY} has no {name}")
            return match.group(1).strip("'")
    raise GeneratorError(f"no model {model} in {PARAMETER_LIBRARY}")


def oxide_capacitance(kit, devices, section):
    lines = logical_lines(read_kit_file(kit, PARAMETER_LIBRARY))
    corner = corner_parameters(kit, section)
    total = 0.0
    for device in devices:
        model = DEVICE_MODELS[device["model"]]

        # Resolve toxo, a nominal value times the corner's factor
        expression = model_parameter(lines, model, "toxo")
        match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*(?:\*\s*(\w+))?\s*", expression)
        if not match:
            raise GeneratorError(f"cannot read toxo = '{expression}' of {model}")
        thickness = float(match.group(1))
        if match.group(2):
            if match.group(2) not in corner:
                raise GeneratorError(f"section {section} sets no {match.group(2)}")
            thickness *= corner[match.group(2)]

        permittivity = spice_number(model_parameter(lines, model, "epsroxo"))
        area = device["width"] * device["length"] * device["multiplier"]
        total += VACUUM_PERMITTIVITY * permittivity / thickness * area
    return total


# Simulate one cell at one corner

def write_deck(kit, folder, cell, pins, section, supply, temperature):
    nodes = " ".join("vdd" if pin.upper() == "VDD" else "0" for pin in pins)
    lines = [
        f"* {cell} at {section}",
        f'.lib "{kit / CORNER_LIBRARY}" {section}',
        f'.include "{kit / CELL_NETLIST}"',
        f".temp {temperature}",
        f"Vsupply vdd 0 dc {supply} ac {AC_AMPLITUDE}",
        f"Xcell {nodes} {cell}",
        ".control",
        *(f"pre_osdi {kit / module}" for module in OSDI_MODULES),
        "op",
        f"wrdata {folder / 'op.txt'} i(vsupply)",
        f"ac dec 1 {min(FREQUENCIES)} {max(FREQUENCIES)}",
        f"wrdata {folder / 'ac.txt'} i(vsupply)",
        "quit",
        ".endc",
        ".end",
    ]
    deck = folder / "deck.cir"
    deck.write_text("\n".join(lines) + "\n")
    return deck


def run_ngspice(deck, log):
    # Run with -n so that no .spiceinit in the home or working folder loads other modules or options.
    result = subprocess.run(["ngspice", "-b", "-n", str(deck)], cwd=deck.parent,
                            capture_output=True, text=True, timeout=60)
    log.write_text(result.stdout + result.stderr)
    complaints = [line.strip() for line in (result.stdout + result.stderr).splitlines()
                  if re.search(r"\b(error|warning)\b", line, re.IGNORECASE)]
    if result.returncode != 0 or complaints:
        shown = "\n    ".join(complaints[:8]) or "(no message)"
        raise GeneratorError(f"ngspice failed on {deck} with exit {result.returncode}, see {log}:\n    {shown}")


def read_rows(path, columns):
    if not path.is_file():
        raise GeneratorError(f"ngspice wrote no {path.name}")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        try:
            row = [float(field) for field in line.split()]
        except ValueError:
            raise GeneratorError(f"cannot read '{line.strip()}' in {path}")
        if len(row) != columns or not all(math.isfinite(value) for value in row):
            raise GeneratorError(f"unexpected row '{line.strip()}' in {path}")
        rows.append(row)
    return rows


def simulate(kit, folder, cell, pins, section, supply, temperature):
    folder.mkdir()
    deck = write_deck(kit, folder, cell, pins, section, supply, temperature)
    run_ngspice(deck, folder / "ngspice.log")

    # Read the leakage from the operating point
    operating = read_rows(folder / "op.txt", 2)
    if len(operating) != 1:
        raise GeneratorError(f"{cell} at {section}: expected one operating point, got {len(operating)}")
    leakage = -operating[0][1]

    # Turn the supply current into admittance
    admittance = {}
    for frequency, real, imaginary in read_rows(folder / "ac.txt", 3):
        admittance[frequency] = complex(-real, -imaginary) / AC_AMPLITUDE
    found = sorted(admittance)
    if len(found) != len(FREQUENCIES) or any(
            not math.isclose(a, b, rel_tol=1e-6) for a, b in zip(found, sorted(FREQUENCIES))):
        raise GeneratorError(f"{cell} at {section}: AC frequencies {found}, expected {sorted(FREQUENCIES)}")
    admittance = {wanted: admittance[actual] for wanted, actual in zip(sorted(FREQUENCIES), found)}

    capacitance = {f: y.imag / (2 * math.pi * f) for f, y in admittance.items()}
    if any(value <= 0 for value in capacitance.values()):
        raise GeneratorError(f"{cell} at {section}: capacitance not positive {capacitance}")

    # Separate series resistance from gate leakage
    # Re(Y) holds the gate leakage conductance, flat in frequency, plus (wC)^2 R for a series R, so R comes
    # from its rise between the lowest and highest frequency; Re(Z) itself would count the leakage.
    low, high = min(FREQUENCIES), max(FREQUENCIES)
    rise = admittance[high].real - admittance[low].real
    susceptance_squared = admittance[high].imag ** 2 - admittance[low].imag ** 2
    resistance = rise / susceptance_squared
    if resistance <= 0:
        raise GeneratorError(f"{cell} at {section}: Re(Y) does not rise with frequency, no series resistance")

    return {"capacitance": capacitance, "resistance": resistance, "leakage": leakage}


# Write the table

def write_table(path, rows, spread):
    header = ("cell", "corner", "supply V", "temp C", "C fF", "oxide fF", "ESR ohm", "leakage nA")
    table = [header] + [(
        row["cell"], row["corner"], f"{row['supply']:.2f}", f"{row['temperature']:.0f}",
        f"{row['capacitance'] * 1e15:.2f}", f"{row['oxide'] * 1e15:.2f}",
        f"{row['resistance']:.2f}", f"{row['leakage'] * 1e9:.3f}") for row in rows]
    spread_text = "less than 0.001%" if spread < 1e-5 else f"at most {spread * 100:.3f}%"
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    text = [
        "Generated by python3 scripts/decap_cap.py; do not edit by hand.",
        "",
        "Capacitance between VDD and VSS of the decoupling cells",
        "",
    ]
    text += ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() for line in table]
    text += [
        "",
        f"C is Im(Y) / (2 pi f) of an AC analysis on VDD at {REPORT_FREQUENCY / 1e6:g} MHz, biased at the supply;",
        f"at {', '.join(f'{f / 1e6:g}' for f in FREQUENCIES)} MHz it differs by {spread_text}.",
        "The oxide estimate is eps0 epsroxo / toxo of each device's model at the corner times its drawn W x L.",
        "The simulated C sits below it: in inversion the model adds the depth of the channel charge (qmc) and",
        "the depletion of the gate polysilicon (npo) to the oxide, and the PMOS charge length is below drawn (dlq).",
        "ESR is the series resistance from the rise of Re(Y) between the lowest and highest frequency, with the",
        "gate leakage conductance taken out. The cells leave rfmode at 0, whose models are quasi-static, so it",
        "leaves out the distributed resistance of the channel.",
        "Leakage is the DC supply current of one cell.",
        "",
        "Kit files, relative to the kit root:",
        f"  cells      {CELL_NETLIST}",
        f"  corners    {CORNER_LIBRARY}, sections {', '.join(section for _, section, _, _ in CORNERS)}",
        f"  models     {MODEL_LIBRARY}, {PARAMETER_LIBRARY}",
        f"  simulator  ngspice -b -n, pre_osdi {', '.join(OSDI_MODULES)}",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Capacitance of the kit's decoupling cells from its device models")
    parser.add_argument("--cells", nargs="+", default=list(CELLS), help="cells to simulate")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="table to write")
    parser.add_argument("--keep", action="store_true", help="keep the ngspice decks")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Find kit and simulator
    if not os.environ.get("PDK_ROOT"):
        raise GeneratorError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    if re.search(r"\s", str(kit)):
        raise GeneratorError("the kit path has white space, which pre_osdi cannot take")
    for relative in (CORNER_LIBRARY, MODEL_LIBRARY, PARAMETER_LIBRARY, CELL_NETLIST, *OSDI_MODULES):
        if not (kit / relative).is_file():
            raise GeneratorError(f"missing kit file {relative}")
    if not shutil.which("ngspice"):
        raise GeneratorError("ngspice is not on PATH")
    print(f"kit {kit}", flush=True)

    # Read cells
    cells = {}
    for cell in arguments.cells:
        pins, devices = read_cell(kit, cell)
        cells[cell] = (pins, devices)
        shapes = ", ".join(f"{d['name']} {d['model']} {d['width'] * 1e6:g} x {d['length'] * 1e6:g} um" for d in devices)
        print(f"{cell}: {shapes}", flush=True)

    # Simulate every cell at every corner
    folder = Path(tempfile.mkdtemp(prefix="decap_cap_", dir="/tmp"))
    rows = []
    spread = 0.0
    for corner, section, supply, temperature in CORNERS:
        for cell, (pins, devices) in cells.items():
            print(f"{cell} {corner} ({section}, {supply:.2f} V, {temperature:g} C)", flush=True)
            result = simulate(kit, folder / f"{cell}_{corner}", cell, pins, section, supply, temperature)
            oxide = oxide_capacitance(kit, devices, section)
            values = result["capacitance"]
            capacitance = values[REPORT_FREQUENCY]
            spread = max(spread, *(abs(value / capacitance - 1) for value in values.values()))
            print("    C " + ", ".join(f"{value * 1e15:.3f} fF at {f / 1e6:g} MHz" for f, value in values.items()),
                  flush=True)
            print(f"    oxide estimate {oxide * 1e15:.3f} fF, ratio {oxide / capacitance:.3f}, "
                  f"ESR {result['resistance']:.3f} ohm, leakage {result['leakage'] * 1e9:.4f} nA", flush=True)
            rows.append({"cell": cell, "corner": corner, "supply": supply, "temperature": temperature,
                         "capacitance": capacitance, "oxide": oxide, "resistance": result["resistance"],
                         "leakage": result["leakage"]})

    # Check against the oxide and across frequency
    if spread > FREQUENCY_SPREAD_LIMIT:
        raise GeneratorError(f"C changes by {spread * 100:.2f}% across frequency, more than one figure can stand for")
    for row in rows:
        ratio = row["oxide"] / row["capacitance"]
        if row["corner"] == "typical" and not 1 / OXIDE_AGREEMENT <= ratio <= OXIDE_AGREEMENT:
            raise GeneratorError(f"{row['cell']} typical: oxide estimate is {ratio:.2f} times the simulation")

    write_table(arguments.output, rows, spread)
    if not arguments.keep:
        shutil.rmtree(folder)
    else:
        print(f"decks kept in {folder}", flush=True)
    shown = arguments.output.resolve()
    if shown.is_relative_to(REPOSITORY):
        shown = shown.relative_to(REPOSITORY)
    print(f"wrote {shown} in {time.monotonic() - started:.1f} s", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (GeneratorError, subprocess.TimeoutExpired, OSError) as error:
        print(f"decap_cap: {error}", file=sys.stderr)
        sys.exit(1)
