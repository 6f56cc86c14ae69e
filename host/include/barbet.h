/* ----------------------------------------------------------------------------
 * barbet.h  Barbet host access library, public calls
 * ---------------------------------------------------------------------------- */

#ifndef BARBET_H
#define BARBET_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Every call that returns int returns 0 on success or one of these codes.
 * A call that fails with BARBET_E_ARG has sent nothing to the device. */
enum barbet_error {
    BARBET_OK             =   0,
    BARBET_E_ARG          =  -1,  /* bad argument, nothing sent */
    BARBET_E_OPEN         =  -2,  /* path cannot be opened, or is neither a socket nor a character device */
    BARBET_E_IO           =  -3,  /* transport read or write failed, or the far end closed */
    BARBET_E_TIMEOUT      =  -4,  /* no word, event or completion within the timeout */
    BARBET_E_PROTOCOL     =  -5,  /* response word the packet protocol does not allow */
    BARBET_E_CHANNEL      =  -6,  /* status 1: a chunk was ended by a channel reset */
    BARBET_E_REJECTED     =  -7,  /* status 2: bad operation or address */
    BARBET_E_OVERRUN      =  -8,  /* INV_CMD written while busy, command dropped */
    BARBET_E_IDENT        =  -9,  /* ID or SHELL_ID differs from the expected value */
    BARBET_E_NOMEM        = -10,
    BARBET_E_FULL         = -11,  /* page table pool has no free 4 KB page */
    BARBET_E_CONFLICT     = -12,  /* mapping meets one of another size */
    BARBET_E_UNSUPPORTED  = -13,  /* call not available on this transport */
    BARBET_E_STATE        = -14,  /* device state differs from what the sequence requires */
    BARBET_E_DESYNC       = -15   /* response stream out of step, barbet_resync() needed */
};

const char *barbet_strerror(int code);

/* ============================================================================
 * Handle and transport
 * ============================================================================ */

typedef struct barbet barbet_t;

/* Opens a Unix stream socket of the co-simulation, or the character device
 * of a USB FIFO driver on a board host, chosen by the type of the path. */
int barbet_open(const char *path, barbet_t **device);

/* Frees the handle and closes the transport. The co-simulation keeps
 * running; barbet_sim_close() ends it. A NULL handle is accepted. */
int barbet_close(barbet_t *device);

/* Response and completion timeout in core cycles (20 ns), default
 * BARBET_DEFAULT_TIMEOUT. Served in simulated time on the co-simulation. */
#define BARBET_DEFAULT_TIMEOUT     2500000u
#define BARBET_DEFAULT_POLL         200u
int barbet_set_timeout(barbet_t *device, uint64_t cycles);

/* Cycles waited between two reads of a busy, drained or cleared bit. */
int barbet_set_poll_interval(barbet_t *device, uint64_t cycles);

/* Lets cycles core cycles pass: a WAIT on the co-simulation, a sleep of
 * cycles x 20 ns on a board. Every protocol delay of the library uses it. */
int barbet_wait_cycles(barbet_t *device, uint64_t cycles);

/* Co-simulation only, BARBET_E_UNSUPPORTED on a board. */
struct barbet_sim_time {
    uint64_t time_ps;           /* simulated time */
    uint64_t words_to_fpga;     /* words taken by the FPGA */
    uint64_t words_from_fpga;   /* words taken from the FPGA */
    uint64_t wall_us;           /* wall time of the simulation */
};
int barbet_sim_time(barbet_t *device, struct barbet_sim_time *time);
int barbet_sim_stall(barbet_t *device, unsigned receive_percent, unsigned transmit_percent);
int barbet_sim_close(barbet_t *device);   /* ends the simulation, then as barbet_close() */

/* ============================================================================
 * Packet layer
 * ============================================================================ */

/* Each call sends whole packets with a fresh 16-bit tag and checks every
 * response header for operation, count, tag and status, and the closing word
 * of a MEM_READ. An event word ahead of a response header is taken as an
 * event; an event word inside a response is BARBET_E_PROTOCOL. After a
 * failure inside a response the handle returns BARBET_E_DESYNC until
 * barbet_resync() succeeds. */

