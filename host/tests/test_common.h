/* ----------------------------------------------------------------------------
 * test_common.h  Check helpers and data pattern of the host tests
 * ---------------------------------------------------------------------------- */

#ifndef TEST_COMMON_H
#define TEST_COMMON_H

#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>

/* Byte of the test pattern at a physical address */
static inline uint8_t pattern_byte(uint64_t address)
{
    uint32_t x = (uint32_t)address * 0x9E3779B1u;
    return (uint8_t)((x >> 24) ^ (uint32_t)(address >> 8) ^ 0x5Au);
}

static inline uint32_t pattern_word(uint64_t address)
{
    return (uint32_t)pattern_byte(address) | (uint32_t)pattern_byte(address + 1) << 8 |
           (uint32_t)pattern_byte(address + 2) << 16 | (uint32_t)pattern_byte(address + 3) << 24;
}

static inline void pattern_fill(uint8_t *buffer, uint64_t address, size_t length)
{
    for (size_t i = 0; i < length; i++)
        buffer[i] = pattern_byte(address + i);
}

/* First reason of a failed case */
struct check_state {
    char message[512];
};

static inline void check_fail(struct check_state *state, const char *format, ...)
{
    if (state->message[0] != '\0')
        return;
    va_list args;
    va_start(args, format);
    vsnprintf(state->message, sizeof state->message, format, args);
    va_end(args);
}

#define CHECK_RC(state, call, expected)                                                      \
    do {                                                                                     \
        int rc_ = (call);                                                                    \
        if (rc_ != (expected))                                                               \
            check_fail((state), "%s returned %d (%s), expected %d (%s)", #call, rc_,         \
                       barbet_strerror(rc_), (int)(expected), barbet_strerror(expected));    \
    } while (0)

#define CHECK_EQ(state, what, value, expected)                                               \
    do {                                                                                     \
        unsigned long long value_ = (unsigned long long)(value);                             \
        unsigned long long expected_ = (unsigned long long)(expected);                       \
        if (value_ != expected_)                                                             \
            check_fail((state), "%s is 0x%llx, expected 0x%llx", (what), value_, expected_); \
    } while (0)

#endif
