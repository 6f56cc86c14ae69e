/* ----------------------------------------------------------------------------
 * device.c  Driver calls over the register and memory accessors
 * ---------------------------------------------------------------------------- */

#include <string.h>

#include "internal.h"

#define FIELD(value, reg_field) \
    (((value) & BARBET_##reg_field##_MASK) >> BARBET_##reg_field##_SHIFT)
#define PLACE(value, reg_field) \
    (((uint32_t)(value) << BARBET_##reg_field##_SHIFT) & BARBET_##reg_field##_MASK)

#define PAGE_NUMBER_MAX     0xFFFFFFFFFull

/* ============================================================================
 * Names
 * ============================================================================ */

const char *barbet_strerror(int code)
{
    switch (code) {
    case BARBET_OK:             return "success";
    case BARBET_E_ARG:          return "bad argument, nothing sent";
    case BARBET_E_OPEN:         return "cannot open the path as a co-simulation socket or USB FIFO device";
    case BARBET_E_IO:           return "transport read or write failed";
    case BARBET_E_TIMEOUT:      return "timed out";
    case BARBET_E_PROTOCOL:     return "response not allowed by the packet protocol";
    case BARBET_E_CHANNEL:      return "chunk ended by a channel reset (status 1)";
    case BARBET_E_REJECTED:     return "bad operation or address (status 2)";
    case BARBET_E_OVERRUN:      return "invalidation command dropped while busy (overrun)";
    case BARBET_E_IDENT:        return "identification register differs from the expected value";
    case BARBET_E_NOMEM:        return "out of host memory";
    case BARBET_E_FULL:         return "page table pool exhausted";
    case BARBET_E_CONFLICT:     return "mapping meets one of another size";
    case BARBET_E_UNSUPPORTED:  return "not available on this transport";
    case BARBET_E_STATE:        return "device state differs from what the sequence requires";
    case BARBET_E_DESYNC:       return "response stream out of step, resync needed";
    default:                    return "unknown error";
    }
}

const char *barbet_fault_name(unsigned type)
{
    static const char *const names[] = {
        "NONE", "STREAM", "CONTEXT", "UNSUPPORTED", "PAGE_CROSS", "VWINDOW", "TRANSLATION",
        "DESCRIPTOR", "ADDRESS", "PERMISSION", "OWINDOW", "DECOUPLE", "LINK", "CHANNEL"
    };
    return type < sizeof names / sizeof names[0] ? names[type] : "UNKNOWN";
}

/* ============================================================================
 * Identification
 * ============================================================================ */

int barbet_probe(barbet_t *device, struct barbet_info *info)
{
    int result;

    if (device == NULL || info == NULL)
        return BARBET_E_ARG;
    ENTER(device);
    memset(info, 0, sizeof *info);
    result = reg_read(device, BARBET_REG_ID, &info->id);
    if (result == BARBET_OK)
        result = reg_read(device, BARBET_REG_CONFIG, &info->config);
    if (result == BARBET_OK)
        result = reg_read(device, BARBET_REG_SHELL_ID, &info->shell_id);
    if (result == BARBET_OK) {
        info->ports = FIELD(info->config, CONFIG_PORTS_MINUS_1) + 1;
        info->contexts = FIELD(info->config, CONFIG_CONTEXTS);
        info->walks = FIELD(info->config, CONFIG_WALKS);
        info->dram_address_bits = FIELD(info->config, CONFIG_DRAM_BITS);
        if (info->id != BARBET_REG_ID_RESET || info->shell_id != BARBET_REG_SHELL_ID_RESET)
            result = BARBET_E_IDENT;
    }
    LEAVE(device, result);
}

/* ============================================================================
 * USB bridge reset
 * ============================================================================ */

/* The rule counts D + 10 cycles from T0, when the device took the response
 * header; the header reaches the host after T0, so counting from its arrival
 * is never early. */
static int usb_reset(barbet_t *device, uint16_t delay)
{
    uint32_t before, after, packet[3], header;
    unsigned expected;

    TRY(reg_read(device, BARBET_REG_USB_RESET, &before));
    if (FIELD(before, USB_RESET_BUSY))
        return BARBET_E_STATE;

    packet[0] = (uint32_t)OP_REG_WRITE << 28 | device->tag++;
    packet[1] = BARBET_REG_USB_RESET;
    packet[2] = PLACE(1, USB_RESET_START) | PLACE(delay, USB_RESET_DELAY);
    TRY(send_words(device, packet, 3));
    TRY(response_header(device, packet[0], &header));
    TRY(wait_cycles(device, (uint64_t)delay + USB_RESET_MARGIN));

    TRY(reg_read(device, BARBET_REG_USB_RESET, &after));
    expected = (FIELD(before, USB_RESET_COUNT) + 1) & 0xFFu;
    if (FIELD(after, USB_RESET_BUSY) || FIELD(after, USB_RESET_COUNT) != expected)
        return BARBET_E_STATE;
    return BARBET_OK;
}

int barbet_usb_reset(barbet_t *device, uint16_t delay)
{
    ENTER(device);
    LEAVE(device, usb_reset(device, delay));
}

/* ============================================================================
 * Contexts
 * ============================================================================ */

static int write_page(barbet_t *device, uint32_t low, uint64_t page)
{
    TRY(reg_write(device, low, (uint32_t)(page << 12)));
    return reg_write(device, low + 4, (uint32_t)(page >> 20) & 0xFFFFu);
}

static int read_page(barbet_t *device, uint32_t low, uint64_t *page)
{
    uint32_t low_value, high_value;

    TRY(reg_read(device, low, &low_value));
    TRY(reg_read(device, low + 4, &high_value));
    *page = (uint64_t)(low_value >> 12) | (uint64_t)(high_value & 0xFFFFu) << 20;
    return BARBET_OK;
}

static uint32_t context_control(bool enable, bool bypass)
{
    return PLACE(enable, CTX_CTRL_ENABLE) | PLACE(bypass, CTX_CTRL_BYPASS);
}

static int context_set(barbet_t *device, unsigned context, const struct barbet_context *setup)
{
    TRY(write_page(device, BARBET_REG_CTX_ROOT_LO(context), setup->root >> 12));
    TRY(write_page(device, BARBET_REG_CTX_VBASE_LO(context), setup->vbase_page));
    TRY(write_page(device, BARBET_REG_CTX_VLIMIT_LO(context), setup->vlimit_page));
    TRY(write_page(device, BARBET_REG_CTX_OBASE_LO(context), setup->obase_page));
    TRY(write_page(device, BARBET_REG_CTX_OLIMIT_LO(context), setup->olimit_page));
    return reg_write(device, BARBET_REG_CTX_CTRL(context),
                     context_control(setup->enable, setup->bypass));
}

int barbet_context_set(barbet_t *device, unsigned context, const struct barbet_context *setup)
{
    if (device == NULL || setup == NULL || context >= BARBET_CONTEXTS ||
        (setup->root & 0xFFFu) || setup->root >> 48 ||
        setup->vbase_page > PAGE_NUMBER_MAX || setup->vlimit_page > PAGE_NUMBER_MAX ||
        setup->obase_page > PAGE_NUMBER_MAX || setup->olimit_page > PAGE_NUMBER_MAX)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, context_set(device, context, setup));
}

static int context_get(barbet_t *device, unsigned context, struct barbet_context *setup)
{
    uint32_t control;
    uint64_t root;

    TRY(reg_read(device, BARBET_REG_CTX_CTRL(context), &control));
    setup->enable = FIELD(control, CTX_CTRL_ENABLE);
    setup->bypass = FIELD(control, CTX_CTRL_BYPASS);
    TRY(read_page(device, BARBET_REG_CTX_ROOT_LO(context), &root));
    setup->root = root << 12;
    TRY(read_page(device, BARBET_REG_CTX_VBASE_LO(context), &setup->vbase_page));
    TRY(read_page(device, BARBET_REG_CTX_VLIMIT_LO(context), &setup->vlimit_page));
    TRY(read_page(device, BARBET_REG_CTX_OBASE_LO(context), &setup->obase_page));
    return read_page(device, BARBET_REG_CTX_OLIMIT_LO(context), &setup->olimit_page);
}

int barbet_context_get(barbet_t *device, unsigned context, struct barbet_context *setup)
{
    if (device == NULL || setup == NULL || context >= BARBET_CONTEXTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, context_get(device, context, setup));
}

int barbet_context_control(barbet_t *device, unsigned context, bool enable, bool bypass)
{
    if (device == NULL || context >= BARBET_CONTEXTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_CTX_CTRL(context), context_control(enable, bypass)));
}

/* ============================================================================
 * Stream match entries
 * ============================================================================ */

static int stream_set(barbet_t *device, unsigned index, const struct barbet_stream_entry *entry)
{
    uint32_t old;

    TRY(reg_read(device, BARBET_REG_SMR(index), &old));
    if (FIELD(old, SMR_VALID))
        TRY(reg_write(device, BARBET_REG_SMR(index), 0));
    TRY(reg_write(device, BARBET_REG_SMR_CTX(index), PLACE(entry->context, SMR_CTX_CONTEXT)));
    if (!entry->valid && !FIELD(old, SMR_VALID))
        return BARBET_OK;
    return reg_write(device, BARBET_REG_SMR(index),
                     PLACE(entry->stream, SMR_STREAM) | PLACE(entry->mask, SMR_MASK) |
                     PLACE(entry->valid, SMR_VALID));
}

int barbet_stream_set(barbet_t *device, unsigned index, const struct barbet_stream_entry *entry)
{
    if (device == NULL || entry == NULL || index >= BARBET_STREAM_ENTRIES ||
        entry->stream > BARBET_STREAM_MASK_ALL || entry->mask > BARBET_STREAM_MASK_ALL ||
        entry->context >= BARBET_CONTEXTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, stream_set(device, index, entry));
}

static int stream_get(barbet_t *device, unsigned index, struct barbet_stream_entry *entry)
{
    uint32_t match, context;

    TRY(reg_read(device, BARBET_REG_SMR(index), &match));
    TRY(reg_read(device, BARBET_REG_SMR_CTX(index), &context));
    entry->valid = FIELD(match, SMR_VALID);
    entry->stream = FIELD(match, SMR_STREAM);
    entry->mask = FIELD(match, SMR_MASK);
    entry->context = FIELD(context, SMR_CTX_CONTEXT);
    return BARBET_OK;
}

int barbet_stream_get(barbet_t *device, unsigned index, struct barbet_stream_entry *entry)
{
    if (device == NULL || entry == NULL || index >= BARBET_STREAM_ENTRIES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, stream_get(device, index, entry));
}

/* ============================================================================
 * Invalidation
 * ============================================================================ */

static int invalidate_start(barbet_t *device, enum barbet_inv_kind kind, unsigned context,
                            uint64_t va)
{
    if (kind == BARBET_INV_PAGE) {
        TRY(reg_write(device, BARBET_REG_INV_VA_LO, (uint32_t)va & BARBET_INV_VA_LO_PAGE_MASK));
        TRY(reg_write(device, BARBET_REG_INV_VA_HI, (uint32_t)(va >> 32) & 0xFFFFu));
    }
    return reg_write(device, BARBET_REG_INV_CMD,
                     PLACE(kind, INV_CMD_KIND) | PLACE(context, INV_CMD_CONTEXT));
}

static int invalidate_wait(barbet_t *device)
{
    uint64_t waited = 0;
    uint32_t status;

    for (;;) {
        TRY(reg_read(device, BARBET_REG_INV_STATUS, &status));
        if (!FIELD(status, INV_STATUS_BUSY))
            break;
        TRY(poll_wait(device, &waited));
    }
    if (FIELD(status, INV_STATUS_OVERRUN)) {
        TRY(reg_write(device, BARBET_REG_INV_STATUS, BARBET_INV_STATUS_OVERRUN_MASK));
        return BARBET_E_OVERRUN;
    }
    return BARBET_OK;
}

static int invalidate(barbet_t *device, enum barbet_inv_kind kind, unsigned context, uint64_t va)
{
    TRY(invalidate_start(device, kind, context, va));
    return invalidate_wait(device);
}

static bool inv_arguments(enum barbet_inv_kind kind, unsigned context, uint64_t va)
{
    return (kind == BARBET_INV_ALL || kind == BARBET_INV_CONTEXT || kind == BARBET_INV_PAGE) &&
           context < BARBET_CONTEXTS && va >> 48 == 0;
}

int barbet_invalidate_all(barbet_t *device)
{
    ENTER(device);
    LEAVE(device, invalidate(device, BARBET_INV_ALL, 0, 0));
}

int barbet_invalidate_context(barbet_t *device, unsigned context)
{
    if (device == NULL || !inv_arguments(BARBET_INV_CONTEXT, context, 0))
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, invalidate(device, BARBET_INV_CONTEXT, context, 0));
}

int barbet_invalidate_page(barbet_t *device, unsigned context, uint64_t va)
{
    if (device == NULL || !inv_arguments(BARBET_INV_PAGE, context, va))
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, invalidate(device, BARBET_INV_PAGE, context, va));
}

