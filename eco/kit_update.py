#!/usr/bin/env python3
# ============================================================================
# kit_update.py    Updated ASAP7 kit for the late ECO
# ============================================================================

import argparse
import gzip
import hashlib
import io
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Update
# ----------------------------------------------------------------------------

CAP_SCALE = 1.12
SCALED_LAYERS = (2, 3, 4, 5)
SLVT_MIN_DRIVE = 2.0

THRESHOLDS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
FAMILIES = (
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
)
MACRO_LIBS = ("fakeregfile_64x64.lib",)

PROJECT_DIR = Path(__file__).resolve().parent.parent
LAYER_RC = PROJECT_DIR / "flow" / "layer_rc.tcl"

CELL_LINE = re.compile(r'^(\s*)cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
FUNCTION_LINE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
INPUT_LINE = re.compile(r"^\s*direction\s*:\s*input\b")
DONT_USE_LINE = re.compile(r"^\s*dont_use\s*:")
AOI_OAI_XP33 = re.compile(r"^(AOI|OAI)\d+xp33_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?f?$")


def fail(message):
    sys.exit(f"kit_update: {message}")


def library_names():
    names = []
    for vt in THRESHOLDS:
        for corner in CORNERS:
            for family in FAMILIES:
                names.append("asap7sc7p5t_" + family.format(vt=vt, corner=corner))
    return names + list(MACRO_LIBS)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", encoding="ascii", newline="") as stream:
            return stream.read()
    return path.read_text(encoding="ascii")


def put_bytes(path, data):
    # A file is written only when its content changes, and then by renaming
    # a full copy into place, so that a run reading the kit beside this one
    # never sees a file rewritten or half written.
    path = Path(path)
    if path.is_file() and path.read_bytes() == data:
        return False
    partial = path.with_name(path.name + ".partial")
    partial.write_bytes(data)
    os.replace(partial, path)
    return True


def write_text(path, text):
    # A fixed gzip header (no name, no time) keeps the output byte for byte
    # the same from run to run.
    data = text.encode("ascii")
    if path.suffix == ".gz":
        raw = io.BytesIO()
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=9, mtime=0) as stream:
            stream.write(data)
        data = raw.getvalue()
    return put_bytes(path, data)


# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

def drive_strength(name):
    stem = name.split("_ASAP7_")[0]
    match = DRIVE.search(stem)
    if not match or not (match.group(1) or match.group(2)):
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def liberty_cells(text):
    cells = {}
    current = None
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if match:
            current = {"inputs": 0, "functions": []}
            cells[match.group(2)] = current
        elif current is not None:
            if INPUT_LINE.match(line):
                current["inputs"] += 1
            function = FUNCTION_LINE.match(line)
            if function:
                current["functions"].append(re.sub(r"[\s()]", "", function.group(1)))
    return cells


def is_banned(name, cell):
    if AOI_OAI_XP33.match(name):
        return True
    if not name.endswith("_ASAP7_75t_SL"):
        return False
    single = cell["inputs"] == 1 and cell["functions"] and all(f in ("A", "!A") for f in cell["functions"])
    drive = drive_strength(name)
    return bool(single) and drive is not None and drive < SLVT_MIN_DRIVE


# Banned cells are marked rather than removed. The timer must still read a
# frozen database that holds them, and the repair and synthesis keep to the
# mark.
def mark_dont_use(text, banned):
    lines = text.splitlines(keepends=True)
    marked = []
    output = []
    for line in lines:
        output.append(line)
        match = CELL_LINE.match(line)
        if match and match.group(2) in banned:
            output.append(f"{match.group(1)}  dont_use : true;\n")
            marked.append(match.group(2))
    return "".join(output), marked


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------

LAYER_RC_LINE = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC_LINE = re.compile(r"^(set_wire_rc\s+-(?:signal|clock)\b.*-capacitance\s+)(\S+)(.*)$")


