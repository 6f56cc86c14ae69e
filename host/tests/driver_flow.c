/* ----------------------------------------------------------------------------
 * driver_flow.c  Driver bring-up flow against the co-simulation
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <stdarg.h>
#include <stdbool.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "barbet.h"
#include "barbet_regs.h"

/* ============================================================================
 * Layout
 * ============================================================================ */

/* One table for every engine context, windows per context. Engine e runs
 * on port e + 2 with AxUSER 0x12 + e through context e + 2. */
#define POOL_BASE        0x07000000ull
#define POOL_SIZE        0x00040000ull
#define OUTPUT_LIMIT     0x06FFFull                 /* last page of every output window */

#define VA_4K(e)         (0x5A0000000000ull + (uint64_t)(e) * 0x200000ull)
#define PA_4K(e, k)      (0x02000000ull + (uint64_t)(e) * 0x10000ull + (uint64_t)(3 - (k)) * 0x1000ull)
#define VA_2M(e)         (0x5A0040000000ull + (uint64_t)(e) * 0x200000ull)
#define PA_2M(e)         (0x04000000ull + (uint64_t)(e) * 0x200000ull)
#define VA_FIRST         0x5A0000000000ull
#define VA_LAST          (0x5A0040000000ull + 6 * 0x200000ull - 1)

#define ENGINE_USER(e)   (0x12u + (e))
#define ENGINE_PORT(e)   ((e) + 2u)
#define ENGINE_CONTEXT(e) ((e) + 2u)

/* fault pages of engine 0 and the storm page of engine 5 */
#define VA_READ_ONLY     (VA_4K(0) + 0x6000ull)
#define PA_READ_ONLY     0x02080000ull
#define VA_OWINDOW       (VA_4K(0) + 0x7000ull)
#define PA_OWINDOW       0x07F00000ull
#define VA_DESCRIPTOR    (VA_4K(0) + 0x5000ull)
#define VA_UNMAPPED      (VA_4K(0) + 0x10000ull)
#define VA_ADDRESS       (VA_FIRST + 0x1000000ull)
#define VA_STORM         (VA_4K(5) + 0x6000ull)
#define PA_STORM         0x02090000ull

#define CONTEXT_DISABLED 8u
#define CONTEXT_BYPASS   9u
#define USER_DISABLED    0x20u
#define USER_BYPASS      0x21u
#define USER_UNMATCHED   0x7Eu
#define PA_BYPASS        0x05000000ull

static barbet_t *device;
static bool full;
static unsigned passed, failed, skipped;
static struct barbet_pt *table;

/* ============================================================================
 * Steps and checks
 * ============================================================================ */

static struct {
    const char *name;
    unsigned    failures;
    uint64_t    start_ps;
} step;

static uint64_t simulated_ps(void)
{
    struct barbet_sim_time time = { 0 };
    barbet_sim_time(device, &time);
    return time.time_ps;
}

static void step_begin(const char *name)
{
    step.name = name;
    step.failures = 0;
    step.start_ps = simulated_ps();
}

static bool check(bool condition, const char *format, ...)
{
    if (condition)
        return true;
    char text[400];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("FAIL %s: %s\n", step.name, text);
    fflush(stdout);
    step.failures++;
    return false;
}

#define CALL(call) check_call((call), #call)
static bool check_call(int rc, const char *text)
{
    return check(rc == 0, "%s returned %d (%s)", text, rc, barbet_strerror(rc));
}

/* A failed step can leave the response stream out of step and engines
 * running, so both are put right before the next step. */
static void step_end(const char *detail)
{
    double microseconds = (double)(simulated_ps() - step.start_ps) / 1e6;
    if (step.failures == 0) {
        printf("PASS %s: %s (%.0f us)\n", step.name, detail, microseconds);
        passed++;
    } else {
        printf("FAILED %s (%.0f us)\n", step.name, microseconds);
        failed++;
        if (barbet_nop(device) != 0)
            barbet_resync(device);
        for (unsigned e = 0; e < BARBET_ENGINES; e++)
            barbet_engine_stop(device, e);
    }
    fflush(stdout);
}

static void step_skip(const char *name, const char *reason)
{
    printf("SKIP %s: %s\n", name, reason);
    skipped++;
    fflush(stdout);
}

static uint32_t reg(uint32_t address)
{
    uint32_t value = 0xDEADDEAD;
    int rc = barbet_reg_read(device, address, &value);
    check(rc == 0, "REG_READ 0x%05x returned %d (%s)", address, rc, barbet_strerror(rc));
    return value;
}

static void reg_set(uint32_t address, uint32_t value)
{
    int rc = barbet_reg_write(device, address, value);
    check(rc == 0, "REG_WRITE 0x%05x returned %d (%s)", address, rc, barbet_strerror(rc));
}

/* Polls in simulated time. */
static bool wait_register(uint32_t address, uint32_t mask, uint32_t value, unsigned polls)
{
    for (unsigned i = 0; i < polls; i++) {
        uint32_t now = 0;
        if (barbet_reg_read(device, address, &now) != 0)
            return false;
        if ((now & mask) == value)
            return true;
        barbet_wait_cycles(device, 200);
    }
    return false;
}

/* ============================================================================
 * Engines and data
 * ============================================================================ */

static void engine_start(unsigned e, uint64_t base, uint32_t size, uint32_t stride, unsigned len,
                         unsigned mix, uint32_t count, unsigned seed, unsigned outstanding)
{
    struct barbet_engine_config config = {
        .base = base, .size = size, .stride = stride, .len = len, .mix = mix,
        .stream = ENGINE_USER(e), .first_id = 0, .id_count = 4, .outstanding = outstanding,
        .count = count, .seed = seed,
    };
    CALL(barbet_engine_stop(device, e));
    CALL(barbet_engine_clear(device, e));
    CALL(barbet_engine_setup(device, e, &config));
    CALL(barbet_engine_start(device, e));
}