int barbet_invalidate_start(barbet_t *device, enum barbet_inv_kind kind, unsigned context,
                            uint64_t va)
{
    if (device == NULL || !inv_arguments(kind, context, va))
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, invalidate_start(device, kind, context, va));
}

int barbet_invalidate_wait(barbet_t *device)
{
    ENTER(device);
    LEAVE(device, invalidate_wait(device));
}

/* ============================================================================
 * Ports
 * ============================================================================ */

static int port_wait(barbet_t *device, unsigned port, uint32_t bit)
{
    uint64_t waited = 0;
    uint32_t status;

    for (;;) {
        TRY(reg_read(device, BARBET_REG_PORT_STATUS(port), &status));
        if (status & bit)
            return BARBET_OK;
        TRY(poll_wait(device, &waited));
    }
}

static int port_control(barbet_t *device, unsigned port, uint32_t set, uint32_t clear)
{
    uint32_t control;

    TRY(reg_read(device, BARBET_REG_PORT_CTRL(port), &control));
    control = (control | set) & ~clear;
    return reg_write(device, BARBET_REG_PORT_CTRL(port), control);
}

int barbet_port_status(barbet_t *device, unsigned port, uint32_t *status)
{
    if (device == NULL || status == NULL || port >= BARBET_PORTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, reg_read(device, BARBET_REG_PORT_STATUS(port), status));
}