def scale_value(text, digits):
    value = float(text) * CAP_SCALE
    return f"{value:.{digits}E}" if "E" in text.upper() else f"{value:.6g}"


def scale_layer_rc(text):
    output = []
    for line in text.splitlines(keepends=True):
        body = line.rstrip("\n")
        layer = LAYER_RC_LINE.match(body)
        wire = WIRE_RC_LINE.match(body)
        if layer and int(layer.group(2)) in SCALED_LAYERS:
            digits = len(layer.group(3).upper().split("E")[0].split(".")[-1])
            body = layer.group(1) + scale_value(layer.group(3), digits) + layer.group(4)
        elif wire:
            # Placement estimates take only these averaged values, and signal
            # and clock wiring lies mostly on M2 to M5, so they take the full
            # rise too.
            digits = len(wire.group(2).upper().split("E")[0].split(".")[-1])
            body = wire.group(1) + scale_value(wire.group(2), digits) + wire.group(3)
        output.append(body + ("\n" if line.endswith("\n") else ""))
    return "".join(output)


def project_layer_rc(text):
    source = re.compile(r"^source[ \t]+\$::env\(PLATFORM_DIR\)/setRC\.tcl[ \t]*$", re.M)
    if len(source.findall(text)) != 1:
        fail(f"{LAYER_RC} does not source the platform's setRC.tcl exactly once")
    text = source.sub("source [file join [file dirname [info script]] setRC.tcl]", text)
    return scale_layer_rc(text)


def layer_caps(text):
    caps = {}
    for line in text.splitlines():
        layer = LAYER_RC_LINE.match(line)
        if layer:
            caps[f"M{layer.group(2)}"] = float(layer.group(3))
        wire = WIRE_RC_LINE.match(line)
        if wire:
            caps[line.split()[1]] = float(wire.group(2))
    return caps


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Each table row of the rules is separation, coupling, fringe and resistance.
# The resistance tables (RESOVER) keep two separations in the first columns,
# so only the capacitance tables of the raised layers are scaled.
SECTION_LINE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|DIAGUNDER|OVER|UNDER)\b")
ROW_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def rule_rows(text):
    rows = []
    section = None
    in_table = False
    for number, line in enumerate(text.splitlines()):
        header = SECTION_LINE.match(line)
        if header:
            section = (int(header.group(1)), header.group(2), line.strip())
            in_table = False
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and section:
            row = ROW_LINE.match(line)
            if not row:
                fail(f"unexpected rules row at line {number + 1}: {line!r}")
            rows.append((number, section, row.groups()))
    return rows


def scaled_section(section):
    return section is not None and section[0] in SCALED_LAYERS and section[1] != "RESOVER"


def scale_rules(text):
    lines = text.splitlines(keepends=True)
    for number, section, fields in rule_rows(text):
        if not scaled_section(section):
            continue
        separation, coupling, fringe, resistance = fields
        coupling = f"{float(coupling) * CAP_SCALE:.6g}"
        fringe = f"{float(fringe) * CAP_SCALE:.6g}"
        ending = "\n" if lines[number].endswith("\n") else ""
        lines[number] = f"{separation} {coupling} {fringe} {resistance}{ending}"
    return "".join(lines)


# ----------------------------------------------------------------------------
# Checks of the written kit
# ----------------------------------------------------------------------------

def close(new, old):
    return abs(new - old * CAP_SCALE) <= 1e-5 * abs(old * CAP_SCALE) + 1e-30


