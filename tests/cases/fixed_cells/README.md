# Fixed cell cases

Bad fixed-cell tables for `make fixed-cells-selftest`. Each is read by
`flow/fixed_cells.py` against the synthesized design, and each must stop
nextpnr before placement with its own message. `stop_before_place.py` is
run after the fixed-cell script in these checks and in `make fixed-cells`.
It lists the block RAMs that carry a bel and then stops nextpnr, so no
placement is made.

| File | Fault | Expected message |
|---|---|---|
| `missing_cell.txt` | a cell name that is not in the design | `no cell` |
| `not_ram.txt` | a cell that is an I/O logic cell | `not a DP16KD` |
| `no_bel.txt` | a site at column 9, which has no block RAM | `no block RAM bel` |
| `unparsed.txt` | a line without its bel | `unparsed line` |
