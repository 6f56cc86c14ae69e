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

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from crossing_table import TableError, table_rows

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
    try:
        rows = table_rows(lines, spec_path)
    except TableError as error:
        raise SystemExit("crossing_routed_column: %s" % error)

    used = set()
    for row in rows[1:]:
        if len(row) != 6:
            raise SystemExit("crossing_routed_column: row at line %d has %d cells" % (row[0][0] + 1, len(row)))
        key = (row[0][1], row[1][1], row[2][1])
        if key not in figures:
            raise SystemExit("crossing_routed_column: the report has no row %s" % " | ".join(key))
        used.add(key)
        worst = figures[key]
        if worst != "-":
            if not re.fullmatch(r"\d+\.\d\d", worst):
                raise SystemExit("crossing_routed_column: unparsed figure %s" % worst)
            lines[row[5][0]] = CELL + worst

    extra = set(figures) - used
    if extra:
        raise SystemExit("crossing_routed_column: the table has no row %s" % " | ".join(sorted(extra)[0]))
    open(spec_path, "w").write("\n".join(lines))
    print("crossing_routed_column: %d rows written from %s" % (len(rows) - 1, report_path))


if __name__ == "__main__":
    main()