static int port_decouple(barbet_t *device, unsigned port)
{
    TRY(port_control(device, port, BARBET_PORT_CTRL_DECOUPLE_MASK, 0));
    return port_wait(device, port, BARBET_PORT_DRAINED);
}

int barbet_port_decouple(barbet_t *device, unsigned port)
{
    if (device == NULL || port >= BARBET_PORTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, port_decouple(device, port));
}

int barbet_port_return(barbet_t *device, unsigned port)
{
    if (device == NULL || port >= BARBET_PORTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, port_control(device, port, 0, BARBET_PORT_CTRL_DECOUPLE_MASK));
}

static int port_reset(barbet_t *device, unsigned port)
{
    TRY(port_control(device, port, BARBET_PORT_CTRL_RESET_MASK, 0));
    TRY(port_wait(device, port, BARBET_PORT_CLEARED));
    return port_control(device, port, 0, BARBET_PORT_CTRL_RESET_MASK);
}

int barbet_port_reset(barbet_t *device, unsigned port)
{
    if (device == NULL || port >= BARBET_PORTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, port_reset(device, port));
}

int barbet_port_weight(barbet_t *device, unsigned port, unsigned weight)
{
    if (device == NULL || port >= BARBET_PORTS || weight > 0xFFu)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_PORT_WEIGHT(port), PLACE(weight, PORT_WEIGHT_RATE)));
}