static bool engine_clean(unsigned e, uint32_t reads, uint32_t writes)
{
    struct barbet_engine_stats stats = { 0 };
    if (!CALL(barbet_engine_stats(device, e, &stats)))
        return false;
    return check(stats.rd_errors == 0 && stats.wr_errors == 0 && stats.mismatch == 0 &&
                 stats.rd_bursts == reads && stats.wr_bursts == writes,
                 "engine %u: %u reads, %u writes, %u read errors, %u write errors, %u mismatches "
                 "(expected %u reads, %u writes, no error)", e, stats.rd_bursts, stats.wr_bursts,
                 stats.rd_errors, stats.wr_errors, stats.mismatch, reads, writes);
}

static uint64_t beat_pattern(unsigned seed, uint64_t va)
{
    return (uint64_t)(seed & 0xFFFFu) << 48 | (va & 0xFFFFFFFFFFFFull);
}

/* Every beat of a written burst, read from DRAM at its own translation */
static bool check_beats(uint64_t va, uint64_t pa, unsigned beats, unsigned seed, const char *what)
{
    uint64_t data[32];
    if (!CALL(barbet_mem_read(device, pa, data, 8 * beats)))
        return false;
    for (unsigned b = 0; b < beats; b++)
        if (!check(data[b] == beat_pattern(seed, va + 8 * b),
                   "%s: DRAM 0x%llx holds 0x%016llx, expected 0x%016llx for VA 0x%llx", what,
                   (unsigned long long)(pa + 8 * b), (unsigned long long)data[b],
                   (unsigned long long)beat_pattern(seed, va + 8 * b),
                   (unsigned long long)(va + 8 * b)))
            return false;
    return true;
}

static uint64_t translate_4k(unsigned e, uint64_t va)
{
    uint64_t offset = va - VA_4K(e);
    return PA_4K(e, offset >> 12) + (offset & 0xFFF);
}

/* ============================================================================
 * Faults through the event
 * ============================================================================ */

struct fault_expectation {
    unsigned type;
    unsigned port;
    bool     write;
    unsigned stream;
    bool     context_valid;
    unsigned context;
    unsigned axi_id;
    unsigned level;
    uint64_t va;
};

static bool take_event(const char *why)
{
    int rc = barbet_wait_event(device, 10000);
    return check(rc == 0, "no event within 10,000 cycles after %s (%s)", why, barbet_strerror(rc));
}

/* One handler pass after the event. Every record must match. */
static void take_fault(const struct fault_expectation *want, const char *why)
{
    take_event(why);
    struct barbet_irq_pass pass;
    memset(&pass, 0, sizeof pass);
    if (!CALL(barbet_irq_handle(device, &pass)))
        return;
    check(pass.status & BARBET_IRQ_FAULT_HELD, "IRQ_STATUS 0x%x at the pass, fault held not set",
          pass.status);
    if (!check(pass.count == 1, "%u records in the pass, expected 1", pass.count))
        if (pass.count == 0)
            return;
    const struct barbet_fault *f = &pass.faults[0];
    check(f->valid && f->type == want->type, "record type %u (%s), expected %u (%s)", f->type,
          barbet_fault_name(f->type), want->type, barbet_fault_name(want->type));
    check(f->port == want->port, "record port %u, expected %u", f->port, want->port);
    check(f->write == want->write, "record write %d, expected %d", f->write, want->write);
    check(f->stream == want->stream, "record stream 0x%x, expected 0x%x", f->stream, want->stream);
    check(f->context_valid == want->context_valid, "record context valid %d, expected %d",
          f->context_valid, want->context_valid);
    if (want->context_valid)
        check(f->context == want->context, "record context %u, expected %u", f->context,
              want->context);
    check(f->axi_id == want->axi_id, "record AXI ID %u, expected %u", f->axi_id, want->axi_id);
    check(f->level == want->level, "record level %u, expected %u", f->level, want->level);
    check(f->va == want->va, "record VA 0x%llx, expected 0x%llx", (unsigned long long)f->va,
          (unsigned long long)want->va);

    /* nothing held any more, so the rearm gives no edge */
    int rc = barbet_wait_event(device, 5000);
    check(rc == BARBET_E_TIMEOUT, "event after the pass with the queue empty (%s)",
          barbet_strerror(rc));
}

static void directed_fault(const char *name, unsigned e, struct barbet_directed_burst burst,
                           unsigned type, unsigned level, bool context_valid, unsigned context)
{
    step_begin(name);
    uint32_t d_status = 0;
    CALL(barbet_engine_directed(device, e, &burst, &d_status));
    unsigned response = (d_status >> 1) & 3;
    check(response == 2, "directed burst answered %u, SLVERR (2) expected", response);
    struct fault_expectation want = {
        .type = type, .port = ENGINE_PORT(e), .write = burst.write, .stream = burst.user,
        .context_valid = context_valid, .context = context, .axi_id = burst.id, .level = level,
        .va = burst.va,
    };
    take_fault(&want, "the directed burst");
    step_end("event taken, record decoded");
}

/* ============================================================================
 * Steps
 * ============================================================================ */

static void step_probe(void)
{
    step_begin("probe");
    struct barbet_info info = { 0 };
    CALL(barbet_probe(device, &info));
    check(info.id == 0xBA4B0100u, "ID 0x%08x", info.id);
    check(info.config == 0x001B0D07u, "CONFIG 0x%08x", info.config);
    check(info.shell_id == 0x5E110100u, "SHELL_ID 0x%08x", info.shell_id);
    check(info.ports == 8 && info.contexts == 16 && info.walks == 6 && info.dram_address_bits == 27,
          "decoded %u ports, %u contexts, %u walks, %u DRAM address bits", info.ports,
          info.contexts, info.walks, info.dram_address_bits);
    step_end("ID 0xBA4B0100, CONFIG 8 ports, 16 contexts, 6 walks, 27 address bits");
}