int barbet_nop(barbet_t *device);

/* address: byte address below 0x100000, 4-byte aligned. */
int barbet_reg_read(barbet_t *device, uint32_t address, uint32_t *value);
int barbet_reg_write(barbet_t *device, uint32_t address, uint32_t value);

/* DRAM at physical addresses 0 to BARBET_DRAM_SIZE - 1, any byte range.
 * Reads are split into MEM_READ packets of at most 16 chunks. Writes send
 * whole chunks as MEM_WRITE packets of at most 256 chunks, and every partial
 * chunk as a MASK_WRITE that carries exactly the bytes given, so the other
 * bytes of the line are never read back and written. A status 1 packet ends
 * the call with BARBET_E_CHANNEL; the packets before it are done. */
#define BARBET_DRAM_SIZE           (128u << 20)
int barbet_mem_read(barbet_t *device, uint64_t address, void *data, size_t length);
int barbet_mem_write(barbet_t *device, uint64_t address, const void *data, size_t length);

/* Single naturally aligned words, little-endian. */
int barbet_mem_read32(barbet_t *device, uint64_t address, uint32_t *value);
int barbet_mem_read64(barbet_t *device, uint64_t address, uint64_t *value);
int barbet_mem_write32(barbet_t *device, uint64_t address, uint32_t value);
int barbet_mem_write64(barbet_t *device, uint64_t address, uint64_t value);

/* MASK_WRITE of chunks whole lines from a 64-byte aligned address. data
 * holds chunks x 64 bytes, mask bit 8b + i (b 0 to 7) enables byte 8b + i of
 * the chunk. Split into packets of at most 256 chunks. */
int barbet_mem_write_masked(barbet_t *device, uint64_t address, const void *data,
                            const uint64_t *masks, size_t chunks);

/* Sends request_words verbatim and reads exactly response_words words
 * (events ahead of the first word are taken as events). No check is made,
 * so packets with bad operations or addresses can be sent. */
int barbet_exchange(barbet_t *device, const uint32_t *request, size_t request_words,
                    uint32_t *response, size_t response_words);

/* Discards incoming words until none arrives for the poll interval, then
 * sends a NOP and discards words up to its response. Clears BARBET_E_DESYNC. */
int barbet_resync(barbet_t *device);

/* ============================================================================
 * Events and interrupt handler
 * ============================================================================ */

/* Each event word (0xFF000000) is counted as pending, or handed to the
 * handler when one is set. The handler runs at the end of the library call
 * in which the event arrived, after that call's own packets, never nested
 * inside another handler, and may call the library. */
typedef void (*barbet_event_handler)(barbet_t *device, void *argument);
int barbet_set_event_handler(barbet_t *device, barbet_event_handler handler, void *argument);

/* Returns 0 once an event is pending or arrives within timeout_cycles, and
 * consumes it (or passes it to the handler); BARBET_E_TIMEOUT otherwise.
 * timeout_cycles 0 only checks what has arrived. */
int barbet_wait_event(barbet_t *device, uint64_t timeout_cycles);
int barbet_events_pending(barbet_t *device, unsigned *count);

/* IRQ_STATUS bits */
#define BARBET_IRQ_FAULT_HELD       0x1u
#define BARBET_IRQ_DROPPED          0x2u
#define BARBET_IRQ_LOST             0x4u
#define BARBET_IRQ_INV_DONE         0x8u
#define BARBET_IRQ_ALL              0xFu

int barbet_irq_enable(barbet_t *device, uint32_t mask);
/* IRQ_ENABLE written 0 and then back to the value it held. */
int barbet_irq_rearm(barbet_t *device);

/* ============================================================================
 * Fault records
 * ============================================================================ */

