# ----------------------------------------------------------------------------
# crossing_routed_column.py  Refresh the crossing table's routed column
# ----------------------------------------------------------------------------
"""Write the worst routed delay of each row of the specification's crossing
table from one seed's crossing report.

Usage: crossing_routed_column.py SPEC REPORT

The rows are matched on their from, to and content cells. A row that the
report does not give, or a report row that the table does not hold, is an
error and nothing is written.
"""

import re
import sys

ROW_START = "   * - "
CELL = "     - "


def report_rows(path):
    rows = {}
    closing = False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("crossings: "):
            closing = True
            continue
        if not line.startswith("| ") or line.startswith("| From ") or line.startswith("|---"):
            continue
        cells = [cell.strip() for cell in line.strip("|").split(" | ")]
        if len(cells) != 8:
            raise SystemExit("crossing_routed_column: unparsed report line: %s" % line)
        if not cells[0]:
            continue
        rows[(cells[0], cells[1], cells[2])] = cells[4]
    if not closing:
        raise SystemExit("crossing_routed_column: report %s has no closing line" % path)
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    spec_path, report_path = sys.argv[1], sys.argv[2]
    figures = report_rows(report_path)
    lines = open(spec_path).read().split("\n")

    # The list-table that follows the Crossings heading
    start = next((i for i in range(1, len(lines))
                  if lines[i] == "Crossings" and set(lines[i + 1]) == {"-"}), None)
    if start is None:
        raise SystemExit("crossing_routed_column: no Crossings section in %s" % spec_path)
    table = next(i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::"))

    used = set()
    index = table
    rows = 0
    while index < len(lines):
        if lines[index].startswith(ROW_START):
            cells = [index]
            probe = index + 1
            while probe < len(lines) and lines[probe].startswith(CELL):
                cells.append(probe)
                probe += 1
            if len(cells) != 6:
                raise SystemExit("crossing_routed_column: row at line %d has %d cells" % (index + 1, len(cells)))
            key = (lines[cells[0]][len(ROW_START):], lines[cells[1]][len(CELL):],
                   lines[cells[2]][len(CELL):])
            if key == ("From", "To", "Content"):
                index = probe
                continue
            if key not in figures:
                raise SystemExit("crossing_routed_column: the report has no row %s" % " | ".join(key))
            used.add(key)
            worst = figures[key]
            if worst != "-":
                if not re.fullmatch(r"\d+\.\d\d", worst):
                    raise SystemExit("crossing_routed_column: unparsed figure %s" % worst)
                lines[cells[5]] = CELL + worst
            rows += 1
            index = probe
        elif lines[index].strip() == "" or lines[index].startswith("   :") or index == table:
            index += 1
        else:
            break

    extra = set(figures) - used
    if extra:
        raise SystemExit("crossing_routed_column: the table has no row %s" % " | ".join(sorted(extra)[0]))
    open(spec_path, "w").write("\n".join(lines))
    print("crossing_routed_column: %d rows written from %s" % (rows, report_path))


if __name__ == "__main__":
    main()