/* Live registers read state. Their expected values follow from the register
 * map's rules at the start of the flow: both PLLs locked and both SDRAM
 * channels up (the device model starts only then), no USB reset yet, every
 * port drained and ports 2 to 7 with link up. */
static void step_reset_values(void)
{
    step_begin("reset_values");
    unsigned count = 0;
    uint32_t link_status[2] = { reg(BARBET_REG_LINK_STATUS(0)), reg(BARBET_REG_LINK_STATUS(1)) };

#define CHECK_REGISTER(name, address, stride, number, access, reset)                            \
    for (unsigned i = 0; i < (number); i++) {                                                   \
        uint32_t at = (address) + i * (stride);                                                 \
        uint32_t value = reg(at);                                                               \
        uint32_t expected = (reset);                                                            \
        uint32_t mask = 0xFFFFFFFFu;                                                            \
        const char *register_name = #name;                                                      \
        if (strcmp(register_name, "CHAN_STATUS") == 0)                                          \
            expected = 0x3;                                                                     \
        else if (strcmp(register_name, "SHELL_STATUS") == 0)                                    \
            expected = 0xF;                                                                     \
        else if (strcmp(register_name, "PORT_STATUS") == 0) {                                   \
            unsigned up = i < 2 ? (link_status[i] >> 9 & 1) : 1;                               \
            expected = BARBET_PORT_DRAINED | up << 1 | (up ^ 1) << 2;                           \
        } else if (strcmp(register_name, "RGMII_CTRL") == 0)                                    \
            mask = ~BARBET_RGMII_CTRL_LINK_UP_MASK;                                             \
        else if (strcmp(register_name, "RX_FRAMES") == 0)                                       \
            mask = ~BARBET_RX_FRAMES_COUNT_MASK;                                                \
        else if (strcmp(register_name, "LINK_STATUS") == 0)                                     \
            mask = (value & BARBET_LINK_STATUS_SESSION_OPEN_MASK) ? ~0x3FFu : ~0x300u;          \
        check((value & mask) == (expected & mask), "%s[%u] at 0x%05x reads 0x%08x, expected "   \
              "0x%08x under mask 0x%08x", register_name, i, at, value, expected, mask);         \
        count++;                                                                                \
    }
    BARBET_REG_LIST(CHECK_REGISTER)
#undef CHECK_REGISTER

    static const uint32_t unused[] = { 0x00008, 0x0000C, 0x00034, 0x00050, 0x0010C, 0x1400,
                                       0x1FFC, 0x10038, 0x10058, 0x10070, 0x11020, 0x13000 };
    for (unsigned i = 0; i < sizeof unused / sizeof unused[0]; i++) {
        uint32_t value = reg(unused[i]);
        check(value == 0, "unused address 0x%05x reads 0x%08x", unused[i], value);
    }

    char detail[128];
    snprintf(detail, sizeof detail, "%u registers and %zu unused addresses as the register map gives",
             count, sizeof unused / sizeof unused[0]);
    step_end(detail);
}

static struct barbet_context engine_context(void)
{
    struct barbet_context setup = {
        .enable = true, .bypass = false, .root = POOL_BASE,
        .vbase_page = VA_FIRST >> 12, .vlimit_page = VA_LAST >> 12,
        .obase_page = 0, .olimit_page = OUTPUT_LIMIT,
    };
    return setup;
}

static void step_contexts(void)
{
    step_begin("contexts");

    /* distinct values in every field first */
    for (unsigned c = 0; c < BARBET_CONTEXTS; c++) {
        struct barbet_context setup = {
            .enable = false, .bypass = (c & 1) != 0, .root = 0x0000A5A500000000ull + ((uint64_t)c << 24) + 0x1000ull * c,
            .vbase_page = 0x123456789ull + c, .vlimit_page = 0x9ABCDEF01ull - c,
            .obase_page = 0x000000111ull * (c + 1), .olimit_page = 0xFEDCBA987ull ^ c,
        };
        CALL(barbet_context_set(device, c, &setup));
    }
    for (unsigned c = 0; c < BARBET_CONTEXTS; c++) {
        struct barbet_context got = { 0 };
        CALL(barbet_context_get(device, c, &got));
        check(!got.enable && got.bypass == ((c & 1) != 0) &&
              got.root == 0x0000A5A500000000ull + ((uint64_t)c << 24) + 0x1000ull * c &&
              got.vbase_page == 0x123456789ull + c && got.vlimit_page == 0x9ABCDEF01ull - c &&
              got.obase_page == 0x000000111ull * (c + 1) && got.olimit_page == (0xFEDCBA987ull ^ c),
              "context %u reads back root 0x%llx vbase 0x%llx vlimit 0x%llx obase 0x%llx olimit 0x%llx",
              c, (unsigned long long)got.root, (unsigned long long)got.vbase_page,
              (unsigned long long)got.vlimit_page, (unsigned long long)got.obase_page,
              (unsigned long long)got.olimit_page);
    }

    /* then the flow's own: engine contexts, one disabled, one bypass */
    for (unsigned c = 0; c < BARBET_CONTEXTS; c++) {
        struct barbet_context setup = { 0 };
        if (c >= 2 && c <= 7)
            setup = engine_context();
        if (c == CONTEXT_BYPASS)
            setup.enable = setup.bypass = true;
        CALL(barbet_context_set(device, c, &setup));
        struct barbet_context got = { 0 };
        CALL(barbet_context_get(device, c, &got));
        check(memcmp(&got, &setup, sizeof got) == 0 || (got.enable == setup.enable &&
              got.bypass == setup.bypass && got.root == setup.root &&
              got.vbase_page == setup.vbase_page && got.vlimit_page == setup.vlimit_page &&
              got.obase_page == setup.obase_page && got.olimit_page == setup.olimit_page),
              "context %u does not read back as set", c);
    }
    step_end("16 contexts written and read back twice");
}