/* ============================================================================
 * Counters
 * ============================================================================ */

static int counters_read(barbet_t *device, unsigned port, struct barbet_counters *counters)
{
    TRY(reg_read(device, BARBET_REG_CNT_BYTES(port), &counters->bytes));
    TRY(reg_read(device, BARBET_REG_CNT_CHUNKS(port), &counters->chunks));
    TRY(reg_read(device, BARBET_REG_CNT_MISSES(port), &counters->misses));
    TRY(reg_read(device, BARBET_REG_CNT_WALKS(port), &counters->walks));
    TRY(reg_read(device, BARBET_REG_CNT_FAULTS(port), &counters->faults));
    TRY(reg_read(device, BARBET_REG_CNT_LOST(port), &counters->lost));
    counters->lost = FIELD(counters->lost, CNT_LOST_COUNT);
    return BARBET_OK;
}

int barbet_counters_read(barbet_t *device, unsigned port, struct barbet_counters *counters)
{
    if (device == NULL || counters == NULL || port >= BARBET_PORTS)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, counters_read(device, port, counters));
}

/* ============================================================================
 * Fault queue and interrupt
 * ============================================================================ */

void barbet_fault_decode(uint32_t word0, uint32_t word1, uint32_t word2,
                         struct barbet_fault *fault)
{
    if (fault == NULL)
        return;
    fault->valid = FIELD(word0, FQ_WORD0_VALID);
    fault->type = FIELD(word0, FQ_WORD0_TYPE);
    fault->port = FIELD(word0, FQ_WORD0_PORT);
    fault->write = FIELD(word0, FQ_WORD0_WRITE);
    fault->stream = FIELD(word0, FQ_WORD0_STREAM);
    fault->context = FIELD(word0, FQ_WORD0_CONTEXT);
    fault->context_valid = FIELD(word0, FQ_WORD0_CONTEXT_VALID);
    fault->axi_id = FIELD(word0, FQ_WORD0_AXI_ID);
    fault->level = FIELD(word0, FQ_WORD0_LEVEL);
    fault->va = (uint64_t)word1 | (uint64_t)FIELD(word2, FQ_WORD2_VA_HI) << 32;
    fault->word[0] = word0;
    fault->word[1] = word1;
    fault->word[2] = word2;
}

