# Crossing check cases

Inputs for `make routed-checks-selftest`. `crossing_cases.v` has a core and
an sdram clock and three named synchronizers, which `crossing_table.rst`
lists in the layout of the specification's crossing table. The design is
placed and routed three times, and `flow/routed_crossings.py` must give the
readings in the following table.

| PLANT | Change | Reading |
|---|---|---|
| 0 | none | every crossing named and within 10 ns |
| 1 | the `u_sync_long` input passes a chain of 40 LUTs | that path over its bound |
| 2 | a core flop samples an sdram flop directly | a crossing flop that no row names |

`crossing_table_routed.rst` is the same table with a routed column, into
which `scripts/crossing_routed_column.py` must write plant 0's figures, and
from which it must stop when the report lacks one of the table's rows.
