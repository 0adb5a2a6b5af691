#!/usr/bin/env python3
"""TAP instruction map of the block, read from the TAP's RTL source.

    tap_map.py --rtl rtl/me_tap.sv --csv map.csv
    tap_map.py --plusargs map.csv --out map.args

The first form writes one CSV row for each opcode with its instruction, data
register, length, reset value, capture value and a short description. The
second reads such a CSV back and writes the arguments of the TAP map bench,
so that the bench checks the file itself.
"""

import argparse
import csv
import re
import sys

COLUMNS = ["opcode", "instruction", "data_register", "length", "reset_value", "capture_value", "description"]

# Values that depend on the state of the clk domain and so cannot be read from the TAP source. The
# status word is 0 while no BIST has run since the core reset, and a clean run leaves done alone set.
STATE_VALUES = {"status": {"reset": 0x0, "after_bist": 0x1}}

# Short descriptions by data register. The fields of a status word and the outputs that a register
# drives are added from the source.
DESCRIPTIONS = {
    "bypass": "One-bit bypass, for every opcode without an instruction of its own",
    "idcode": "Device identification, read only",
    "scan_config": "Scan configuration, written at Update-DR and cleared in Test-Logic-Reset",
    "bist_control": "Memory BIST start level, written at Update-DR and cleared in Test-Logic-Reset."
                    " A run starts when it rises",
    "status": "Memory BIST status, read only. The fail flags read as 0 until done is 1",
}

NUMBER = re.compile(r"^(\d+)'([hdb])([0-9a-fA-F_]+)$")


class MapError(Exception):
    pass