static int fault_pop(barbet_t *device, struct barbet_fault *fault)
{
    uint32_t word[3];

    TRY(reg_read(device, BARBET_REG_FQ_WORD0, &word[0]));
    if (!FIELD(word[0], FQ_WORD0_VALID)) {
        barbet_fault_decode(word[0], 0, 0, fault);
        return BARBET_OK;
    }
    TRY(reg_read(device, BARBET_REG_FQ_WORD1, &word[1]));
    TRY(reg_read(device, BARBET_REG_FQ_WORD2, &word[2]));
    TRY(reg_write(device, BARBET_REG_FQ_POP, 1));
    barbet_fault_decode(word[0], word[1], word[2], fault);
    return BARBET_OK;
}

int barbet_fault_pop(barbet_t *device, struct barbet_fault *fault)
{
    if (device == NULL || fault == NULL)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, fault_pop(device, fault));
}

static int fault_drain(barbet_t *device, struct barbet_fault *faults, unsigned max,
                       unsigned *count)
{
    *count = 0;
    while (*count < max) {
        TRY(fault_pop(device, &faults[*count]));
        if (!faults[*count].valid)
            break;
        (*count)++;
    }
    return BARBET_OK;
}

int barbet_fault_drain(barbet_t *device, struct barbet_fault *faults, unsigned max,
                       unsigned *count)
{
    if (device == NULL || count == NULL || (faults == NULL && max > 0))
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, fault_drain(device, faults, max, count));
}

int barbet_irq_enable(barbet_t *device, uint32_t mask)
{
    if (device == NULL || mask > BARBET_IRQ_ALL)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_IRQ_ENABLE, mask));
}

static int irq_rearm(barbet_t *device, uint32_t enable)
{
    TRY(reg_write(device, BARBET_REG_IRQ_ENABLE, 0));
    return reg_write(device, BARBET_REG_IRQ_ENABLE, enable);
}

static int irq_rearm_read(barbet_t *device)
{
    uint32_t enable;

    TRY(reg_read(device, BARBET_REG_IRQ_ENABLE, &enable));
    return irq_rearm(device, enable & BARBET_IRQ_ENABLE_ENABLE_MASK);
}

int barbet_irq_rearm(barbet_t *device)
{
    ENTER(device);
    LEAVE(device, irq_rearm_read(device));
}

/* One pass only: a port that faults faster than the host pops would keep a
 * loop that reads until IRQ_STATUS is 0 from ever returning. */