enum barbet_fault_type {
    BARBET_FAULT_STREAM      =  1,
    BARBET_FAULT_CONTEXT     =  2,
    BARBET_FAULT_UNSUPPORTED =  3,
    BARBET_FAULT_PAGE_CROSS  =  4,
    BARBET_FAULT_VWINDOW     =  5,
    BARBET_FAULT_TRANSLATION =  6,
    BARBET_FAULT_DESCRIPTOR  =  7,
    BARBET_FAULT_ADDRESS     =  8,
    BARBET_FAULT_PERMISSION  =  9,
    BARBET_FAULT_OWINDOW     = 10,
    BARBET_FAULT_DECOUPLE    = 11,
    BARBET_FAULT_LINK        = 12,
    BARBET_FAULT_CHANNEL     = 13
};

struct barbet_fault {
    bool     valid;             /* FQ_WORD0 bit 31, queue was not empty */
    unsigned type;              /* enum barbet_fault_type */
    unsigned port;
    bool     write;
    unsigned stream;            /* AxUSER */
    unsigned context;
    bool     context_valid;
    unsigned axi_id;
    unsigned level;
    uint64_t va;                /* 48 bits */
    uint32_t word[3];           /* FQ_WORD0 to FQ_WORD2 as read */
};

const char *barbet_fault_name(unsigned type);
void barbet_fault_decode(uint32_t word0, uint32_t word1, uint32_t word2,
                         struct barbet_fault *fault);

/* Reads the head record and pops it. An empty queue gives 0 with
 * fault->valid false and no pop. */
int barbet_fault_pop(barbet_t *device, struct barbet_fault *fault);

/* Pops at most max records, stopping early at an empty queue. */
int barbet_fault_drain(barbet_t *device, struct barbet_fault *faults, unsigned max,
                       unsigned *count);

/* One pass of the interrupt handler: reads IRQ_STATUS, IRQ_ENABLE and
 * FQ_STATUS, pops at most the records FQ_STATUS held at the start, writes
 * back the sticky bits read (bits 3:1) to clear them, and rearms. */
#define BARBET_FAULT_QUEUE_DEPTH    32u
struct barbet_irq_pass {
    uint32_t status;            /* IRQ_STATUS at the start */
    uint32_t enable;            /* IRQ_ENABLE, restored by the rearm */
    unsigned held;              /* FQ_STATUS records held at the start */
    unsigned queue_dropped;     /* FQ_STATUS records dropped */
    unsigned count;             /* records in faults[] */
    struct barbet_fault faults[BARBET_FAULT_QUEUE_DEPTH];
};
int barbet_irq_handle(barbet_t *device, struct barbet_irq_pass *pass);

/* ============================================================================
 * Identification
 * ============================================================================ */

struct barbet_info {
    uint32_t id;                /* ID */
    uint32_t config;            /* CONFIG */
    uint32_t shell_id;          /* SHELL_ID */
    unsigned ports;
    unsigned contexts;
    unsigned walks;
    unsigned dram_address_bits;
};
/* Fails with BARBET_E_IDENT when ID or SHELL_ID is not the expected value;
 * info is filled in either case. */
int barbet_probe(barbet_t *device, struct barbet_info *info);

/* ============================================================================
 * USB bridge reset
 * ============================================================================ */

/* Writes USB_RESET with delay D core cycles, and sends nothing further until
 * D + 10 core cycles after the response header arrived, waited through the
 * transport. Then reads USB_RESET and requires busy 0 and the count of
 * completed resets one higher than before the write (BARBET_E_STATE). */
int barbet_usb_reset(barbet_t *device, uint16_t delay);

/* ============================================================================
 * Contexts and stream match entries
 * ============================================================================ */

#define BARBET_PORTS                8u
#define BARBET_CONTEXTS             16u
#define BARBET_STREAM_ENTRIES       32u

/* Page numbers are address bits 47:12, limits inclusive. */
struct barbet_context {
    bool     enable;
    bool     bypass;
    uint64_t root;              /* PA of the level 0 table, 4 KB aligned */
    uint64_t vbase_page;
    uint64_t vlimit_page;
    uint64_t obase_page;
    uint64_t olimit_page;
};