static void step_streams(void)
{
    step_begin("streams");
    struct barbet_stream_entry entries[BARBET_STREAM_ENTRIES];
    memset(entries, 0, sizeof entries);
    for (unsigned p = 0; p < BARBET_PORTS; p++)
        entries[p] = (struct barbet_stream_entry){ true, BARBET_STREAM(p, 0x10 + p), BARBET_STREAM_MASK_ALL, p };
    entries[8] = (struct barbet_stream_entry){ true, BARBET_STREAM(2, USER_DISABLED), BARBET_STREAM_MASK_ALL, CONTEXT_DISABLED };
    entries[9] = (struct barbet_stream_entry){ true, BARBET_STREAM(3, USER_BYPASS), BARBET_STREAM_MASK_ALL, CONTEXT_BYPASS };

    for (unsigned i = 0; i < 10; i++)
        CALL(barbet_stream_set(device, i, &entries[i]));
    for (unsigned i = 0; i < BARBET_STREAM_ENTRIES; i++) {
        struct barbet_stream_entry got = { 0 };
        CALL(barbet_stream_get(device, i, &got));
        check(got.valid == entries[i].valid && (!got.valid || (got.stream == entries[i].stream &&
              got.mask == entries[i].mask && got.context == entries[i].context)),
              "entry %u reads valid %d stream 0x%x mask 0x%x context %u", i, got.valid, got.stream,
              got.mask, got.context);
    }
    step_end("entries for all eight ports, a disabled and a bypass context, 32 read back");
}

static void step_tables(void)
{
    step_begin("tables");
    const unsigned rw = BARBET_PT_READ | BARBET_PT_WRITE;
    if (!CALL(barbet_pt_create(device, POOL_BASE, POOL_SIZE, &table))) {
        step_end("");
        return;
    }
    for (unsigned e = 0; e < BARBET_ENGINES; e++) {
        for (unsigned k = 0; k < 4; k++)
            CALL(barbet_pt_map(table, VA_4K(e) + 0x1000ull * k, PA_4K(e, k), 0x1000, rw | BARBET_PT_4K));
        CALL(barbet_pt_map(table, VA_2M(e), PA_2M(e), BARBET_BLOCK_SIZE, rw | BARBET_PT_2M));
    }

    /* the walker's faults, written with the first sync */
    CALL(barbet_pt_map(table, VA_READ_ONLY, PA_READ_ONLY, 0x1000, BARBET_PT_READ | BARBET_PT_4K));
    CALL(barbet_pt_map(table, VA_OWINDOW, PA_OWINDOW, 0x1000, rw | BARBET_PT_4K));
    CALL(barbet_pt_set_descriptor(table, VA_DESCRIPTOR, 3, 0x02081000ull | 0x1Full));
    CALL(barbet_pt_set_descriptor(table, VA_ADDRESS, 2, 0x08000000ull | 0x3ull));
    CALL(barbet_pt_map(table, VA_STORM, PA_STORM, 0x1000, BARBET_PT_READ | BARBET_PT_4K));
    CALL(barbet_pt_sync(table));

    uint64_t root = 0;
    CALL(barbet_pt_root(table, &root));
    check(root == POOL_BASE, "root 0x%llx", (unsigned long long)root);
    unsigned pages = 0;
    CALL(barbet_pt_pages_used(table, &pages));
    CALL(barbet_invalidate_all(device));
    char detail[96];
    snprintf(detail, sizeof detail, "4 KB pages and 2 MB blocks for six contexts in %u table pages", pages);
    step_end(detail);
}

static void step_engines(void)
{
    step_begin("engines");
    uint32_t count = full ? 64 : 16;
    uint32_t stride_4k = 0x4000 / count;
    uint32_t stride_2m = full ? 0x2000 : 0x800;
    uint64_t offset_2m = 0x1F000;

    /* writes through 4 KB pages */
    for (unsigned e = 0; e < BARBET_ENGINES; e++)
        engine_start(e, VA_4K(e), 0, stride_4k, 7, 0xFF, count, 0x1100 + e, 8);
    for (unsigned e = 0; e < BARBET_ENGINES; e++) {
        CALL(barbet_engine_wait_done(device, e));
        engine_clean(e, 0, count);
    }
    /* and through 2 MB blocks, across pages of the block */
    for (unsigned e = 0; e < BARBET_ENGINES; e++)
        engine_start(e, VA_2M(e) + offset_2m, 0, stride_2m, 7, 0xFF, count, 0x2200 + e, 8);
    for (unsigned e = 0; e < BARBET_ENGINES; e++) {
        CALL(barbet_engine_wait_done(device, e));
        engine_clean(e, 0, count);
    }

    /* reads of the same data by the engines */
    for (unsigned e = 0; e < BARBET_ENGINES; e++)
        engine_start(e, VA_4K(e), 0, stride_4k, 7, 0x00, count, 0x1100 + e, 8);
    for (unsigned e = 0; e < BARBET_ENGINES; e++) {
        CALL(barbet_engine_wait_done(device, e));
        engine_clean(e, count, 0);
    }

    /* DRAM at each burst's own frame */
    for (unsigned e = 0; e < BARBET_ENGINES && step.failures == 0; e++)
        for (uint32_t n = 0; n < count && step.failures == 0; n++) {
            uint64_t va = VA_4K(e) + (uint64_t)n * stride_4k;
            check_beats(va, translate_4k(e, va), 8, 0x1100 + e, "4 KB page");
            va = VA_2M(e) + offset_2m + (uint64_t)n * stride_2m;
            check_beats(va, PA_2M(e) + (va - VA_2M(e)), 8, 0x2200 + e, "2 MB block");
        }

    /* a bypass context passes the address through */
    struct barbet_directed_burst burst = { .va = PA_BYPASS, .len = 7, .id = 1, .write = true,
                                           .size = 3, .burst = 1, .user = USER_BYPASS };
    uint32_t d_status = 0;
    CALL(barbet_engine_directed(device, 1, &burst, &d_status));
    check(((d_status >> 1) & 3) == 0, "bypass write answered %u", (d_status >> 1) & 3);
    CALL(barbet_engine_stop(device, 1));
    check_beats(PA_BYPASS, PA_BYPASS, 8, 0x1101, "bypass");

    char detail[128];
    snprintf(detail, sizeof detail, "six engines, %u bursts each through pages and blocks, every "
             "beat found in DRAM at its frame", count);
    step_end(detail);
}