def check_rules(old_text, new_text):
    old_lines = old_text.splitlines()
    new_lines = new_text.splitlines()
    if len(old_lines) != len(new_lines):
        return [f"rules: {len(new_lines)} lines against {len(old_lines)}"], [], {}
    errors = []
    rows = {number: (section, fields) for number, section, fields in rule_rows(old_text)}
    raised = {layer: 0 for layer in SCALED_LAYERS}
    samples = []
    for number, (old_line, new_line) in enumerate(zip(old_lines, new_lines)):
        entry = rows.get(number)
        if entry is None or not scaled_section(entry[0]):
            if old_line != new_line:
                errors.append(f"rules line {number + 1} changed outside M2 to M5 capacitance: {new_line!r}")
            continue
        section, old_fields = entry
        new_fields = new_line.split()
        if len(new_fields) != 4 or new_fields[0] != old_fields[0] or new_fields[3] != old_fields[3]:
            errors.append(f"rules line {number + 1}: separation or resistance changed: {new_line!r}")
            continue
        for column in (1, 2):
            old_value = float(old_fields[column])
            new_value = float(new_fields[column])
            if not close(new_value, old_value):
                errors.append(f"rules line {number + 1} column {column + 1}: {new_value:g} is not "
                              f"{CAP_SCALE} x {old_value:g}")
            elif old_value != 0.0:
                if raised[section[0]] == 0:
                    samples.append(f"  {section[2]:<28} {old_fields[0]:>6}  column {column + 1} "
                                   f"{old_value:.6g} -> {new_value:.6g}")
                raised[section[0]] += 1
    for layer, count in raised.items():
        if count == 0:
            errors.append(f"rules: no capacitance of Metal {layer} was raised")
    return errors, samples, raised


def check_layer_rc(old_text, new_text, name):
    errors = []
    old_caps = layer_caps(old_text)
    new_caps = layer_caps(new_text)
    if set(old_caps) != set(new_caps):
        return [f"{name}: capacitance entries differ: {sorted(old_caps)} against {sorted(new_caps)}"], []
    samples = []
    for key, old_value in sorted(old_caps.items()):
        scaled = key in {f"M{layer}" for layer in SCALED_LAYERS} or key in ("-signal", "-clock")
        new_value = new_caps[key]
        if scaled and not close(new_value, old_value):
            errors.append(f"{name}: {key} capacitance {new_value:g} is not {CAP_SCALE} x {old_value:g}")
        if not scaled and new_value != old_value:
            errors.append(f"{name}: {key} capacitance changed from {old_value:g} to {new_value:g}")
        samples.append(f"  {name:<12} {key:<8} {old_value:.5e} -> {new_value:.5e}")
    strip = re.compile(r"-capacitance\s+\S+")
    for old_line, new_line in zip(old_text.splitlines(), new_text.splitlines()):
        if strip.sub("", old_line) != strip.sub("", new_line) and "source" not in old_line:
            errors.append(f"{name}: line changed beyond its capacitance: {new_line!r}")
    return errors, samples


def check_liberty(old_text, new_text, banned, name):
    old_lines = old_text.splitlines()
    new_lines = new_text.splitlines()
    errors = []
    inserted = [line for line in new_lines if DONT_USE_LINE.match(line)]
    expected = sorted(cell for cell in liberty_cells(old_text) if cell in banned)
    if len(inserted) != len(expected):
        errors.append(f"{name}: {len(inserted)} dont_use marks for {len(expected)} banned cells")
    kept = [line for line in new_lines if not DONT_USE_LINE.match(line)]
    if kept != old_lines:
        errors.append(f"{name}: lines other than the dont_use marks changed")
    marked = []
    for number, line in enumerate(new_lines[:-1]):
        match = CELL_LINE.match(line)
        if match and DONT_USE_LINE.match(new_lines[number + 1]):
            marked.append(match.group(2))
    if sorted(marked) != expected:
        errors.append(f"{name}: marked cells differ from the banned cells")
    return errors


