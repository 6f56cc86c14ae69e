# Test cases

## Model counterexample cases

Each `model_<name>.txt` file is one directed case. It comes from a
counterexample that a protocol model in `models/` found when one rule was
relaxed, and it exercises that rule at the top level. The model and the
rule are named in the file, and the document "Protocol models" lists the
counterexample behind each case.

A file holds one item per line. Lines that begin with `#` and blank lines
are ignored. The line kinds are given in the following table.

| Line | Meaning |
|---|---|
| `model: <file>[, <file>]` | model or models that produced the counterexample |
| `rule: <text>` | the rule the case checks, in plain words |
| `step: <actor> <action> [<key>=<value> ...]` | one stimulus or one event the bench waits for, in order |
| `expect: <actor> <outcome>` | an outcome the bench checks once the steps above it are done |

The actors are listed in the following table. Port numbers in a case are
the case's own and are mapped by the bench onto any two request-engine
ports of one translated context.

| Actor | Stands for |
|---|---|
| `port0`, `port1` | two tenant ports of one context |
| `host` | the host through the USB bridge (register and memory packets) |
| `walker`, `l2`, `xbar`, `dram` | events inside the subsystem or the SDRAM models |
| `peer` | the far end of an RGMII link, which sends operations |
| `fpga` | the near end of the link, which executes operations on its tenant port |
| `link` | the link itself (loss, drop, return) |

The actions and arguments follow a few fixed patterns.

| Pattern | Meaning |
|---|---|
| `host map page=<p> frame=<f>` | the initial tables map virtual page p to frame f |
| `host mem_write page=<p> frame=<f>` | the host rewrites the level 3 descriptor of page p to frame f |
| `host inv_page page=<p>`, `host inv_all` | the host writes INV_CMD |
| `host wait mem_write_done`, `host wait inv_done` | the bench waits for the MEM_WRITE response or for INV_STATUS busy to clear |
| `<actor> hold <thing>`, `<actor> release <thing>` | the bench stalls the named transfer and later lets it go, by SDRAM model latency, back-pressure or a force in a unit bench |
| `<actor> wait <event>` | the bench waits until the named event has happened |
| `cycle=<n>` | core cycle relative to the other steps of the case with a `cycle` argument; equal numbers mean the same cycle |
| `frame=<f>`, `frame=map(<p>)` | in an expect line, the frame the access must use; `map(p)` is the frame the tables give for page p at that time |

Where two steps must fall in the same cycle, the top-level bench may not
be able to arrange it, and the case is then run on the unit bench of the
block named in the step.
