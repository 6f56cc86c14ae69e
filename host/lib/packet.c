/* ----------------------------------------------------------------------------
 * packet.c  Host packets, responses, events and the handle
 * ---------------------------------------------------------------------------- */

#include <stdlib.h>
#include <string.h>
#include <unistd.h>

#include "internal.h"

static uint32_t packet_header(unsigned op, unsigned count, uint16_t tag)
{
    return (uint32_t)op << 28 | (uint32_t)(count & 0xFFu) << 16 | tag;
}

static unsigned header_op(uint32_t word)     { return word >> 28; }
static unsigned header_status(uint32_t word) { return (word >> 24) & 0xFu; }

/* ============================================================================
 * Handle
 * ============================================================================ */

int barbet_open(const char *path, barbet_t **device)
{
    barbet_t *handle;
    int result;

    if (path == NULL || device == NULL)
        return BARBET_E_ARG;
    *device = NULL;
    handle = calloc(1, sizeof *handle);
    if (handle == NULL)
        return BARBET_E_NOMEM;
    handle->fd = -1;
    handle->timeout = BARBET_DEFAULT_TIMEOUT;
    handle->poll = BARBET_DEFAULT_POLL;
    handle->tag = 1;
    result = transport_open(path, handle);
    if (result < 0) {
        free(handle);
        return result;
    }
    *device = handle;
    return BARBET_OK;
}

int barbet_close(barbet_t *device)
{
    if (device == NULL)
        return BARBET_OK;
    if (device->fd >= 0)
        close(device->fd);
    free(device->receive);
    free(device);
    return BARBET_OK;
}

int barbet_set_timeout(barbet_t *device, uint64_t cycles)
{
    if (device == NULL || cycles == 0)
        return BARBET_E_ARG;
    device->timeout = cycles;
    return BARBET_OK;
}

int barbet_set_poll_interval(barbet_t *device, uint64_t cycles)
{
    if (device == NULL || cycles == 0)
        return BARBET_E_ARG;
    device->poll = cycles;
    return BARBET_OK;
}

int wait_cycles(barbet_t *device, uint64_t cycles)
{
    if (cycles == 0)
        return BARBET_OK;
    return device->transport->wait(device, cycles);
}

/* Waits one poll interval and adds it to waited; BARBET_E_TIMEOUT once the
 * handle's timeout has been spent. */
int poll_wait(barbet_t *device, uint64_t *waited)
{
    if (*waited >= device->timeout)
        return BARBET_E_TIMEOUT;
    *waited += device->poll;
    return wait_cycles(device, device->poll);
}

int barbet_wait_cycles(barbet_t *device, uint64_t cycles)
{
    ENTER(device);
    LEAVE(device, wait_cycles(device, cycles));
}

int barbet_sim_time(barbet_t *device, struct barbet_sim_time *time)
{
    if (device == NULL || time == NULL)
        return BARBET_E_ARG;
    return device->transport->time(device, time);
}

int barbet_sim_stall(barbet_t *device, unsigned receive_percent, unsigned transmit_percent)
{
    if (device == NULL || receive_percent > 100 || transmit_percent > 100)
        return BARBET_E_ARG;
    return device->transport->stall(device, receive_percent, transmit_percent);
}

int barbet_sim_close(barbet_t *device)
{
    int result;

    if (device == NULL)
        return BARBET_E_ARG;
    result = device->transport->end(device);
    barbet_close(device);
    return result;
}

/* ============================================================================
 * Events
 * ============================================================================ */

int packet_enter(barbet_t *device)
{
    device->depth++;
    return BARBET_OK;
}

/* The handler runs only when the outermost call ends, so it never sees a
 * response half read, and never inside itself. */
int packet_leave(barbet_t *device, int result)
{
    device->depth--;
    if (device->depth != 0 || device->in_handler)
        return result;
    while (device->events_for_handler > 0 && device->handler != NULL) {
        device->events_for_handler--;
        device->in_handler = true;
        device->handler(device, device->handler_argument);
        device->in_handler = false;
    }
    return result;
}

static void take_event(barbet_t *device)
{
    if (device->handler != NULL)
        device->events_for_handler++;
    else
        device->events++;
}

int barbet_set_event_handler(barbet_t *device, barbet_event_handler handler, void *argument)
{
    if (device == NULL)
        return BARBET_E_ARG;
    device->handler = handler;
    device->handler_argument = argument;
    if (handler == NULL) {
        device->events += device->events_for_handler;
        device->events_for_handler = 0;
    } else {
        device->events_for_handler += device->events;
        device->events = 0;
    }
    return BARBET_OK;
}

