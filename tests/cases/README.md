# Test cases

## Model counterexample cases

Each `model_<name>.txt` file is one directed case. It comes from a
counterexample that a protocol model in `models/` found when one rule was
relaxed, and it exercises that rule at the lowest level that can drive it.
The model, the rule and the level are named in the file, and the document
"Protocol models" lists the counterexample behind each case.

A file holds one item per line. Lines that begin with `#` and blank lines
are ignored. The line kinds are given in the following table.

| Line | Meaning |
|---|---|
| `model: <file>[, <file>]` | model or models that produced the counterexample |
| `rule: <text>` | the rule the case checks, in plain words |
| `level: top`, `level: unit port`, `level: unit l2tlb` | the bench that runs the case: the top-level testbench, or the port or L2 TLB case bench |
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
| `<port> wait first_chunk_issued` | the bench waits until the port's first chunk of the access is accepted by the crossbar |
| `expect: <port> read page=<p> chunk=<n> frame=<f>` | chunk n of the access, counted from 0, used frame f |
| `expect: <port> write page=<p> frame=<f> done before inv_done` | the write's chunk used frame f and was done in DRAM before INV_STATUS busy fell |
| `expect: <port> lookup page=<p> after inv_done` | the port sent no L2 lookup of the page before the invalidation completed, and one after |
| `expect: host inv_all takes effect after mem_write_done` | no invalidation starts while the table write is held, and it starts after the write is done |
| `frame=<f>`, `frame=map(<p>)` | in an expect line, the frame the access must use; `map(p)` is the frame the tables give for page p at that time |

The link actions are listed in the following table. A link case runs on
link 0 at the top level, and its peer is the bench's RGMII peer. Case
operation n is a WRITE at page offset 0x100 n of the link's page, of 64 bytes
unless its `length` argument gives another, or a READ there when its `kind`
argument is `read`. A WRITE is executed at its B response on tenant port 0,
and a READ is issued at its AR handshake.

| Pattern | Meaning |
|---|---|
| `peer send op=<n> [session=<s>] seq=<q> [length=<b>] [kind=read]` | the peer queues operation n, and the bench waits until its frame goes out with sequence number q, in session s when named |
| `peer queue op=<n> [length=<b>] [kind=read]` | the peer queues operation n, and the bench goes on without waiting for its frame |
| `peer credit ignore` | the peer sends beyond the FPGA's credit until the case ends |
| `peer window bytes=<b>` | the peer keeps up to b bytes of operation headers and data unacknowledged, above the interface's 8 KB when b is larger, until the case ends |
| `fpga accept op=<n>` | the bench waits until the receive framing has taken the operation's frame |
| `fpga execute op=<n>` | the bench waits for the operation's B response at port 0 |
| `fpga hold execute`, `fpga release execute` | the bench stalls AR and AW of port 0 and later lets them go |
| `fpga hold aw`, `fpga release aw` | the bench stalls AW of port 0 alone and later lets it go; the hold step waits until a WRITE is offered |
| `link lose ack [seq=<q>]` | the peer loses every frame from the FPGA until `link keep ack`, `link up` or the end of the case, and with `seq` the bench waits until a lost frame carried acknowledge q |
| `link keep ack` | the peer takes the FPGA's frames again, without a drop |
| `link corrupt frame op=<n>` | the operation's first frame goes out with a bad FCS |
| `link hold frame op=<n>`, `link release frame op=<n>` | the operation's first frame is kept off the wire, and on release it is sent once with its own session and sequence number |
| `link drop`, `link up` | the peer's receive clock stops until port 0 is decoupled and drained, then 20 us later runs again until the peer has answered a SYNC |
| `fpga announce session=<s> last=<l> next=<q>` | the SYNC that the peer answered proposes session s and reports l as the last session opened and q as its first operation not executed |
| `peer timeout replay seq=<q>` | the bench waits until the peer's replay timeout has sent the frame with sequence number q again |
| `expect: peer op=<n> done`, `expect: peer op=<n> failed` | the peer ended the operation as done (by its reply or the SYNC report) or as failed |
| `expect: fpga op=<n> executed once`, `expect: fpga op=<n> never executed` | port 0 saw one AW, one W burst and one B of the operation, or none |
| `expect: fpga op=<n> issued before op=<m> executed`, `... issued after op=<m> executed` | port 0 saw one AR of READ n, before or after the B response of WRITE m |
| `expect: fpga no ack next=<q> before op=<n> executed` | no frame from the FPGA in the operation's session carries an acknowledge of q or more before the operation's B response |
| `expect: fpga drop frame session=<s>` | the released frame was of session s, DROPPED_FRAMES rose by exactly one, and the open session is unchanged |
| `expect: fpga drop op=<n> replayed` | after the replay DROPPED_FRAMES rose, every FPGA frame of the session acknowledges the peer's next sequence number, and the operation ran once |
| `expect: peer sends no frame with seq=<q> before an acknowledge` | the peer's window is set to q frames and one more operation is queued, which must not go out with sequence number q before an acknowledge reaches the peer |
| `expect: fpga report received=<r> credit=<c>` | an FPGA frame of the session has reported received number r, and every one that did so far carried credit c |
| `expect: fpga drop op=<n> no room` | once the operation's frame has reached the FPGA, DROPPED_FRAMES has risen since the case began, the FPGA still expects the frame's sequence number, and no FPGA frame reported it received |
| `expect: fpga dropped frames=<k>` | DROPPED_FRAMES has risen by exactly k since the case began |
| `expect: peer sends no frame with seq=<q> before credit=<c>` | the peer does not send sequence number q before an FPGA frame reports a received number of q or more with a credit of c or more |
| `expect: fpga no report received=<r> before op=<n> accepted` | no FPGA frame reports a received number of r or more before the receive framing takes the operation's frame |
| `expect: peer op=<n> open` | the peer has sent the operation and holds it, neither done nor failed |
| `expect: peer resends no frame with seq=<q>` | the peer has sent sequence number q once, checked 70 us after that send, past the replay timeout |