static int irq_handle(barbet_t *device, struct barbet_irq_pass *pass)
{
    uint32_t queue, sticky;
    unsigned limit;

    memset(pass, 0, sizeof *pass);
    TRY(reg_read(device, BARBET_REG_IRQ_STATUS, &pass->status));
    TRY(reg_read(device, BARBET_REG_IRQ_ENABLE, &pass->enable));
    pass->enable &= BARBET_IRQ_ENABLE_ENABLE_MASK;
    TRY(reg_read(device, BARBET_REG_FQ_STATUS, &queue));
    pass->held = FIELD(queue, FQ_STATUS_HELD);
    pass->queue_dropped = FIELD(queue, FQ_STATUS_DROPPED);

    limit = pass->held < BARBET_FAULT_QUEUE_DEPTH ? pass->held : BARBET_FAULT_QUEUE_DEPTH;
    TRY(fault_drain(device, pass->faults, limit, &pass->count));

    sticky = pass->status & (BARBET_IRQ_DROPPED | BARBET_IRQ_LOST | BARBET_IRQ_INV_DONE);
    if (sticky != 0)
        TRY(reg_write(device, BARBET_REG_IRQ_STATUS, sticky));
    return irq_rearm(device, pass->enable);
}

int barbet_irq_handle(barbet_t *device, struct barbet_irq_pass *pass)
{
    if (device == NULL || pass == NULL)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, irq_handle(device, pass));
}

/* ============================================================================
 * Request engines
 * ============================================================================ */

static int engine_setup(barbet_t *device, unsigned e, const struct barbet_engine_config *config)
{
    TRY(reg_write(device, BARBET_REG_ENGINE_BASE_LO(e), (uint32_t)config->base));
    TRY(reg_write(device, BARBET_REG_ENGINE_BASE_HI(e), (uint32_t)(config->base >> 32)));
    TRY(reg_write(device, BARBET_REG_ENGINE_SIZE(e), config->size));
    TRY(reg_write(device, BARBET_REG_ENGINE_STRIDE(e), config->stride));
    TRY(reg_write(device, BARBET_REG_ENGINE_LEN(e), config->len));
    TRY(reg_write(device, BARBET_REG_ENGINE_MIX(e), config->mix));
    TRY(reg_write(device, BARBET_REG_ENGINE_STREAM(e), config->stream));
    TRY(reg_write(device, BARBET_REG_ENGINE_IDS(e),
                  PLACE(config->first_id, ENGINE_IDS_FIRST) |
                  PLACE(config->id_count - 1, ENGINE_IDS_COUNT_MINUS_1)));
    TRY(reg_write(device, BARBET_REG_ENGINE_OUTSTANDING(e), config->outstanding));
    TRY(reg_write(device, BARBET_REG_ENGINE_COUNT(e), config->count));
    return reg_write(device, BARBET_REG_ENGINE_SEED(e), config->seed);
}

int barbet_engine_setup(barbet_t *device, unsigned engine, const struct barbet_engine_config *config)
{
    if (device == NULL || config == NULL || engine >= BARBET_ENGINES || config->base >> 48 ||
        config->len > 0xFFu || config->mix > 0xFFu || config->stream > 0xFFu ||
        config->first_id > 15 || config->id_count < 1 || config->id_count > 16 ||
        config->outstanding > 31 || config->seed > 0xFFFFu)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_setup(device, engine, config));
}

static int engine_start(barbet_t *device, unsigned engine)
{
    TRY(reg_write(device, BARBET_REG_ENGINE_CTRL(engine), 0));
    return reg_write(device, BARBET_REG_ENGINE_CTRL(engine), BARBET_ENGINE_CTRL_RUN_MASK);
}

static int engine_control(barbet_t *device, unsigned engine, uint32_t value)
{
    if (device == NULL || engine >= BARBET_ENGINES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_ENGINE_CTRL(engine), value));
}

int barbet_engine_start(barbet_t *device, unsigned engine)
{
    if (device == NULL || engine >= BARBET_ENGINES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_start(device, engine));
}

int barbet_engine_stop(barbet_t *device, unsigned engine)
{
    return engine_control(device, engine, 0);
}

static int engine_clear(barbet_t *device, unsigned engine)
{
    uint32_t control;

    TRY(reg_read(device, BARBET_REG_ENGINE_CTRL(engine), &control));
    control &= BARBET_ENGINE_CTRL_RUN_MASK | BARBET_ENGINE_CTRL_DIRECTED_MASK;
    return reg_write(device, BARBET_REG_ENGINE_CTRL(engine), control | BARBET_ENGINE_CTRL_CLEAR_MASK);
}