/* Writes root and windows, then CTX_CTRL. A change to a context that is in
 * use needs barbet_invalidate_context() afterwards. */
int barbet_context_set(barbet_t *device, unsigned context, const struct barbet_context *setup);
int barbet_context_get(barbet_t *device, unsigned context, struct barbet_context *setup);
int barbet_context_control(barbet_t *device, unsigned context, bool enable, bool bypass);

/* Full stream is {port[2:0], AxUSER[7:0]}; mask bit 1 compares. */
#define BARBET_STREAM(port, axuser) ((((unsigned)(port) & 7u) << 8) | ((unsigned)(axuser) & 0xFFu))
#define BARBET_STREAM_MASK_ALL      0x7FFu

struct barbet_stream_entry {
    bool     valid;
    unsigned stream;            /* 11 bits */
    unsigned mask;              /* 11 bits */
    unsigned context;
};

/* Writes SMR_i = 0 first when the entry was valid, then SMR_CTX_i, then
 * SMR_i, and returns after the last write's acknowledge, so every request
 * accepted after the call uses the new entry. */
int barbet_stream_set(barbet_t *device, unsigned index, const struct barbet_stream_entry *entry);
int barbet_stream_get(barbet_t *device, unsigned index, struct barbet_stream_entry *entry);

/* ============================================================================
 * Page tables
 * ============================================================================ */

/* Descriptor bits */
#define BARBET_DESC_VALID           0x1ull
#define BARBET_DESC_TABLE           0x2ull
#define BARBET_DESC_READ            0x4ull
#define BARBET_DESC_WRITE           0x8ull
#define BARBET_DESC_ADDRESS_MASK    0x0000FFFFFFFFF000ull

#define BARBET_PAGE_SIZE            0x1000ull
#define BARBET_BLOCK_SIZE           0x200000ull

/* The builder keeps a copy of every table page in host memory and takes its
 * table pages, 4 KB each, in order from the physical pool given at create.
 * Changes are made to the copy and written by barbet_pt_sync(). Every new
 * table page is written whole with MEM_WRITE first, from the top level down,
 * and only then is every changed descriptor of a table page already in DRAM
 * written with MASK_WRITE of exactly its 8 bytes, so a new subtree becomes
 * reachable only once it is whole in DRAM. The caller then invalidates (context or page) for
 * every changed live descriptor. Table pages are never freed. */
struct barbet_pt;

int barbet_pt_create(barbet_t *device, uint64_t pool_base, uint64_t pool_size,
                     struct barbet_pt **table);
int barbet_pt_destroy(struct barbet_pt *table);   /* host memory only */
int barbet_pt_root(const struct barbet_pt *table, uint64_t *root);

/* Flags of barbet_pt_map() */
#define BARBET_PT_READ              0x1u
#define BARBET_PT_WRITE             0x2u
#define BARBET_PT_4K                0x10u   /* only 4 KB pages */
#define BARBET_PT_2M                0x20u   /* only 2 MB blocks, all three values 2 MB aligned */

/* Maps size bytes at va to pa. Without BARBET_PT_4K or BARBET_PT_2M, 2 MB
 * blocks are used wherever va, pa and the rest allow, and pages elsewhere.
 * va, pa and size are 4 KB aligned, va + size at most 2^48. An existing leaf
 * of the same size is replaced; a page asked inside a block, or a block
 * over a level 3 table, gives BARBET_E_CONFLICT and changes nothing. */
int barbet_pt_map(struct barbet_pt *table, uint64_t va, uint64_t pa, uint64_t size,
                  unsigned flags);

/* Writes invalid (zero) leaves over size bytes at va. A block must be
 * unmapped whole. */
int barbet_pt_unmap(struct barbet_pt *table, uint64_t va, uint64_t size);

/* Raw descriptor at level 0 to 3 for va, for tests of the walker's checks.
 * Levels above are made tables as needed; a leaf above in the way gives
 * BARBET_E_CONFLICT. */
