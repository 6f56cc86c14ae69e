#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_doc.py  Register table against the interface document
# ----------------------------------------------------------------------------
"""Compares registers.tsv with the register map tables of the interface
document: every register with its address, stride, count, access, reset value
and field bit ranges, in both directions. Fails on any difference or on a
table row that it cannot read."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_regs  # noqa: E402

# Counts of the indexed registers, named by their index letter in the document
INDEX_COUNT = {"p": None, "i": 32, "c": 16, "e": 6}
# Ports have eight registers each, links two; the table section decides.
SECTION_PORT_COUNT = {"Port registers": 8, "Trace and counter registers": 8,
                      "Shell registers": 2}
ENGINE_BASE = 0x10000
ENGINE_STRIDE = 0x100
# Registers whose field layout is given in the fault record section
FIELDS_ELSEWHERE = {"FQ_WORD0", "FQ_WORD1"}

ADDRESS = re.compile(r"^(0x[0-9A-Fa-f]+)(?:\s*\+\s*(0x[0-9A-Fa-f]+|\d+)([a-z]))?$")
RANGE = re.compile(r"(?<![A-Za-z0-9_])\[(\d+)(?::(\d+))?\]")


class DocError(Exception):
    pass


def simple_tables(lines):
    """Yields (section title, header cells, rows) for each simple table."""
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.match(r"^-{4,}$", lines[index + 1]) and line.strip():
            section = line.strip()
        if re.match(r"^=+(\s+=+)+\s*$", line):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            header = cut(lines[index + 1], spans)
            if not re.match(r"^=+(\s+=+)+\s*$", lines[index + 2]):
                raise DocError(f"line {index + 3}: table header not closed")
            rows = []
            row_index = index + 3
            while not re.match(r"^=+(\s+=+)+\s*$", lines[row_index]):
                cells = cut(lines[row_index], spans)
                if cells[0] == "" and rows:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                elif any(cells):
                    rows.append(cells)
                row_index += 1
            yield section, header, rows
            index = row_index + 1
            continue
        index += 1


def cut(line, spans):
    cells = []
    for number, (start, end) in enumerate(spans):
        stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
        cells.append(line[start:stop].strip())
    return cells


def document_registers(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = text.find("\nRegister map\n=")
    end = text.find("\nFault record\n=")
    if start < 0 or end < 0:
        raise DocError(f"{path}: register map section not found")
    lines = text[start:end].split("\n")

    found = {}
    tables = 0
    for section, header, rows in simple_tables(lines):
        columns = {name: number for number, name in enumerate(header)}
        if "Name" not in columns or not ({"Address", "Offset"} & columns.keys()):
            continue
        tables += 1
        for row in rows:
            cell = {name: row[number] for name, number in columns.items()}
            name = cell["Name"]
            if " " in name:
                continue
            name = re.sub(r"_i$", "", name)
            base = 0
            stride = 0
            count = 1
            if "Offset" in cell:
                name = "ENGINE_" + name
                base = ENGINE_BASE
                stride = ENGINE_STRIDE
                count = INDEX_COUNT["e"]
                offset = int(cell["Offset"], 16)
            else:
                match = ADDRESS.match(cell["Address"])
                if not match:
                    raise DocError(f"{name}: address '{cell['Address']}' not read")
                offset = int(match.group(1), 16)
                if match.group(2):
                    stride = int(match.group(2), 0)
                    letter = match.group(3)
                    if letter not in INDEX_COUNT:
                        raise DocError(f"{name}: index '{letter}' unknown")
                    count = INDEX_COUNT[letter] or SECTION_PORT_COUNT.get(section)
                    if count is None:
                        raise DocError(f"{name}: no count for index {letter} in '{section}'")
            reset = cell.get("Reset", "") or "0"
            ranges = set()
            for match in RANGE.finditer(cell["Fields"]):
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) else high
                ranges.add((high, low))
            if name in found:
                raise DocError(f"{name}: given twice in the document")
            found[name] = {"address": base + offset, "stride": stride, "count": count,
                           "access": cell["Access"], "reset": int(reset, 0), "ranges": ranges}
    if tables < 6:
        raise DocError(f"{path}: {tables} register tables read, 6 expected")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("document")
    args = parser.parse_args()

    try:
        table = {reg["name"]: reg for reg in gen_regs.parse_table(args.table)}
        document = document_registers(args.document)
    except (gen_regs.TableError, DocError, OSError, ValueError) as error:
        print(f"check_doc: {error}", file=sys.stderr)
        return 1

    problems = []
    for name in sorted(document.keys() - table.keys()):
        problems.append(f"{name}: in the document, not in the table")
    for name in sorted(table.keys() - document.keys()):
        problems.append(f"{name}: in the table, not in the document")
    for name in sorted(document.keys() & table.keys()):
        doc = document[name]
        reg = table[name]
        for key in ("address", "stride", "count", "access", "reset"):
            if doc[key] != reg[key]:
                show = (lambda v: f"0x{v:X}") if isinstance(doc[key], int) else str
                problems.append(f"{name}: {key} {show(reg[key])} in the table, "
                                f"{show(doc[key])} in the document")
        ranges = {(high, low) for _, high, low, _ in reg["fields"]}
        if doc["ranges"] - ranges:
            problems.append(f"{name}: document bits {sorted(doc['ranges'] - ranges)} not in the table")
        if ranges - doc["ranges"] and name not in FIELDS_ELSEWHERE:
            problems.append(f"{name}: table bits {sorted(ranges - doc['ranges'])} not in the document")

    for problem in problems:
        print(f"check_doc: {problem}", file=sys.stderr)
    if problems:
        print(f"check_doc: {len(problems)} differences between {args.table} and {args.document}",
              file=sys.stderr)
        return 1
    print(f"check_doc: {len(table)} registers of {args.table} match {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