int barbet_events_pending(barbet_t *device, unsigned *count)
{
    if (device == NULL || count == NULL)
        return BARBET_E_ARG;
    *count = device->events + device->events_for_handler;
    return BARBET_OK;
}

/* ============================================================================
 * Receive
 * ============================================================================ */

/* Makes count words available at the front of the receive queue. Words that
 * arrive before a timeout are kept for the next call. */
static int receive_words(barbet_t *device, size_t count, uint64_t timeout)
{
    if (count > device->receive_size) {
        uint32_t *grown = realloc(device->receive, count * sizeof *grown);
        if (grown == NULL)
            return BARBET_E_NOMEM;
        device->receive = grown;
        device->receive_size = count;
    }
    while (device->receive_count < count) {
        size_t got = 0;
        TRY(device->transport->read(device, device->receive + device->receive_count,
                                    count - device->receive_count, timeout, &got));
        if (got == 0)
            return BARBET_E_TIMEOUT;
        device->receive_count += got;
    }
    return BARBET_OK;
}

static void consume_words(barbet_t *device, uint32_t *words, size_t count)
{
    if (words != NULL)
        memcpy(words, device->receive, count * sizeof *words);
    device->receive_count -= count;
    memmove(device->receive, device->receive + count, device->receive_count * sizeof *words);
}

static int fail_stream(barbet_t *device, int result)
{
    if (result == BARBET_E_PROTOCOL || result == BARBET_E_TIMEOUT || result == BARBET_E_IO)
        device->desync = true;
    return result;
}

/* Reads the response header of the request whose header is given, taking
 * every event word ahead of it. Status 1 returns the header with
 * BARBET_E_CHANNEL; the body still follows. */
int response_header(barbet_t *device, uint32_t request, uint32_t *header)
{
    uint32_t word;

    for (;;) {
        int result = receive_words(device, 1, device->timeout);
        if (result < 0)
            return fail_stream(device, result);
        consume_words(device, &word, 1);
        if (word != EVENT_WORD)
            break;
        take_event(device);
    }
    *header = word;
    if (header_op(word) != header_op(request) || (word & 0x00FFFFFFu) != (request & 0x00FFFFFFu))
        return fail_stream(device, BARBET_E_PROTOCOL);
    switch (header_status(word)) {
    case 0:
        return BARBET_OK;
    case 1:
        return BARBET_E_CHANNEL;
    case 2:
        return BARBET_E_REJECTED;
    default:
        return fail_stream(device, BARBET_E_PROTOCOL);
    }
}

static int response_body(barbet_t *device, uint32_t *words, size_t count)
{
    int result = receive_words(device, count, device->timeout);

    if (result < 0)
        return fail_stream(device, result);
    consume_words(device, words, count);
    return BARBET_OK;
}

int send_words(barbet_t *device, const uint32_t *words, size_t count)
{
    if (device->desync)
        return BARBET_E_DESYNC;
    return fail_stream(device, device->transport->write(device, words, count));
}

static uint16_t next_tag(barbet_t *device)
{
    return device->tag++;
}

/* ============================================================================
 * Register packets
 * ============================================================================ */

static int check_reg_address(uint32_t address)
{
    return (address & 3u) || address >= REG_SPACE ? BARBET_E_ARG : BARBET_OK;
}

int reg_read(barbet_t *device, uint32_t address, uint32_t *value)
{
    uint32_t packet[2], header;
    int result;

    if (value == NULL || check_reg_address(address) < 0)
        return BARBET_E_ARG;
    packet[0] = packet_header(OP_REG_READ, 0, next_tag(device));
    packet[1] = address;
    TRY(send_words(device, packet, 2));
    result = response_header(device, packet[0], &header);
    if (result == BARBET_E_CHANNEL)
        return fail_stream(device, BARBET_E_PROTOCOL);
    TRY(result);
    return response_body(device, value, 1);
}

int reg_write(barbet_t *device, uint32_t address, uint32_t value)
{
    uint32_t packet[3], header;
    int result;

    if (check_reg_address(address) < 0)
        return BARBET_E_ARG;
    packet[0] = packet_header(OP_REG_WRITE, 0, next_tag(device));
    packet[1] = address;
    packet[2] = value;
    TRY(send_words(device, packet, 3));
    result = response_header(device, packet[0], &header);
    if (result == BARBET_E_CHANNEL)
        return fail_stream(device, BARBET_E_PROTOCOL);
    return result;
}