def number(text):
    match = NUMBER.match(text.strip())
    if not match:
        raise MapError(f"not a sized number: {text}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2}[base])


def verilog_hex(width, value):
    return f"{width}'h{value:0{(width + 3) // 4}X}"


def block_after(text, anchor):
    """The case statement that follows the first line matching anchor"""
    start = re.search(anchor, text)
    if not start:
        raise MapError(f"no {anchor} in the TAP source")
    body = re.search(r"case\s*\(\s*instruction\s*\)(.*?)endcase", text[start.end():], re.S)
    if not body:
        raise MapError(f"no case on the instruction after {anchor}")
    return dict(re.findall(r"^\s*(\w+)\s*:\s*(.*?);\s*$", body.group(1), re.M))


def field_name(field, widths):
    """A status field by its plain name, the value it shows when valid, and its bits"""
    field = field.strip()
    if "?" in field:
        field = field.split("?", 1)[1].split(":", 1)[0].strip()
    name = re.sub(r"^bist_|_sync$", "", field)
    width = widths.get(field, 1)
    return f"{name}[{width - 1}:0]" if width > 1 else name


def read_tap(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    params = {name: number(value) for name, value in
              re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*([^;]+);", text)}
    widths = {}
    declarations = r"^\s*(?:(?:input|output)\s+)?logic\s*(?:\[(\d+):0\])?\s*([\w\s,]+?)\s*[;,)]"
    for high, names in re.findall(declarations, text, re.M):
        for name in names.split(","):
            widths[name.strip()] = int(high) + 1 if high else 1

    ir_width = widths.get("instruction")
    if not ir_width:
        raise MapError("no instruction register")
    captures = block_after(text, r"state\s*==\s*CAPTURE_DR")
    shifts = block_after(text, r"state\s*==\s*SHIFT_DR")
    reset_instruction = re.search(r"if\s*\(\s*!trst_n\s*\)\s*begin\s*instruction\s*<=\s*(\w+)\s*;", text)
    if not reset_instruction:
        raise MapError("no reset value of the instruction register")

    # Register reset values from the trst_n branches
    resets = {}
    for body in re.findall(r"if\s*\(\s*!trst_n\s*\)\s*begin(.*?)end", text, re.S):
        for name, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", body):
            resets[name] = value.strip()
    writable = set(re.findall(r"instruction\s*==\s*(\w+)\s*\)\s*begin\s*\w+\s*<=\s*dr_shift", text))
    outputs = {}
    for output, source in re.findall(r"assign\s+(\w+)\s*=\s*(\w+(?:\[\d+\])?)\s*;", text):
        outputs.setdefault(source, []).append(output)
    concats = dict(re.findall(r"assign\s+(\w+)\s*=\s*\{([^;]*)\}\s*;", text))

    def length(label):
        shift = shifts.get(label, shifts.get("default"))
        if shift is None:
            raise MapError(f"no shift of {label}")
        if re.fullmatch(r"dr_shift\[0\]\s*<=\s*tdi", shift):
            return 1
        match = re.fullmatch(r"dr_shift(?:\[(\d+):0\])?\s*<=\s*\{\s*tdi\s*,\s*dr_shift\[(\d+):1\]\s*\}", shift)
        if not match or (match.group(1) and int(match.group(1)) != int(match.group(2))):
            raise MapError(f"shift of {label} not understood: {shift}")
        return int(match.group(2)) + 1

    def capture(label):
        source = captures.get(label)
        match = re.fullmatch(r"dr_shift\s*<=\s*(.*)", source or "")
        if not match:
            raise MapError(f"no capture of {label}")
        value = match.group(1).strip()
        padded = re.fullmatch(r"\{\s*\d+'d0\s*,\s*(\w+)\s*\}", value)
        return padded.group(1) if padded else value

    rows = []
    labels = [label for label in captures if label != "default"]
    for opcode in range(1 << ir_width):
        label = next((name for name in labels if params[name][1] == opcode), None)
        key = label or "default"
        source = capture(key)
        row = {"opcode": verilog_hex(ir_width, opcode), "instruction": label or "BYPASS",
               "length": length(key)}
        width = row["length"]
        if source in params:
            register = source.removesuffix("_VALUE").lower()
            row["reset_value"] = row["capture_value"] = verilog_hex(width, params[source][1])
        elif NUMBER.match(source):
            register = "bypass"
            row["reset_value"] = row["capture_value"] = verilog_hex(width, number(source)[1])
        elif source in resets:
            register = source
            if widths.get(source) != width:
                raise MapError(f"{source} is {widths.get(source)} bits, its shift {width}")
            row["reset_value"] = verilog_hex(width, number(resets[source])[1])
            row["capture_value"] = source if width == 1 else f"{source}[{width - 1}:0]"
        elif source in STATE_VALUES and source in concats:
            register = source
            row["reset_value"] = verilog_hex(width, STATE_VALUES[source]["reset"])
            fields = ", ".join(field_name(field, widths) for field in concats[source].split(","))
            row["capture_value"] = (f"{{{fields}}}, {verilog_hex(width, STATE_VALUES[source]['after_bist'])}"
                                    f" after a clean BIST")
        else:
            raise MapError(f"capture of {key} not understood: {source}")
        if register not in DESCRIPTIONS:
            raise MapError(f"no description of the {register} register")
        row["data_register"] = register
        description = DESCRIPTIONS[register]
        if label and label == reset_instruction.group(1):
            description += ", selected after reset"
        if label and label in writable and register not in resets:
            raise MapError(f"{label} writes a register without a reset value")
        driven = []
        for bit in range(width):
            for name in [f"{register}[{bit}]"] + ([register] if width == 1 else []):
                driven += [f"bit {bit} drives {output}" if width > 1 else f"it drives {output}"
                           for output in outputs.get(name, [])]
        if driven:
            text = " and ".join(driven)
            description += ". " + text[0].upper() + text[1:]
        row["description"] = description
        rows.append(row)
    return rows


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def bench_arguments(path):
    """Bench arguments from a map: per row the opcode, length and reset value, and how the
    capture value is checked (a constant, a register read back after a write, or a status
    read after a clean BIST)"""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise MapError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise MapError(f"{path}: no rows")
    lines = [f"+rows={len(rows)}"]
    for index, row in enumerate(rows):
        where = f"{path} row {index + 1} ({row['instruction']})"
        _, opcode = number(row["opcode"])
        if not row["length"].isdigit() or not 1 <= int(row["length"]) <= 48:
            raise MapError(f"{where}: length {row['length']} outside 1 to 48")
        _, reset = number(row["reset_value"])
        capture = row["capture_value"]
        after = re.fullmatch(r"\{[^}]*\},\s*(\S+) after a clean BIST", capture)
        if NUMBER.match(capture):
            kind, value = "constant", number(capture)[1]
        elif re.fullmatch(r"[a-z_]\w*(\[\d+:0\])?", capture):
            kind, value = "register", reset
        elif after:
            kind, value = "status", number(after.group(1))[1]
        else:
            raise MapError(f"{where}: capture value not understood: {capture}")
        lines += [f"+row{index}_opcode={opcode:x}", f"+row{index}_length={row['length']}",
                  f"+row{index}_reset={reset:x}", f"+row{index}_kind={kind}", f"+row{index}_capture={value:x}",
                  f"+row{index}_name={row['instruction']}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", help="TAP source to read")
    parser.add_argument("--csv", help="instruction map to write")
    parser.add_argument("--plusargs", help="instruction map to read for the bench")
    parser.add_argument("--out", help="bench arguments to write")
    options = parser.parse_args()
    try:
        if options.rtl and options.csv:
            rows = read_tap(options.rtl)
            write_csv(rows, options.csv)
            print(f"TAP MAP {len(rows)} opcodes written to {options.csv}")
        elif options.plusargs and options.out:
            lines = bench_arguments(options.plusargs)
            with open(options.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        else:
            parser.error("give --rtl and --csv, or --plusargs and --out")
    except (MapError, OSError, KeyError) as error:
        print(f"TAP MAP ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