static void step_faults(void)
{
    step_begin("fault_setup");
    CALL(barbet_irq_enable(device, BARBET_IRQ_FAULT_HELD));
    step_end("IRQ_ENABLE = fault held");

    struct barbet_directed_burst read = { .va = VA_4K(0), .len = 7, .id = 5, .write = false,
                                          .size = 3, .burst = 1, .user = ENGINE_USER(0) };
    struct barbet_directed_burst b;

    b = read; b.user = USER_UNMATCHED;
    directed_fault("fault_stream", 0, b, BARBET_FAULT_STREAM, 0, false, 0);
    b = read; b.user = USER_DISABLED;
    directed_fault("fault_context", 0, b, BARBET_FAULT_CONTEXT, 0, true, CONTEXT_DISABLED);
    b = read; b.size = 2;
    directed_fault("fault_unsupported", 0, b, BARBET_FAULT_UNSUPPORTED, 0, true, 2);
    b = read; b.va = VA_4K(0) + 0xFC0; b.len = 15;
    directed_fault("fault_page_cross", 0, b, BARBET_FAULT_PAGE_CROSS, 0, true, 2);
    b = read; b.va = VA_FIRST - 0x1000;
    directed_fault("fault_vwindow", 0, b, BARBET_FAULT_VWINDOW, 0, true, 2);
    b = read; b.va = VA_UNMAPPED;
    directed_fault("fault_translation", 0, b, BARBET_FAULT_TRANSLATION, 3, true, 2);
    b = read; b.va = VA_DESCRIPTOR;
    directed_fault("fault_descriptor", 0, b, BARBET_FAULT_DESCRIPTOR, 3, true, 2);
    b = read; b.va = VA_ADDRESS;
    directed_fault("fault_address", 0, b, BARBET_FAULT_ADDRESS, 2, true, 2);
    b = read; b.va = VA_READ_ONLY; b.write = true;
    directed_fault("fault_permission", 0, b, BARBET_FAULT_PERMISSION, 3, true, 2);
    b = read; b.va = VA_OWINDOW;
    directed_fault("fault_owindow", 0, b, BARBET_FAULT_OWINDOW, 3, true, 2);
    CALL(barbet_engine_stop(device, 0));

    /* DECOUPLE: a read waits behind both held channels until its port is decoupled */
    step_begin("fault_decouple");
    unsigned e = 1;
    reg_set(BARBET_REG_CHAN_CTRL, 3);
    check(wait_register(BARBET_REG_CHAN_STATUS, 3, 0, 50), "channels not down after the hold");
    reg_set(BARBET_REG_ENGINE_CTRL(e), 4);
    reg_set(BARBET_REG_ENGINE_D_ADDR_LO(e), (uint32_t)(VA_4K(e) + 0x40));
    reg_set(BARBET_REG_ENGINE_D_ADDR_HI(e), (uint32_t)(VA_4K(e) >> 32));
    reg_set(BARBET_REG_ENGINE_D_CMD(e), 7u | 6u << 8 | 3u << 13 | 1u << 16 | ENGINE_USER(e) << 24);
    CALL(barbet_wait_cycles(device, 2000));
    CALL(barbet_port_decouple(device, ENGINE_PORT(e)));
    reg_set(BARBET_REG_CHAN_CTRL, 0);
    check(wait_register(BARBET_REG_CHAN_STATUS, 3, 3, 200), "channels not up after the release");
    struct fault_expectation want = {
        .type = BARBET_FAULT_DECOUPLE, .port = ENGINE_PORT(e), .write = false,
        .stream = ENGINE_USER(e), .context_valid = true, .context = ENGINE_CONTEXT(e),
        .axi_id = 6, .level = 0, .va = VA_4K(e) + 0x40,
    };
    take_fault(&want, "the decouple");
    CALL(barbet_engine_abandon(device, e));
    CALL(barbet_port_return(device, ENGINE_PORT(e)));
    step_end("read held by the channels ended by the decouple, event taken, record decoded");

    step_skip("fault_link", "the co-simulation's RGMII peers send no operation, so no request "
              "of port 0 or 1 is in flight when a link drops and no LINK record can be raised");

    /* CHANNEL: chunks admitted when channel 0 goes down */
    step_begin("fault_channel");
    e = 2;
    engine_start(e, VA_4K(e), 0x4000, 64, 7, 0xFF, 0, 0x3300, 16);
    CALL(barbet_wait_cycles(device, 3000));
    reg_set(BARBET_REG_CHAN_CTRL, 1);
    check(wait_register(BARBET_REG_CHAN_STATUS, 1, 0, 50), "channel 0 not down after the hold");
    reg_set(BARBET_REG_CHAN_CTRL, 0);
    check(wait_register(BARBET_REG_CHAN_STATUS, 3, 3, 200), "channel 0 not up after the release");
    CALL(barbet_engine_stop(device, e));
    check(wait_register(BARBET_REG_ENGINE_STATUS(e), 1, 0, 100), "engine still busy");
    take_event("the channel hold");
    unsigned records = 0, others = 0;
    for (unsigned pass_number = 0; pass_number < 8; pass_number++) {
        struct barbet_irq_pass pass;
        memset(&pass, 0, sizeof pass);
        if (!CALL(barbet_irq_handle(device, &pass)))
            break;
        for (unsigned i = 0; i < pass.count; i++) {
            if (pass.faults[i].type == BARBET_FAULT_CHANNEL && pass.faults[i].port == ENGINE_PORT(e) &&
                pass.faults[i].level == 0 && pass.faults[i].write)
                records++;
            else
                others++;
        }
        if (pass.count == 0 || barbet_wait_event(device, 5000) != 0)
            break;
    }
    check(records > 0 && others == 0, "%u CHANNEL records of port %u and %u other records",
          records, ENGINE_PORT(e), others);
    struct barbet_engine_stats stats = { 0 };
    CALL(barbet_engine_stats(device, e, &stats));
    check(stats.wr_errors > 0, "no write of the engine answered with an error");
    char detail[96];
    snprintf(detail, sizeof detail, "%u CHANNEL records of port 4 through events", records);
    step_end(detail);
}

