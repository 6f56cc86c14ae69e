/* ----------------------------------------------------------------------------
 * costs.c  Access costs on the co-simulation, simulated and wall
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "barbet.h"

#define REPEATS     16
#define BLOCK_BYTES 4096
#define BLOCK_BASE  0x0400000u

static double wall_seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + now.tv_nsec * 1e-9;
}

static int fail(const char *what, int code)
{
    fprintf(stderr, "costs: %s: %s\n", what, barbet_strerror(code));
    return 1;
}

/* ============================================================================
 * One measured access
 * ============================================================================ */

enum access_kind { ACCESS_REGISTER, ACCESS_WRITE, ACCESS_READ };

static int access_once(barbet_t *device, enum access_kind kind, unsigned index,
                       uint8_t *block)
{
    uint32_t value;

    switch (kind) {
    case ACCESS_REGISTER:
        return barbet_reg_read(device, 0x0000, &value);
    case ACCESS_WRITE:
        memset(block, (int)(index + 1), BLOCK_BYTES);
        return barbet_mem_write(device, BLOCK_BASE + (uint64_t)index * BLOCK_BYTES, block, BLOCK_BYTES);
    default:
        return barbet_mem_read(device, BLOCK_BASE + (uint64_t)index * BLOCK_BYTES, block, BLOCK_BYTES);
    }
}

static int measure(barbet_t *device, enum access_kind kind, const char *name)
{
    static uint8_t block[BLOCK_BYTES];
    struct barbet_sim_time before, after;
    double wall_start, wall_end;
    int result;

    result = barbet_sim_time(device, &before);
    if (result < 0)
        return fail("sim time", result);
    wall_start = wall_seconds();
    for (unsigned index = 0; index < REPEATS; index++) {
        result = access_once(device, kind, index, block);
        if (result < 0)
            return fail(name, result);
        if (kind == ACCESS_READ && block[0] != (uint8_t)(index + 1))
            return fail(name, BARBET_E_STATE);
    }
    wall_end = wall_seconds();
    result = barbet_sim_time(device, &after);
    if (result < 0)
        return fail("sim time", result);

    printf("| %-24s | %10.2f | %10.1f | %8llu | %8llu |\n", name,
           (double)(after.time_ps - before.time_ps) / REPEATS / 1e6,
           (wall_end - wall_start) / REPEATS * 1e3,
           (unsigned long long)((after.words_to_fpga - before.words_to_fpga) / REPEATS),
           (unsigned long long)((after.words_from_fpga - before.words_from_fpga) / REPEATS));
    return 0;
}

/* ============================================================================
 * Main
 * ============================================================================ */

int main(int argc, char **argv)
{
    struct barbet_info info;
    barbet_t *device;
    int result, status = 0;

    if (argc != 2) {
        fprintf(stderr, "usage: costs SOCKET\n");
        return 2;
    }
    result = barbet_open(argv[1], &device);
    if (result < 0)
        return fail(argv[1], result);

    /* The first subsystem access waits for the register RAM clear */
    result = barbet_probe(device, &info);
    if (result < 0)
        return fail("probe", result);

    printf("| %-24s | %10s | %10s | %8s | %8s |\n", "Access, mean of 16",
           "Sim us", "Wall ms", "Words in", "Words out");
    status |= measure(device, ACCESS_REGISTER, "REG_READ");
    status |= measure(device, ACCESS_WRITE, "4 KB MEM_WRITE");
    status |= measure(device, ACCESS_READ, "4 KB MEM_READ, 4 packets");

    result = barbet_sim_close(device);
    if (result < 0)
        return fail("close", result);
    printf("costs: %s\n", status ? "FAIL" : "done");
    return status;
}
