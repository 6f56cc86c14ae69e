# 47 Receive CRC start select after the fold

## Cause

In run 46 the eth_rx0 path of seeds 1 and 3 is the receive CRC, ten LUT
levels from the received byte to the CRC register. The CRC module chose
the all-ones start value before folding the byte, so the frame start
decode (the SFD compare and the receive state) sat ahead of the XOR tree.

## Change

On branch `crc-select`, not merged: `shell_crc32` folds the byte into both
the register and the all-ones value and selects between the two results
with start:

```
  wire [31:0] first_fold = fold(32'hFFFFFFFF, data);
  wire [31:0] next_fold  = fold(state, data);

  always @(posedge clk)
    if (valid)
      state <= start ? first_fold : next_fold;
    else if (start)
      state <= 32'hFFFFFFFF;
```

The function is unchanged. Yosys `equiv_make`,
`equiv_simple -seq 2`, `equiv_induct` and `equiv_status -assert` proved the
65 equivalence points of the old and new module, and the same script failed
with 32 unproven points on a copy whose select was swapped.

## Results

| Figure | Commit 2cc3f98 | With the change |
|---|---|---|
| MAC out of context, eth_rx | 184.5 MHz, 6 LUT levels | 225.9 MHz, 4 LUT levels |
| MAC out of context, LUTs | 911 | 883 |
| Full design, LUT4 equivalents | 66,173 | 66,198 |

`make pnr` on the branch, four seeds, every one routed with no hold
violation:

| Seed | Routing | core | eth_tx | eth_rx0 | eth_rx1 | sdram | usb | Met |
|---|---|---|---|---|---|---|---|---|
| 1 | 3,162 s | 65.4 | 173.2 | 147.9 | 194.4 | 127.6 | 129.0 | yes |
| 2 | 2,959 s | 65.5 | 177.6 | 169.3 | 167.4 | 132.8 | 127.2 | yes |
| 3 | 3,923 s | 66.4 | 172.8 | 162.5 | 157.0 | 121.5 | 126.8 | yes |
| 4 | 5,354 s | 65.7 | 180.5 | 172.8 | 170.0 | 125.1 | 118.9 | yes |

Not run on the branch: CI, the unit benches, the top-level tests and the
release steps. The change is therefore not on main; it is the next change
to land, with CI, before the next release run.