static void remap_page(unsigned e, uint64_t va, uint64_t from, uint64_t to, int kind, unsigned seed)
{
    const unsigned rw = BARBET_PT_READ | BARBET_PT_WRITE;
    uint64_t size = kind == 3 ? BARBET_BLOCK_SIZE : 0x1000;
    unsigned flags = kind == 3 ? BARBET_PT_2M : BARBET_PT_4K;
    if (!CALL(barbet_pt_map(table, va, to, size, rw | flags)) || !CALL(barbet_pt_sync(table)))
        return;
    if (kind == 0)
        CALL(barbet_invalidate_all(device));
    else if (kind == 1)
        CALL(barbet_invalidate_context(device, ENGINE_CONTEXT(e)));
    else
        CALL(barbet_invalidate_page(device, ENGINE_CONTEXT(e), va + (kind == 3 ? 0x5000 : 0)));

    uint32_t stride = kind == 3 ? 0x10000 : 0x100;
    engine_start(e, va, 0, stride, 7, 0xFF, 16, seed, 8);
    CALL(barbet_engine_wait_done(device, e));
    engine_clean(e, 0, 16);
    for (uint32_t n = 0; n < 16 && step.failures == 0; n++) {
        uint64_t at = (uint64_t)n * stride;
        check_beats(va + at, to + at, 8, seed, "after the remap");
        uint64_t data[8];
        if (CALL(barbet_mem_read(device, from + at, data, sizeof data)))
            check(data[0] != beat_pattern(seed, va + at),
                  "old frame 0x%llx written after the invalidation", (unsigned long long)(from + at));
    }
}

static void step_invalidate(void)
{
    unsigned e = 3;
    uint64_t va = VA_4K(e);

    step_begin("invalidate_page");
    remap_page(e, va, PA_4K(e, 0), 0x02100000, 2, 0x4401);
    step_end("page remapped, invalidate-page, writes land in the new frame only");

    step_begin("invalidate_context");
    remap_page(e, va, 0x02100000, 0x02101000, 1, 0x4402);
    step_end("page remapped, invalidate-context, writes land in the new frame only");

    step_begin("invalidate_all");
    remap_page(e, va, 0x02101000, 0x02102000, 0, 0x4403);
    step_end("page remapped, invalidate-all, writes land in the new frame only");

    step_begin("invalidate_block");
    remap_page(e, VA_2M(e), PA_2M(e), 0x04E00000, 3, 0x4404);
    step_end("2 MB block remapped, invalidate-page inside it, writes land in the new block only");
}

static void step_decouple(void)
{
    step_begin("decouple_return");
    unsigned e = 4, port = ENGINE_PORT(e);
    uint32_t status = 0;
    CALL(barbet_irq_enable(device, 0));
    engine_start(e, VA_4K(e), 0x4000, 64, 7, 0x00, 0, 0x1100 + e, 8);
    CALL(barbet_wait_cycles(device, 2000));
    CALL(barbet_port_decouple(device, port));
    CALL(barbet_port_status(device, port, &status));
    check(status == (BARBET_PORT_DRAINED | BARBET_PORT_LINK_UP | BARBET_PORT_DECOUPLED),
          "PORT_STATUS 0x%x while decoupled, expected 0x7", status);
    CALL(barbet_engine_abandon(device, e));
    CALL(barbet_engine_stop(device, e));

    unsigned records = 0, others = 0;
    struct barbet_fault faults[BARBET_FAULT_QUEUE_DEPTH];
    unsigned count = 0;
    CALL(barbet_fault_drain(device, faults, BARBET_FAULT_QUEUE_DEPTH, &count));
    for (unsigned i = 0; i < count; i++) {
        if (faults[i].type == BARBET_FAULT_DECOUPLE && faults[i].port == port)
            records++;
        else
            others++;
    }
    check(records > 0 && others == 0, "%u DECOUPLE records of port %u and %u others", records,
          port, others);

    CALL(barbet_port_return(device, port));
    CALL(barbet_port_status(device, port, &status));
    check(status == (BARBET_PORT_DRAINED | BARBET_PORT_LINK_UP), "PORT_STATUS 0x%x after the return",
          status);
    engine_start(e, VA_4K(e), 0, 0x400, 7, 0x00, 16, 0x1100 + e, 8);
    CALL(barbet_engine_wait_done(device, e));
    engine_clean(e, 16, 0);
    step_end("reads ended by the decouple with DECOUPLE records, port returned and reading again");
}

