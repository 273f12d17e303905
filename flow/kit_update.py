#!/usr/bin/env python3
"""Late kit update: a run-time copy of the ASAP7 files that it changes."""

import argparse
import gzip
import re
import sys
from pathlib import Path

SCALE = 1.08
SCALED_METALS = range(1, 8)
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BRACE = re.compile(r"[{}]")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# The multi-bit flops' libraries (*_FAKE.lib) are read only with CLUSTER_FLOPS,
# which this flow leaves unset, so they are not scanned.
def liberty_files(platform):
    """The cell libraries that the platform's corner lists name, in every Vt and corner."""
    config = (platform / "config.mk").read_text()
    templates = sorted(set(re.findall(r"asap7sc7p5t_\w+?_PLACEHOLDERVT_(?:SS|TT|FF)_nldm_\d+\.lib(?:\.gz)?", config)))
    files = []
    for vt in VT_SUFFIXES:
        for template in templates:
            path = platform / "lib" / "NLDM" / template.replace("PLACEHOLDER", VT_SUFFIXES[vt])
            if not path.exists():
                sys.exit(f"kit update: {path} is missing")
            files.append((vt, path))
    return files


def cells_of(text):
    """{cell name: body} of a Liberty file, with comments taken out."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace[0] == "{" else -1
            if depth == 0:
                break
        cells[match[1]] = text[match.end():brace.start()]
    return cells


def drive(name):
    """Drive strength from an ASAP7 name: xp33 is 0.33, x1p5 is 1.5."""
    match = re.search(r"x(\d*)p?(\d*)(?:DC|f)?_ASAP7", name)
    whole, fraction = match[1] or "0", match[2] or "0"
    return float(f"{whole}.{fraction}")


# Banned cells
# The ban on SLVT flops and latches is read as a ban on every SLVT cell that
# holds state: flip-flops (ff, ff_bank), latches (latch, latch_bank) and the
# clock gates, whose enable is held by a latch inside the cell (statetable in
# this Liberty). The lockup latches of the scan chains are plain DLL latches,
# so they fall under the latches.
def banned_cells(platform):
    sequential = {"flip-flops": set(), "latches": set(), "clock gates": set()}
    complex_gates = {vt: set() for vt in VT_SUFFIXES}
    for vt, path in liberty_files(platform):
        for name, body in cells_of(read_text(path)).items():
            groups = set(re.findall(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", body, re.M))
            if vt == "SLVT" and groups:
                if "statetable" in groups or "clock_gating_integrated_cell" in body:
                    sequential["clock gates"].add(name)
                elif groups & {"ff", "ff_bank"}:
                    sequential["flip-flops"].add(name)
                else:
                    sequential["latches"].add(name)
            # AOI and OAI gates: each digit is one leg's input count.
            legs = re.match(r"(?:AOI|OAI)(\d+)x", name)
            if legs and max(map(int, legs[1])) >= 3 and drive(name) < 1.0:
                complex_gates[vt].add(name)
    return sequential, complex_gates


# An unchanged file keeps its date, because make judges the ECO's database
# by the dates of the kit files
def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# Layer RC for the flow's estimates
def scale_set_rc(source, target):
    lines, changed = [], []
    for line in source.read_text().splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\b", line)
        average = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line)
        if (layer and int(layer[1]) in SCALED_METALS) or average:
            value = re.search(r"-capacitance\s+(\S+)", line)
            new = float(value[1]) * SCALE
            line = line[:value.start(1)] + format(new, ".12g") + line[value.end(1):]
            changed.append(f"{'M' + layer[1] if layer else 'wire -' + average[1]}: {value[1]} -> {new:.6g}")
        lines.append(line)
    write_if_changed(target, "# Late kit update: capacitance x1.08 on M1 to M7 and in the wire averages\n" + "\n".join(lines) + "\n")
    return changed


# Extraction rules
# Each table belongs to the metal named in its header (Metal N OVER/UNDER/
# DIAGUNDER/OVERUNDER), and its rows are distance, coupling, fringe and
# resistance. Coupling and fringe of M1 to M7 are scaled, so a wire of M7 under
# M8 takes the new value while M8's own tables keep theirs. RESOVER tables hold
# distances and resistance only, and stay as they are.
def scale_rules(source, target):
    metal, kind, scaled = None, None, {}
    out = []
    for line in source.read_text().splitlines():
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            metal, kind = int(header[1]), header[2]
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r"[-+0-9.eE]+", "".join(fields)) and metal in SCALED_METALS and kind != "RESOVER":
            distance, coupling, fringe, resistance = fields
            line = " ".join([distance, *(format(float(value) * SCALE, ".12g") for value in (coupling, fringe)), resistance])
            scaled[metal] = scaled.get(metal, 0) + sum(float(value) != 0 for value in (coupling, fringe))
        out.append(line)
    write_if_changed(target, "\n".join(out) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--dont-use", default="", help="the project's own DONT_USE_CELLS")
    args = parser.parse_args()
    out = args.out
    (out / "rcx").mkdir(parents=True, exist_ok=True)

    sequential, complex_gates = banned_cells(args.platform)
    names = []
    print("Banned cells")
    for group, found in sequential.items():
        print(f"  SLVT {group}: {len(found)} ({' '.join(sorted(found))})")
        names += sorted(found)
    for vt, found in complex_gates.items():
        print(f"  AOI/OAI with a leg of 3 or more inputs below x1, {vt}: {len(found)} ({' '.join(sorted(found))})")
        names += sorted(found)
    print(f"  total: {len(names)}")
    if not all(sequential.values()) or not all(complex_gates.values()):
        sys.exit("kit update: a group of banned cells is empty, so the Liberty was not read as expected")
    write_if_changed(out / "dont_use.txt", "\n".join(names) + "\n")
    write_if_changed(out / "dont_use.mk", f"KIT_DONT_USE := {' '.join(args.dont_use.split() + names)}\n")

    print("Layer RC (setRC.tcl), capacitance per um in fF")
    for change in scale_set_rc(args.platform / "setRC.tcl", out / "setRC.tcl"):
        print(f"  {change}")

    # The flow's RCX_RULES and sign-off's rules for SS, TT and FF are one file.
    config = (args.platform / "config.mk").read_text()
    rules = re.search(r"^export RCX_RULES\s*=\s*\$\(PLATFORM_DIR\)/(\S+)", config, re.M)[1]
    scaled = scale_rules(args.platform / rules, out / "rcx" / Path(rules).name)
    print(f"Extraction rules ({rules}): capacitance values scaled per metal, "
          + ", ".join(f"M{metal} {count}" for metal, count in sorted(scaled.items())))

    # The technology LEF gives no capacitance, so it needs no copy. Extraction
    # and the flow's estimates take theirs from the rules and setRC.tcl.
    tech_lef = re.search(r"^export TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/(\S+)", config, re.M)[1]
    if re.search(r"^\s*(EDGE)?CAPACITANCE\b", (args.platform / tech_lef).read_text(), re.M):
        sys.exit(f"kit update: {tech_lef} carries capacitance, and this script scales none in a LEF")
    print(f"Technology LEF ({tech_lef}): no CAPACITANCE or EDGECAPACITANCE, no copy written")
    print(f"Kit update written to {out}")


if __name__ == "__main__":
    main()