def check_kit(platform, output):
    errors = []
    banned_file = output / "banned_cells.txt"
    if not banned_file.is_file():
        return [f"{banned_file} is missing"]
    banned = set(banned_file.read_text().split())
    if not banned:
        errors.append("the banned list is empty")

    found = set()
    for name in library_names():
        old_path = platform / "lib" / "NLDM" / name
        new_path = output / "lib" / name
        if not new_path.is_file():
            errors.append(f"{new_path} is missing")
            continue
        old_text = read_text(old_path)
        new_text = read_text(new_path)
        found |= set(liberty_cells(old_text)) & banned
        errors += check_liberty(old_text, new_text, banned, name)
    if found != banned:
        errors.append(f"banned cells in no library: {sorted(banned - found)}")

    print("Layer capacitance, old -> new")
    for name, old_path in (("setRC.tcl", platform / "setRC.tcl"), ("layer_rc.tcl", LAYER_RC)):
        new_path = output / name
        if not new_path.is_file():
            errors.append(f"{new_path} is missing")
            continue
        old_text = old_path.read_text()
        new_text = new_path.read_text()
        if name == "layer_rc.tcl":
            old_text = old_text.replace("$::env(PLATFORM_DIR)/setRC.tcl", "")
            new_text = new_text.replace("[file join [file dirname [info script]] setRC.tcl]", "")
        layer_errors, samples = check_layer_rc(old_text, new_text, name)
        errors += layer_errors
        print("\n".join(samples))

    new_rules = output / "rcx_patterns.rules"
    if not new_rules.is_file():
        return errors + [f"{new_rules} is missing"]
    rule_errors, samples, raised = check_rules((platform / "rcx_patterns.rules").read_text(), new_rules.read_text())
    errors += rule_errors
    print("Extraction rules, first value raised in each layer")
    print("\n".join(samples))
    print("Capacitance values raised: " + ", ".join(f"M{layer} {count}" for layer, count in raised.items()))
    return errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_platform():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return None


def build_kit(platform, output):
    lib_dir = output / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)

    banned = set()
    for name in library_names():
        path = platform / "lib" / "NLDM" / name
        if not path.is_file():
            fail(f"{path} is missing")
        banned |= {cell for cell, data in liberty_cells(read_text(path)).items() if is_banned(cell, data)}

    counts = {}
    for name in library_names():
        new_text, marked = mark_dont_use(read_text(platform / "lib" / "NLDM" / name), banned)
        target = lib_dir / name
        if marked:
            write_text(target, new_text)
        else:
            put_bytes(target, (platform / "lib" / "NLDM" / name).read_bytes())
        counts[name] = len(marked)
    write_text(output / "banned_cells.txt", "".join(f"{cell}\n" for cell in sorted(banned)))

    write_text(output / "setRC.tcl", scale_layer_rc((platform / "setRC.tcl").read_text()))
    write_text(output / "layer_rc.tcl", project_layer_rc(LAYER_RC.read_text()))
    write_text(output / "rcx_patterns.rules", scale_rules((platform / "rcx_patterns.rules").read_text()))

    print(f"Banned cells: {len(banned)}")
    for name in sorted(counts):
        if counts[name]:
            print(f"  {name:<48} {counts[name]:3d} marked dont_use")


def digest(output):
    total = hashlib.sha256()
    for path in sorted(output.rglob("*")):
        if path.is_file():
            total.update(str(path.relative_to(output)).encode())
            total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes the updated ASAP7 kit of the late ECO.")
    parser.add_argument("output", help="folder for the updated kit")
    parser.add_argument("--platform", default=default_platform(),
                        help="installed ASAP7 platform (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--check", action="store_true", help="check an existing kit folder, write nothing")
    arguments = parser.parse_args()
    if not arguments.platform:
        fail("no platform folder: set FLOW_HOME or give --platform")
    platform = Path(arguments.platform)
    output = Path(arguments.output)

    if not arguments.check:
        build_kit(platform, output)

    errors = check_kit(platform, output)
    if errors:
        for error in errors[:20]:
            print(f"kit_update: FAIL {error}", file=sys.stderr)
        if len(errors) > 20:
            print(f"kit_update: FAIL and {len(errors) - 20} more", file=sys.stderr)
        sys.exit(1)
    print(f"kit_update: PASS {output} sha256 {digest(output)}")


if __name__ == "__main__":
    main()