Session numbers in a link case count from the session that is open when the
first operation is sent. That session has the number that the first `peer
send` names, or 0 when it names none, and each later session is one higher.

Frames from the FPGA are recorded at the peer's receive pins, lost ones
included. A hold of execute forces low, together, the AR and AW ready seen by
the link and the AR and AW valid seen by the subsystem, at the subsystem
boundary of port 0, and a hold of AW forces the AW pair alone. A hold, loss or corrupt line that follows a send, with
only other sends, `fpga accept` or `fpga execute` steps, or other such lines
between, is put in place before the first of those sends, so it catches the
operation or the acknowledge that the steps name. The no-acknowledge,
window, credit and early-report expects are checked 10 us after their line,
the resend expect 70 us after the frame's first send, and each again when
the case ends, after the holds and the loss are released and every
operation of the peer has finished. Frame times are those at which the peer
took each frame.

`make tb-models` runs every case on the bench of its level and passes only
when each one passed. A line that its bench cannot run fails the case and
is printed with the reason. Every bench reads a case through one reader,
which fails a file of more than 128 lines, a line of more than 255
characters, and a step, expect or level line of more than 16 words or with a
word of more than 64 characters.

At the top level a hold forces low, together, the ready seen by the sending
unit and the valid seen by the receiving one, on their input ports inside
the subsystem, so neither side takes a transfer the other has not. The
holds are listed in the following table.

| Hold | Forced signals |
|---|---|
| `dram hold port_chunk`, `dram hold host_write` | crossbar `dm_ready` and SDRAM channel `cmd_valid`, both channels |
| `xbar hold chunk_issue port=<n>` | port `ck_ready` and crossbar `ck_valid` of that port |
| `l2 hold wr_ready` | walker `wr_ready` and L2 `wr_valid` |
| `dram hold walk_return page=<p>` | walker `wk_rvalid` for the tag of the page's level 3 read; the bench keeps the descriptor and shows it to the walker for one cycle on release |

A hold line that follows an access, with only wait steps between, is armed
before the access and takes effect in the cycle after its event: the first
chunk of the port for a DRAM hold, the cycle after that chunk for a chunk
issue hold, and the level 3 descriptor read of the page for the walker
holds. A host write hold waits for the case ports to go idle and takes
effect when the crossbar accepts the host write. While it is in place the
table write and the invalidation after it are sent on the USB link back to
back, and their responses are read after the release.

A case whose steps must fall in one cycle runs on the unit case bench of
the block concerned, which drives that block's inputs directly and checks
that the events met in the cycle the case names. The bench runs each case
as a fixed script and fails when a step or expect line of the file differs
from the script's next line. Case page p is a virtual page of one context
in the bench, and frames are named by the bench's tables.

Files named `planted_model_<name>.txt` are copies of a case with one planted
error. They are used only by `make tb-models-planted`, which also runs the
unit cases with bench plants (`+plant=late`, `frame` or `nobusy`) and the
link cases with top-level plants (`+plant=exec_late`, `nosettle`, `session`,
`window`, `alias`, `credit_kept`, `credit_ignore`, `resend` or
`issue_early`), and fails unless each planted run fails.