int barbet_nop(barbet_t *device)
{
    uint32_t packet, header;
    int result;

    ENTER(device);
    packet = packet_header(OP_NOP, 0, next_tag(device));
    result = send_words(device, &packet, 1);
    if (result == BARBET_OK) {
        result = response_header(device, packet, &header);
        if (result == BARBET_E_REJECTED || result == BARBET_E_CHANNEL)
            result = fail_stream(device, BARBET_E_PROTOCOL);
    }
    LEAVE(device, result);
}

int barbet_reg_read(barbet_t *device, uint32_t address, uint32_t *value)
{
    ENTER(device);
    LEAVE(device, reg_read(device, address, value));
}

int barbet_reg_write(barbet_t *device, uint32_t address, uint32_t value)
{
    ENTER(device);
    LEAVE(device, reg_write(device, address, value));
}

/* ============================================================================
 * Memory packets
 * ============================================================================ */

static bool dram_range(uint64_t address, size_t length)
{
    return address <= BARBET_DRAM_SIZE && length <= BARBET_DRAM_SIZE - address;
}

static uint32_t load_word(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 |
           (uint32_t)bytes[2] << 16 | (uint32_t)bytes[3] << 24;
}

static void store_word(uint8_t *bytes, uint32_t word)
{
    bytes[0] = (uint8_t)word;
    bytes[1] = (uint8_t)(word >> 8);
    bytes[2] = (uint8_t)(word >> 16);
    bytes[3] = (uint8_t)(word >> 24);
}

/* One MEM_READ of 1 to 16 whole chunks from an aligned address. */
static int read_chunks(barbet_t *device, uint64_t address, uint8_t *data, unsigned chunks)
{
    uint32_t packet[3], header, closing;
    uint32_t words[READ_CHUNKS_MAX * CHUNK_WORDS];
    int status;

    packet[0] = packet_header(OP_MEM_READ, chunks, next_tag(device));
    packet[1] = (uint32_t)address;
    packet[2] = (uint32_t)(address >> 32);
    TRY(send_words(device, packet, 3));
    status = response_header(device, packet[0], &header);
    if (status != BARBET_OK && status != BARBET_E_CHANNEL)
        return status;
    TRY(response_body(device, words, chunks * CHUNK_WORDS));
    TRY(response_body(device, &closing, 1));

    /* The closing word repeats the header, except that its status is 1 when
     * any chunk was ended, which a header of status 0 does not show. */
    if ((closing & 0xF0FFFFFFu) != (header & 0xF0FFFFFFu))
        return fail_stream(device, BARBET_E_PROTOCOL);
    if (header_status(closing) > 1 || header_status(closing) < header_status(header))
        return fail_stream(device, BARBET_E_PROTOCOL);
    for (unsigned i = 0; i < chunks * CHUNK_WORDS; i++)
        store_word(data + 4 * i, words[i]);
    return header_status(closing) == 1 ? BARBET_E_CHANNEL : BARBET_OK;
}

int mem_read(barbet_t *device, uint64_t address, void *data, size_t length)
{
    uint8_t buffer[READ_CHUNKS_MAX * CHUNK_BYTES];
    uint8_t *out = data;

    if ((data == NULL && length > 0) || !dram_range(address, length))
        return BARBET_E_ARG;
    while (length > 0) {
        uint64_t line = address & ~(uint64_t)(CHUNK_BYTES - 1);
        size_t offset = (size_t)(address - line);
        size_t span = offset + length;
        unsigned chunks = (unsigned)((span + CHUNK_BYTES - 1) / CHUNK_BYTES);
        size_t part;

        if (chunks > READ_CHUNKS_MAX)
            chunks = READ_CHUNKS_MAX;
        part = (size_t)chunks * CHUNK_BYTES - offset;
        if (part > length)
            part = length;
        TRY(read_chunks(device, line, buffer, chunks));
        memcpy(out, buffer + offset, part);
        out += part;
        address += part;
        length -= part;
    }
    return BARBET_OK;
}

