/* ----------------------------------------------------------------------------
 * internal.h  Library handle, transport and packet internals
 * ---------------------------------------------------------------------------- */

#ifndef BARBET_INTERNAL_H
#define BARBET_INTERNAL_H

#include "barbet.h"
#include "barbet_regs.h"

#define EVENT_WORD          0xFF000000u
#define OP_NOP              0u
#define OP_REG_WRITE        1u
#define OP_REG_READ         2u
#define OP_MEM_WRITE        3u
#define OP_MEM_READ         4u
#define OP_MASK_WRITE       5u
#define CHUNK_BYTES         64u
#define CHUNK_WORDS         16u
#define WRITE_CHUNKS_MAX    256u
#define READ_CHUNKS_MAX     16u
#define REG_SPACE           0x100000u
#define CORE_CYCLE_NS       20u

/* Cycles after the USB_RESET response header before the next packet */
#define USB_RESET_MARGIN    10u

struct transport {
    const char *name;
    int  (*write)(barbet_t *device, const uint32_t *words, size_t count);
    /* Up to count words, returning once count are held or timeout passed */
    int  (*read)(barbet_t *device, uint32_t *words, size_t count, uint64_t timeout,
                 size_t *received);
    int  (*wait)(barbet_t *device, uint64_t cycles);
    int  (*time)(barbet_t *device, struct barbet_sim_time *time);
    int  (*stall)(barbet_t *device, unsigned receive_percent, unsigned transmit_percent);
    int  (*end)(barbet_t *device);
};

struct barbet {
    int                     fd;
    const struct transport *transport;

    uint64_t                timeout;
    uint64_t                poll;
    uint16_t                tag;
    bool                    desync;

    /* words received ahead of the call that needs them */
    uint32_t               *receive;
    size_t                  receive_count;
    size_t                  receive_size;

    /* board transport partial word */
    uint8_t                 partial[4];
    size_t                  partial_bytes;

    unsigned                events;
    unsigned                events_for_handler;
    barbet_event_handler    handler;
    void                   *handler_argument;
    unsigned                depth;
    bool                    in_handler;
};

/* transport.c */
int transport_open(const char *path, barbet_t *device);

/* packet.c */
int  packet_enter(barbet_t *device);
int  packet_leave(barbet_t *device, int result);
int  reg_read(barbet_t *device, uint32_t address, uint32_t *value);
int  reg_write(barbet_t *device, uint32_t address, uint32_t value);
int  mem_read(barbet_t *device, uint64_t address, void *data, size_t length);
int  mem_write(barbet_t *device, uint64_t address, const void *data, size_t length);
int  mem_write_masked(barbet_t *device, uint64_t address, const void *data,
                      const uint64_t *masks, size_t chunks);
int  send_words(barbet_t *device, const uint32_t *words, size_t count);
int  response_header(barbet_t *device, uint32_t request, uint32_t *header);
int  wait_cycles(barbet_t *device, uint64_t cycles);
int  poll_wait(barbet_t *device, uint64_t *waited);

/* Entry and exit of a public call that takes a handle */
#define ENTER(device)                                                   \
    do {                                                                \
        if ((device) == NULL)                                           \
            return BARBET_E_ARG;                                        \
        (device)->depth++;                                              \
    } while (0)
#define LEAVE(device, result) return packet_leave((device), (result))

#define TRY(expression)                                                 \
    do {                                                                \
        int try_result_ = (expression);                                 \
        if (try_result_ < 0)                                            \
            return try_result_;                                         \
    } while (0)

#endif