int barbet_pt_set_descriptor(struct barbet_pt *table, uint64_t va, unsigned level,
                             uint64_t descriptor);
/* From the host copy; a level below a missing table reads 0. */
int barbet_pt_get_descriptor(const struct barbet_pt *table, uint64_t va, unsigned level,
                             uint64_t *descriptor);

/* Writes every change since the last sync, as described above. */
int barbet_pt_sync(struct barbet_pt *table);

/* Table pages taken from the pool so far. */
int barbet_pt_pages_used(const struct barbet_pt *table, unsigned *pages);

/* ============================================================================
 * Invalidation
 * ============================================================================ */

enum barbet_inv_kind {
    BARBET_INV_ALL     = 0,
    BARBET_INV_CONTEXT = 1,
    BARBET_INV_PAGE    = 2
};

/* Each writes INV_VA and INV_CMD, then reads INV_STATUS until busy is 0.
 * An overrun seen at the end is cleared and returned as BARBET_E_OVERRUN. */
int barbet_invalidate_all(barbet_t *device);
int barbet_invalidate_context(barbet_t *device, unsigned context);
int barbet_invalidate_page(barbet_t *device, unsigned context, uint64_t va);

/* The two halves, for callers that run traffic during the command. */
int barbet_invalidate_start(barbet_t *device, enum barbet_inv_kind kind, unsigned context,
                            uint64_t va);
int barbet_invalidate_wait(barbet_t *device);

/* ============================================================================
 * Ports
 * ============================================================================ */

/* PORT_STATUS bits */
#define BARBET_PORT_DRAINED         0x1u
#define BARBET_PORT_LINK_UP         0x2u
#define BARBET_PORT_DECOUPLED       0x4u
#define BARBET_PORT_CLEARED         0x8u

int barbet_port_status(barbet_t *device, unsigned port, uint32_t *status);

/* Sets PORT_CTRL.decouple and reads PORT_STATUS until drained is 1. */
int barbet_port_decouple(barbet_t *device, unsigned port);

/* Clears PORT_CTRL.decouple. The tenant must have nothing outstanding. */
int barbet_port_return(barbet_t *device, unsigned port);

/* PORT_CTRL.reset = 1, PORT_STATUS.cleared awaited, PORT_CTRL.reset = 0. */
int barbet_port_reset(barbet_t *device, unsigned port);

int barbet_port_weight(barbet_t *device, unsigned port, unsigned weight);

/* ============================================================================
 * Counters and trace
 * ============================================================================ */

struct barbet_counters {
    uint32_t bytes;
    uint32_t chunks;
    uint32_t misses;
    uint32_t walks;
    uint32_t faults;
    uint32_t lost;
};
int barbet_counters_read(barbet_t *device, unsigned port, struct barbet_counters *counters);

enum barbet_trace_event {
    BARBET_TRACE_TIME_MARK  =  0,
    BARBET_TRACE_ACCEPT     =  1,
    BARBET_TRACE_HIT        =  2,
    BARBET_TRACE_MISS       =  3,
    BARBET_TRACE_WALK_START =  4,
    BARBET_TRACE_FILL       =  5,
    BARBET_TRACE_FAULT      =  6,
    BARBET_TRACE_CHUNK      =  7,
    BARBET_TRACE_CHUNK_DONE =  8,
    BARBET_TRACE_INV_START  =  9,
    BARBET_TRACE_INV_DONE   = 10
};

#define BARBET_TRACE_ENTRIES        8192u
#define BARBET_TRACE_ANY_PORT       (-1)

struct barbet_trace_status {
    bool     armed;
    bool     triggered;
    bool     stopped;
    bool     wrapped;
    unsigned write_pointer;
    unsigned trigger_pointer;   /* TRACE_TRIGPTR */
    uint32_t dropped;           /* TRACE_DROPPED */
};