/* One MEM_WRITE or MASK_WRITE of 1 to 256 chunks; masks NULL for MEM_WRITE. */
static int write_chunks(barbet_t *device, uint64_t address, const uint8_t *data,
                        const uint64_t *masks, unsigned chunks)
{
    size_t per_chunk = CHUNK_WORDS + (masks != NULL ? 2 : 0);
    size_t count = 3 + (size_t)chunks * per_chunk;
    uint32_t *packet = malloc(count * sizeof *packet);
    uint32_t header;
    size_t at = 3;
    int result;

    if (packet == NULL)
        return BARBET_E_NOMEM;
    packet[0] = packet_header(masks != NULL ? OP_MASK_WRITE : OP_MEM_WRITE, chunks,
                              next_tag(device));
    packet[1] = (uint32_t)address;
    packet[2] = (uint32_t)(address >> 32);
    for (unsigned chunk = 0; chunk < chunks; chunk++) {
        if (masks != NULL) {
            packet[at++] = (uint32_t)masks[chunk];
            packet[at++] = (uint32_t)(masks[chunk] >> 32);
        }
        for (unsigned i = 0; i < CHUNK_WORDS; i++)
            packet[at++] = load_word(data + (size_t)chunk * CHUNK_BYTES + 4 * i);
    }
    result = send_words(device, packet, count);
    if (result == BARBET_OK)
        result = response_header(device, packet[0], &header);
    free(packet);
    return result;
}

int mem_write_masked(barbet_t *device, uint64_t address, const void *data,
                     const uint64_t *masks, size_t chunks)
{
    const uint8_t *in = data;

    if (data == NULL || masks == NULL || (address & (CHUNK_BYTES - 1)) ||
        chunks > BARBET_DRAM_SIZE / CHUNK_BYTES || !dram_range(address, chunks * CHUNK_BYTES))
        return BARBET_E_ARG;
    while (chunks > 0) {
        unsigned part = chunks < WRITE_CHUNKS_MAX ? (unsigned)chunks : WRITE_CHUNKS_MAX;
        TRY(write_chunks(device, address, in, masks, part));
        address += (uint64_t)part * CHUNK_BYTES;
        in += (size_t)part * CHUNK_BYTES;
        masks += part;
        chunks -= part;
    }
    return BARBET_OK;
}

/* Whole chunks go out as MEM_WRITE. A partial chunk, which can only be the
 * first or the last, goes out as a MASK_WRITE of its own bytes. */
int mem_write(barbet_t *device, uint64_t address, const void *data, size_t length)
{
    const uint8_t *in = data;

    if ((data == NULL && length > 0) || !dram_range(address, length))
        return BARBET_E_ARG;
    while (length > 0) {
        uint64_t line = address & ~(uint64_t)(CHUNK_BYTES - 1);
        size_t offset = (size_t)(address - line);

        if (offset != 0 || length < CHUNK_BYTES) {
            uint8_t chunk[CHUNK_BYTES] = { 0 };
            size_t part = CHUNK_BYTES - offset < length ? CHUNK_BYTES - offset : length;
            uint64_t mask = (part == 64 ? ~0ull : ((1ull << part) - 1)) << offset;

            memcpy(chunk + offset, in, part);
            TRY(write_chunks(device, line, chunk, &mask, 1));
            address += part;
            in += part;
            length -= part;
        } else {
            size_t whole = length / CHUNK_BYTES;
            unsigned chunks = whole < WRITE_CHUNKS_MAX ? (unsigned)whole : WRITE_CHUNKS_MAX;

            TRY(write_chunks(device, address, in, NULL, chunks));
            address += (uint64_t)chunks * CHUNK_BYTES;
            in += (size_t)chunks * CHUNK_BYTES;
            length -= (size_t)chunks * CHUNK_BYTES;
        }
    }
    return BARBET_OK;
}

int barbet_mem_read(barbet_t *device, uint64_t address, void *data, size_t length)
{
    ENTER(device);
    LEAVE(device, mem_read(device, address, data, length));
}

int barbet_mem_write(barbet_t *device, uint64_t address, const void *data, size_t length)
{
    ENTER(device);
    LEAVE(device, mem_write(device, address, data, length));
}

int barbet_mem_write_masked(barbet_t *device, uint64_t address, const void *data,
                            const uint64_t *masks, size_t chunks)
{
    ENTER(device);
    LEAVE(device, mem_write_masked(device, address, data, masks, chunks));
}

int barbet_mem_read32(barbet_t *device, uint64_t address, uint32_t *value)
{
    uint8_t bytes[4];
    int result;

    if (device == NULL || value == NULL || (address & 3u))
        return BARBET_E_ARG;
    ENTER(device);
    result = mem_read(device, address, bytes, 4);
    if (result == BARBET_OK)
        *value = load_word(bytes);
    LEAVE(device, result);
}

