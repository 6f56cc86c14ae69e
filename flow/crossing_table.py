# ----------------------------------------------------------------------------
# crossing_table.py  Rows of the specification's crossing table
# ----------------------------------------------------------------------------

import re


class TableError(Exception):
    pass


def table_rows(lines, path):
    """Cells of each row of the list-table under the "Crossings" title, the
    header row first, as [line index, text] with wrapped lines joined."""
    starts = [i for i, line in enumerate(lines[:-1])
              if line.strip() == "Crossings" and set(lines[i + 1].strip()) == {"-"}]
    if not starts:
        raise TableError("no Crossings section in %s" % path)
    rows = []
    table = False
    for index in range(starts[0] + 2, len(lines)):
        line = lines[index]
        if line.startswith(".. list-table::"):
            table = True
            continue
        if table and line and not line.startswith(" "):
            break
        if not table:
            continue
        cell = re.match(r"^   (\*| ) - (.*)$", line)
        if cell:
            if cell.group(1) == "*":
                rows.append([])
            rows[-1].append([index, cell.group(2).strip()])
        elif line.startswith("       ") and rows:
            rows[-1][-1][1] += " " + line.strip()
    if len(rows) < 2:
        raise TableError("no crossing rows in %s" % path)
    return rows
