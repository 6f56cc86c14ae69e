/* ----------------------------------------------------------------------------
 * trace.c  Trace capture control, readout and record decode
 * ---------------------------------------------------------------------------- */

#include <string.h>

#include "internal.h"

#define FIELD(value, reg_field) \
    (((value) & BARBET_##reg_field##_MASK) >> BARBET_##reg_field##_SHIFT)
#define PLACE(value, reg_field) \
    (((uint32_t)(value) << BARBET_##reg_field##_SHIFT) & BARBET_##reg_field##_MASK)

const char *barbet_trace_event_name(unsigned event)
{
    static const char *const names[] = {
        "time mark", "accept", "hit", "miss", "walk start", "fill", "fault",
        "chunk issue", "chunk done", "inv start", "inv done"
    };
    return event < sizeof names / sizeof names[0] ? names[event] : "unknown";
}

/* Record bits: 71:56 timestamp, 55:52 event, 51:49 port, 48 write,
 * 47:44 AXI ID, 43:40 context, 39:0 VA[45:6]. */
void barbet_trace_decode(const uint32_t raw[3], struct barbet_trace_entry *entry)
{
    uint64_t low;

    if (raw == NULL || entry == NULL)
        return;
    memset(entry, 0, sizeof *entry);
    memcpy(entry->raw, raw, sizeof entry->raw);
    entry->raw[2] &= 0xFFu;
    low = raw[0] | (uint64_t)raw[1] << 32;
    entry->event = (unsigned)(low >> 52) & 0xFu;
    if (entry->event == BARBET_TRACE_TIME_MARK) {
        entry->mark = raw[0];
        return;
    }
    entry->port = (unsigned)(low >> 49) & 0x7u;
    entry->write = (low >> 48) & 1u;
    entry->axi_id = (unsigned)(low >> 44) & 0xFu;
    entry->context = (unsigned)(low >> 40) & 0xFu;
    entry->va = (low & 0xFFFFFFFFFFull) << 6;
    entry->timestamp = (unsigned)(low >> 56) | (unsigned)(raw[2] & 0xFFu) << 8;
}

int barbet_trace_arm(barbet_t *device, unsigned event, int port, unsigned post)
{
    uint32_t trigger;
    int result;

    if (device == NULL || event > 15 || port < BARBET_TRACE_ANY_PORT ||
        port >= (int)BARBET_PORTS || post >= BARBET_TRACE_ENTRIES)
        return BARBET_E_ARG;
    trigger = PLACE(event, TRACE_TRIGGER_EVENT);
    if (port == BARBET_TRACE_ANY_PORT)
        trigger |= BARBET_TRACE_TRIGGER_ANY_PORT_MASK;
    else
        trigger |= PLACE(port, TRACE_TRIGGER_PORT);

    ENTER(device);
    result = reg_write(device, BARBET_REG_TRACE_CTRL, 0);
    if (result == BARBET_OK)
        result = reg_write(device, BARBET_REG_TRACE_TRIGGER, trigger);
    if (result == BARBET_OK)
        result = reg_write(device, BARBET_REG_TRACE_POST, post);
    if (result == BARBET_OK)
        result = reg_write(device, BARBET_REG_TRACE_CTRL, BARBET_TRACE_CTRL_ARM_MASK);
    LEAVE(device, result);
}

int barbet_trace_force(barbet_t *device)
{
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_TRACE_CTRL,
                            BARBET_TRACE_CTRL_ARM_MASK | BARBET_TRACE_CTRL_FORCE_MASK));
}

int barbet_trace_stop(barbet_t *device)
{
    ENTER(device);
    LEAVE(device, reg_write(device, BARBET_REG_TRACE_CTRL, 0));
}

static int trace_status(barbet_t *device, struct barbet_trace_status *status)
{
    uint32_t value, trigger;

    TRY(reg_read(device, BARBET_REG_TRACE_STATUS, &value));
    TRY(reg_read(device, BARBET_REG_TRACE_TRIGPTR, &trigger));
    TRY(reg_read(device, BARBET_REG_TRACE_DROPPED, &status->dropped));
    status->armed = FIELD(value, TRACE_STATUS_ARMED);
    status->triggered = FIELD(value, TRACE_STATUS_TRIGGERED);
    status->stopped = FIELD(value, TRACE_STATUS_STOPPED);
    status->wrapped = FIELD(value, TRACE_STATUS_WRAPPED);
    status->write_pointer = FIELD(value, TRACE_STATUS_WRITE_POINTER);
    status->trigger_pointer = FIELD(trigger, TRACE_TRIGPTR_INDEX);
    return BARBET_OK;
}

int barbet_trace_status(barbet_t *device, struct barbet_trace_status *status)
{
    if (device == NULL || status == NULL)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, trace_status(device, status));
}

static int trace_read(barbet_t *device, unsigned index, struct barbet_trace_entry *entry)
{
    uint32_t raw[3];

    TRY(reg_write(device, BARBET_REG_TRACE_RDPTR, index));
    TRY(reg_read(device, BARBET_REG_TRACE_DATA0, &raw[0]));
    TRY(reg_read(device, BARBET_REG_TRACE_DATA1, &raw[1]));
    TRY(reg_read(device, BARBET_REG_TRACE_DATA2, &raw[2]));
    barbet_trace_decode(raw, entry);
    return BARBET_OK;
}

int barbet_trace_read(barbet_t *device, unsigned index, struct barbet_trace_entry *entry)
{
    if (device == NULL || entry == NULL || index >= BARBET_TRACE_ENTRIES)
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, trace_read(device, index, entry));
}

/* A record's time is the last mark x 65,536 plus its timestamp. Records
 * ahead of the first mark left after a wrap have lost their mark. */
static int trace_dump(barbet_t *device, struct barbet_trace_entry *entries, unsigned max,
                      unsigned *count)
{
    struct barbet_trace_status status;
    unsigned first, total;
    bool have_mark = false;
    uint32_t mark = 0;

    *count = 0;
    TRY(trace_status(device, &status));
    first = status.wrapped ? status.write_pointer : 0;
    total = status.wrapped ? BARBET_TRACE_ENTRIES : status.write_pointer;
    if (total > max)
        total = max;
    for (unsigned k = 0; k < total; k++) {
        struct barbet_trace_entry *entry = &entries[k];

        TRY(trace_read(device, (first + k) % BARBET_TRACE_ENTRIES, entry));
        if (entry->event == BARBET_TRACE_TIME_MARK) {
            have_mark = true;
            mark = entry->mark;
            entry->time_known = true;
            entry->time = (uint64_t)mark << 16;
        } else if (have_mark) {
            entry->time_known = true;
            entry->time = ((uint64_t)mark << 16) + entry->timestamp;
        }
        *count = k + 1;
    }
    return BARBET_OK;
}

int barbet_trace_dump(barbet_t *device, struct barbet_trace_entry *entries, unsigned max,
                      unsigned *count)
{
    if (device == NULL || count == NULL || (entries == NULL && max > 0))
        return BARBET_E_ARG;
    ENTER(device);
    LEAVE(device, trace_dump(device, entries, max, count));
}