static void step_usb_reset(void)
{
    step_begin("usb_reset");
    unsigned rounds = full ? 4 : 1;
    /* reads of the lines that the engines step wrote, and writes of the
     * same data again */
    uint32_t stride_4k = 0x4000 / (full ? 64 : 16);
    for (unsigned e = 0; e < 2; e++)
        engine_start(e, VA_4K(e), 0x4000, stride_4k, 7, 0x00, 0, 0x1100 + e, 8);
    engine_start(2, VA_4K(2), 0x4000, stride_4k, 7, 0xFF, 0, 0x1102, 8);
    CALL(barbet_wait_cycles(device, 2000));

    unsigned packets = 0;
    for (unsigned round = 0; round < rounds && step.failures == 0; round++) {
        int rc = barbet_usb_reset(device, (uint16_t)(1000 + 500 * round));
        if (!check(rc == 0, "barbet_usb_reset returned %d (%s)", rc, barbet_strerror(rc)))
            break;

        /* every response after the reset carries its own tag */
        for (unsigned i = 0; i < 8 && step.failures == 0; i++) {
            uint32_t id = reg(BARBET_REG_ID);
            check(id == 0xBA4B0100u, "ID reads 0x%08x after the USB reset", id);
            CALL(barbet_nop(device));
            uint64_t va = VA_2M(i % 6) + 0x1F000 + (uint64_t)i * (full ? 0x2000 : 0x800);
            check_beats(va, PA_2M(i % 6) + (va - VA_2M(i % 6)), 8, 0x2200 + i % 6, "after the USB reset");
            packets += 3;
        }
        uint32_t usb = reg(BARBET_REG_USB_RESET);
        check((usb & 0xFF) == round + 1 && !(usb & 0x100), "USB_RESET reads 0x%x after %u resets",
              usb, round + 1);
    }
    for (unsigned e = 0; e < 3; e++) {
        CALL(barbet_engine_stop(device, e));
        check(wait_register(BARBET_REG_ENGINE_STATUS(e), 1, 0, 100), "engine %u still busy", e);
        struct barbet_engine_stats stats = { 0 };
        CALL(barbet_engine_stats(device, e, &stats));
        check(stats.rd_errors == 0 && stats.wr_errors == 0 && stats.mismatch == 0 &&
              stats.rd_bursts + stats.wr_bursts > 0, "engine %u across the USB reset: %u reads, %u read errors, %u write errors, %u mismatches",
              e, stats.rd_bursts, stats.rd_errors, stats.wr_errors, stats.mismatch);
    }
    char detail[128];
    snprintf(detail, sizeof detail, "%u USB resets under engine traffic, %u later packets with their tags",
             rounds, packets);
    step_end(detail);
}

static void step_storm(void)
{
    step_begin("fault_storm");
    unsigned e = 5, port = ENGINE_PORT(e);
    CALL(barbet_irq_enable(device, BARBET_IRQ_ALL));
    engine_start(e, VA_STORM, 0x1000, 64, 0, 0xFF, 0, 0x5500, 16);

    unsigned passes = 0, records = 0, events = 0, others = 0, decoupled_at = full ? 12 : 4;
    uint32_t seen = 0;
    for (unsigned i = 0; i < 64; i++) {
        if (barbet_wait_event(device, 10000) != 0)
            break;
        events++;
        struct barbet_irq_pass pass;
        memset(&pass, 0, sizeof pass);
        if (!CALL(barbet_irq_handle(device, &pass)))
            break;
        passes++;
        seen |= pass.status;
        check(pass.count <= pass.held && pass.held <= BARBET_FAULT_QUEUE_DEPTH,
              "pass popped %u records with %u held", pass.count, pass.held);
        for (unsigned r = 0; r < pass.count; r++) {
            bool storm = pass.faults[r].port == port &&
                         (pass.faults[r].type == BARBET_FAULT_PERMISSION ||
                          pass.faults[r].type == BARBET_FAULT_DECOUPLE);
            records += storm;
            others += !storm;
        }
        if (passes == decoupled_at) {
            CALL(barbet_port_decouple(device, port));
            CALL(barbet_engine_abandon(device, e));
            CALL(barbet_engine_stop(device, e));
        }
    }
    if (passes < decoupled_at) {
        barbet_port_decouple(device, port);
        barbet_engine_abandon(device, e);
        barbet_engine_stop(device, e);
    }
    check(passes > decoupled_at, "%u handler passes, more than %u needed to decouple the port",
          passes, decoupled_at);
    check(others == 0, "%u records not from the storm", others);
    uint32_t status = reg(BARBET_REG_IRQ_STATUS);
    check(status == 0, "IRQ_STATUS 0x%x after the storm's last pass", status);
    int rc = barbet_wait_event(device, 20000);
    check(rc == BARBET_E_TIMEOUT, "event after the storm ended (%s)", barbet_strerror(rc));
    CALL(barbet_port_return(device, port));
    CALL(barbet_irq_enable(device, 0));
    char detail[160];
    snprintf(detail, sizeof detail, "%u events, %u one-pass handler returns, %u records, causes 0x%x "
             "seen, events stopped after the decouple", events, passes, records, seen);
    step_end(detail);
}

/* The engine writes beats 0x00, 0x10, 0x20 and 0x30 of one line while the
 * host writes bytes 0x08 to 0x0F with a masked write. */