struct barbet_trace_entry {
    uint32_t raw[3];            /* bits 31:0, 63:32, 71:64 */
    unsigned event;             /* enum barbet_trace_event */
    unsigned port;
    bool     write;
    unsigned axi_id;
    unsigned context;
    uint64_t va;                /* VA[45:6] in place, bits 5:0 zero */
    unsigned timestamp;         /* time bits 15:0 */
    uint32_t mark;              /* time bits 47:16 of a time mark */
    bool     time_known;        /* a time mark precedes it in the dump */
    uint64_t time;              /* core cycles, when time_known */
};

const char *barbet_trace_event_name(unsigned event);
void barbet_trace_decode(const uint32_t raw[3], struct barbet_trace_entry *entry);

/* Stops any capture (TRACE_CTRL 0), sets trigger and post count, arms.
 * port BARBET_TRACE_ANY_PORT triggers on any port. */
int barbet_trace_arm(barbet_t *device, unsigned event, int port, unsigned post);
int barbet_trace_force(barbet_t *device);    /* TRACE_CTRL = 3 */
int barbet_trace_stop(barbet_t *device);     /* TRACE_CTRL = 0 */
int barbet_trace_status(barbet_t *device, struct barbet_trace_status *status);

/* One entry at an index (TRACE_RDPTR, then TRACE_DATA0 to 2). */
int barbet_trace_read(barbet_t *device, unsigned index, struct barbet_trace_entry *entry);

/* All entries written, oldest first (from the write pointer once wrapped),
 * with times filled in from the time marks. entries holds up to max. */
int barbet_trace_dump(barbet_t *device, struct barbet_trace_entry *entries, unsigned max,
                      unsigned *count);

/* ============================================================================
 * Request engines
 * ============================================================================ */

#define BARBET_ENGINES              6u   /* engine e drives tenant port e + 2 */

struct barbet_engine_config {
    uint64_t base;              /* window base VA */
    uint32_t size;              /* window size in bytes, 0 for no wrap */
    uint32_t stride;
    unsigned len;               /* AxLEN */
    unsigned mix;               /* bit k makes burst k mod 8 a write */
    unsigned stream;            /* AxUSER */
    unsigned first_id;
    unsigned id_count;          /* 1 to 16 */
    unsigned outstanding;
    uint32_t count;             /* bursts, 0 runs until stopped */
    unsigned seed;
};

struct barbet_engine_stats {
    uint32_t status;            /* STATUS, bit 0 busy, bit 1 done */
    uint32_t rd_bursts;
    uint32_t wr_bursts;
    uint32_t rd_errors;
    uint32_t wr_errors;
    uint32_t mismatch;
    uint32_t rd_beats;
};

/* Writes every configuration register; the engine must not be running. */
int barbet_engine_setup(barbet_t *device, unsigned engine, const struct barbet_engine_config *config);
int barbet_engine_start(barbet_t *device, unsigned engine);    /* CTRL 0, then run */
int barbet_engine_stop(barbet_t *device, unsigned engine);     /* CTRL 0 */
int barbet_engine_clear(barbet_t *device, unsigned engine);    /* CTRL clear counters */
int barbet_engine_abandon(barbet_t *device, unsigned engine);  /* CTRL abandon, run and directed 0 */
int barbet_engine_stats(barbet_t *device, unsigned engine, struct barbet_engine_stats *stats);

/* Reads STATUS until done is 1 (COUNT bursts completed). */
int barbet_engine_wait_done(barbet_t *device, unsigned engine);

struct barbet_directed_burst {
    uint64_t va;
    unsigned len;               /* AxLEN */
    unsigned id;
    bool     write;
    unsigned size;              /* AxSIZE */
    unsigned burst;             /* AxBURST */
    unsigned user;              /* AxUSER */
};

/* Enters directed mode (CTRL = 4), writes D_ADDR and D_CMD, and reads
 * D_STATUS until pending is 0. d_status gets D_STATUS. */
int barbet_engine_directed(barbet_t *device, unsigned engine,
                           const struct barbet_directed_burst *burst, uint32_t *d_status);

#ifdef __cplusplus
}
#endif

#endif
