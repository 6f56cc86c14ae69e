/* ----------------------------------------------------------------------------
 * fake_device.h  Scripted and memory fake of the co-simulation socket
 * ---------------------------------------------------------------------------- */

#ifndef FAKE_DEVICE_H
#define FAKE_DEVICE_H

#include <stddef.h>
#include <stdint.h>

/* Host word expected (H), device word answered (D, or d when the library
 * may leave it unread), or a least number of cycles between the last
 * response word before it and the next H (W). */
struct fake_item {
    char     kind;
    uint32_t value;
    uint32_t care;              /* bits compared in an H word */
    int      tag;               /* 0 to 25, or -1 */
    uint32_t tag_xor;           /* applied to a D word's tag */
    uint64_t cycles;            /* W */
};

/* One chunk of a write as the memory fake carried it out. */
typedef void (*fake_write_hook)(void *argument, unsigned operation, uint64_t address,
                                uint64_t mask, unsigned packet);

int  fake_start(const char *path);
void fake_stop(void);

/* Next connection follows the script. */
void fake_script(const struct fake_item *items, size_t count);

/* Next connection runs a memory of BARBET_DRAM_SIZE bytes. */
void fake_memory(fake_write_hook hook, void *argument);
uint8_t *fake_memory_bytes(void);

/* Cycles of simulated time so far, as WAITs and READ timeouts add them. */
uint64_t fake_cycles(void);

/* After a case: 0 when every H word matched and every D word was taken,
 * else the first reason. */
int fake_verdict(char *message, size_t size);

#endif