static void step_masked_write(void)
{
    step_begin("masked_write");
    unsigned e = 1;
    uint64_t va = VA_4K(e) + 0x800;
    uint64_t pa = translate_4k(e, va);
    uint64_t line[8];
    for (unsigned b = 0; b < 8; b++)
        line[b] = 0x5EED000000000000ull | b;
    CALL(barbet_mem_write(device, pa, line, sizeof line));
    if (!CALL(barbet_mem_write64(device, pa + 8, 0))) {
        step_end("");
        return;
    }

    engine_start(e, va, 64, 16, 0, 0xFF, 0, 0x6600, 8);
    unsigned writes = full ? 64 : 16;
    uint64_t last = 0;
    for (unsigned i = 0; i < writes && step.failures == 0; i++) {
        last = 0x0123456700000000ull | i;
        CALL(barbet_mem_write64(device, pa + 8, last));
    }
    CALL(barbet_engine_stop(device, e));
    check(wait_register(BARBET_REG_ENGINE_STATUS(e), 1, 0, 100), "engine still busy");
    last = 0x89ABCDEF00000000ull;
    CALL(barbet_mem_write64(device, pa + 8, last));

    uint64_t got[8];
    if (CALL(barbet_mem_read(device, pa, got, sizeof got)))
        for (unsigned b = 0; b < 8; b++) {
            uint64_t want = b == 1 ? last : (b % 2 == 0) ? beat_pattern(0x6600, va + 8 * b) : line[b];
            check(got[b] == want, "beat 0x%02x of the line holds 0x%016llx, expected 0x%016llx (%s)",
                  8 * b, (unsigned long long)got[b], (unsigned long long)want,
                  b == 1 ? "host bytes" : b % 2 == 0 ? "engine beat" : "untouched bytes");
        }
    struct barbet_engine_stats stats = { 0 };
    CALL(barbet_engine_stats(device, e, &stats));
    check(stats.wr_errors == 0 && stats.wr_bursts > 0, "engine %u: %u writes, %u write errors", e,
          stats.wr_bursts, stats.wr_errors);
    char detail[128];
    snprintf(detail, sizeof detail, "%u masked writes beside engine writes to one line, every other byte kept",
             writes + 1);
    step_end(detail);
}

static void step_held_channel(void)
{
    step_begin("held_channel");
    uint64_t pa = 0xC0;            /* parity of PA[26:6] is 0, so channel 0 */
    uint8_t data[64], got[64];
    for (unsigned i = 0; i < 64; i++)
        data[i] = (uint8_t)(0xA0 + i);
    CALL(barbet_mem_write(device, pa, data, 64));
    CALL(barbet_set_timeout(device, 20000));

    reg_set(BARBET_REG_CHAN_CTRL, 1);
    check(wait_register(BARBET_REG_CHAN_STATUS, 1, 0, 50), "channel 0 not down after the hold");
    int rc = barbet_mem_read(device, pa, got, 64);
    check(rc == BARBET_E_CHANNEL, "MEM_READ of a held channel returned %d (%s), status 1 expected",
          rc, barbet_strerror(rc));
    if (rc == BARBET_E_CHANNEL) {
        uint8_t other[64];
        memset(other, 0x55, sizeof other);
        rc = barbet_mem_write(device, pa, other, 64);
        check(rc == BARBET_E_CHANNEL, "MEM_WRITE of a held channel returned %d (%s), status 1 expected",
              rc, barbet_strerror(rc));
        reg_set(BARBET_REG_CHAN_CTRL, 0);
        check(wait_register(BARBET_REG_CHAN_STATUS, 3, 3, 200), "channel 0 not up after the release");
        if (CALL(barbet_mem_read(device, pa, got, 64)))
            check(memcmp(got, data, 64) == 0, "line changed by the MEM_WRITE to the held channel");
    }
    step_end("MEM_READ and MEM_WRITE of a held channel answered with status 1, channel released");
}

struct flow_step {
    const char *name;
    void (*run)(void);
};

static const struct flow_step steps[] = {
    { "probe",        step_probe },
    { "reset_values", step_reset_values },
    { "contexts",     step_contexts },
    { "streams",      step_streams },
    { "tables",       step_tables },
    { "engines",      step_engines },
    { "faults",       step_faults },
    { "invalidate",   step_invalidate },
    { "decouple",     step_decouple },
    { "usb_reset",    step_usb_reset },
    { "storm",        step_storm },
    { "masked_write", step_masked_write },
    { "held_channel", step_held_channel },
};

static bool selected(const char *list, const char *name)
{
    if (list == NULL)
        return true;
    size_t length = strlen(name);
    for (const char *at = list; (at = strstr(at, name)) != NULL; at += length)
        if ((at == list || at[-1] == ',') && (at[length] == ',' || at[length] == '\0'))
            return true;
    return false;
}

int main(int argc, char **argv)
{
    const char *path = NULL, *list = NULL;
    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--full") == 0)
            full = true;
        else if (strcmp(argv[i], "--steps") == 0 && i + 1 < argc)
            list = argv[++i];
        else if (path == NULL && argv[i][0] != '-')
            path = argv[i];
        else
            path = NULL, i = argc;
    }
    if (path == NULL) {
        fprintf(stderr, "usage: driver_flow SOCKET [--full] [--steps STEP,...]\n");
        return 2;
    }

    int rc = barbet_open(path, &device);
    if (rc != 0) {
        printf("FAIL open: %s\n", barbet_strerror(rc));
        printf("driver_flow: 0 passed, 1 failed, 0 skipped\n");
        return 1;
    }
    barbet_set_timeout(device, 200000);

    for (size_t i = 0; i < sizeof steps / sizeof steps[0]; i++)
        if (selected(list, steps[i].name))
            steps[i].run();

    struct barbet_sim_time time = { 0 };
    if (barbet_sim_time(device, &time) == 0)
        printf("driver_flow: simulated %.1f us, %llu words to the FPGA, %llu from it\n",
               time.time_ps / 1e6, (unsigned long long)time.words_to_fpga,
               (unsigned long long)time.words_from_fpga);
    barbet_pt_destroy(table);
    barbet_sim_close(device);
    printf("driver_flow: %u passed, %u failed, %u skipped\n", passed, failed, skipped);
    return failed == 0 ? 0 : 1;
}