int barbet_mem_read64(barbet_t *device, uint64_t address, uint64_t *value)
{
    uint8_t bytes[8];
    int result;

    if (device == NULL || value == NULL || (address & 7u))
        return BARBET_E_ARG;
    ENTER(device);
    result = mem_read(device, address, bytes, 8);
    if (result == BARBET_OK)
        *value = load_word(bytes) | (uint64_t)load_word(bytes + 4) << 32;
    LEAVE(device, result);
}

int barbet_mem_write32(barbet_t *device, uint64_t address, uint32_t value)
{
    uint8_t bytes[4];

    if (device == NULL || (address & 3u))
        return BARBET_E_ARG;
    store_word(bytes, value);
    ENTER(device);
    LEAVE(device, mem_write(device, address, bytes, 4));
}

int barbet_mem_write64(barbet_t *device, uint64_t address, uint64_t value)
{
    uint8_t bytes[8];

    if (device == NULL || (address & 7u))
        return BARBET_E_ARG;
    store_word(bytes, (uint32_t)value);
    store_word(bytes + 4, (uint32_t)(value >> 32));
    ENTER(device);
    LEAVE(device, mem_write(device, address, bytes, 8));
}

/* ============================================================================
 * Raw exchange, event wait and resync
 * ============================================================================ */

int barbet_exchange(barbet_t *device, const uint32_t *request, size_t request_words,
                    uint32_t *response, size_t response_words)
{
    int result;

    if (device == NULL || (request == NULL && request_words > 0) ||
        (response == NULL && response_words > 0))
        return BARBET_E_ARG;
    ENTER(device);
    result = send_words(device, request, request_words);
    if (result == BARBET_OK && response_words > 0) {
        uint32_t word;
        for (;;) {
            result = receive_words(device, 1, device->timeout);
            if (result < 0)
                break;
            consume_words(device, &word, 1);
            if (word != EVENT_WORD)
                break;
            take_event(device);
        }
        if (result == BARBET_OK) {
            response[0] = word;
            result = response_body(device, response + 1, response_words - 1);
        } else {
            result = fail_stream(device, result);
        }
    }
    LEAVE(device, result);
}

/* With no packet outstanding, only event words may arrive. */
static int wait_event(barbet_t *device, uint64_t timeout)
{
    uint32_t word;
    int result;

    if (device->desync)
        return BARBET_E_DESYNC;
    if (device->handler == NULL && device->events > 0) {
        device->events--;
        return BARBET_OK;
    }
    while (device->receive_count > 0) {
        consume_words(device, &word, 1);
        if (word != EVENT_WORD)
            return fail_stream(device, BARBET_E_PROTOCOL);
        take_event(device);
    }
    if (device->events_for_handler > 0 && !device->in_handler)
        return BARBET_OK;
    if (device->handler == NULL && device->events > 0) {
        device->events--;
        return BARBET_OK;
    }

    result = receive_words(device, 1, timeout);
    if (result == BARBET_E_TIMEOUT)
        return BARBET_E_TIMEOUT;
    if (result < 0)
        return fail_stream(device, result);
    consume_words(device, &word, 1);
    if (word != EVENT_WORD)
        return fail_stream(device, BARBET_E_PROTOCOL);
    if (device->handler != NULL) {
        device->events_for_handler++;
    }
    return BARBET_OK;
}

int barbet_wait_event(barbet_t *device, uint64_t timeout_cycles)
{
    ENTER(device);
    LEAVE(device, wait_event(device, timeout_cycles));
}

int barbet_resync(barbet_t *device)
{
    uint32_t packet, word;
    int result = BARBET_OK;

    ENTER(device);
    device->receive_count = 0;
    for (;;) {
        size_t got = 0;
        result = device->transport->read(device, &word, 1, device->poll, &got);
        if (result < 0 || got == 0)
            break;
        if (word == EVENT_WORD)
            take_event(device);
    }
    if (result == BARBET_OK) {
        packet = packet_header(OP_NOP, 0, next_tag(device));
        result = device->transport->write(device, &packet, 1);
    }
    while (result == BARBET_OK) {
        size_t got = 0;
        result = device->transport->read(device, &word, 1, device->timeout, &got);
        if (result == BARBET_OK && got == 0)
            result = BARBET_E_TIMEOUT;
        if (result == BARBET_OK && word == packet)
            break;
    }
    device->desync = result != BARBET_OK;
    LEAVE(device, result);
}