int barbet_engine_clear(barbet_t *device, unsigned engine)
{
    if (device == NULL || engine >= BARBET_ENGINES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_clear(device, engine));
}

int barbet_engine_abandon(barbet_t *device, unsigned engine)
{
    return engine_control(device, engine, BARBET_ENGINE_CTRL_ABANDON_MASK);
}

static int engine_stats(barbet_t *device, unsigned e, struct barbet_engine_stats *stats)
{
    TRY(reg_read(device, BARBET_REG_ENGINE_STATUS(e), &stats->status));
    TRY(reg_read(device, BARBET_REG_ENGINE_RD_BURSTS(e), &stats->rd_bursts));
    TRY(reg_read(device, BARBET_REG_ENGINE_WR_BURSTS(e), &stats->wr_bursts));
    TRY(reg_read(device, BARBET_REG_ENGINE_RD_ERRORS(e), &stats->rd_errors));
    TRY(reg_read(device, BARBET_REG_ENGINE_WR_ERRORS(e), &stats->wr_errors));
    TRY(reg_read(device, BARBET_REG_ENGINE_MISMATCH(e), &stats->mismatch));
    return reg_read(device, BARBET_REG_ENGINE_RD_BEATS(e), &stats->rd_beats);
}

int barbet_engine_stats(barbet_t *device, unsigned engine, struct barbet_engine_stats *stats)
{
    if (device == NULL || stats == NULL || engine >= BARBET_ENGINES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_stats(device, engine, stats));
}

static int engine_wait_done(barbet_t *device, unsigned engine)
{
    uint64_t waited = 0;
    uint32_t status;

    for (;;) {
        TRY(reg_read(device, BARBET_REG_ENGINE_STATUS(engine), &status));
        if (FIELD(status, ENGINE_STATUS_DONE))
            return BARBET_OK;
        TRY(poll_wait(device, &waited));
    }
}

int barbet_engine_wait_done(barbet_t *device, unsigned engine)
{
    if (device == NULL || engine >= BARBET_ENGINES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_wait_done(device, engine));
}

static int engine_directed(barbet_t *device, unsigned e, const struct barbet_directed_burst *burst,
                           uint32_t *d_status)
{
    uint64_t waited = 0;
    uint32_t status;

    TRY(reg_write(device, BARBET_REG_ENGINE_CTRL(e), BARBET_ENGINE_CTRL_DIRECTED_MASK));
    TRY(reg_read(device, BARBET_REG_ENGINE_D_STATUS(e), &status));
    if (FIELD(status, ENGINE_D_STATUS_PENDING))
        return BARBET_E_STATE;
    TRY(reg_write(device, BARBET_REG_ENGINE_D_ADDR_LO(e), (uint32_t)burst->va));
    TRY(reg_write(device, BARBET_REG_ENGINE_D_ADDR_HI(e), (uint32_t)(burst->va >> 32)));
    TRY(reg_write(device, BARBET_REG_ENGINE_D_CMD(e),
                  PLACE(burst->len, ENGINE_D_CMD_LEN) | PLACE(burst->id, ENGINE_D_CMD_ID) |
                  PLACE(burst->write, ENGINE_D_CMD_WRITE) | PLACE(burst->size, ENGINE_D_CMD_SIZE) |
                  PLACE(burst->burst, ENGINE_D_CMD_BURST) | PLACE(burst->user, ENGINE_D_CMD_USER)));
    for (;;) {
        TRY(reg_read(device, BARBET_REG_ENGINE_D_STATUS(e), &status));
        if (!FIELD(status, ENGINE_D_STATUS_PENDING))
            break;
        TRY(poll_wait(device, &waited));
    }
    if (d_status != NULL)
        *d_status = status;
    return BARBET_OK;
}

int barbet_engine_directed(barbet_t *device, unsigned engine,
                           const struct barbet_directed_burst *burst, uint32_t *d_status)
{
    if (device == NULL || burst == NULL || engine >= BARBET_ENGINES || burst->va >> 48 ||
        burst->len > 0xFFu || burst->id > 15 || burst->size > 7 || burst->burst > 3 ||
        burst->user > 0xFFu)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, engine_directed(device, engine, burst, d_status));
}
