/* ----------------------------------------------------------------------------
 * pagetable_test.c  Page table builder against hand-worked descriptors
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <stdbool.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "barbet.h"
#include "fake_device.h"
#include "test_common.h"

#define POOL_BASE   0x01000000ull
#define POOL_PAGES  13u
#define POOL_SIZE   (POOL_PAGES * BARBET_PAGE_SIZE)
#define SYNCS       3
#define LINES_MAX   64

struct descriptor_line { uint64_t page; unsigned index; uint64_t value; };
struct copy_line { uint64_t va; unsigned level; uint64_t value; };

struct sync_expectation {
    bool                   whole[POOL_PAGES];
    struct descriptor_line write[LINES_MAX];
    unsigned               writes;
    struct descriptor_line desc[LINES_MAX];
    unsigned               descs;
    struct copy_line       copy[LINES_MAX];
    unsigned               copies;
};

static struct sync_expectation expected[SYNCS + 1];

/* What the memory fake saw during one sync */
struct write_log {
    struct check_state *state;
    unsigned           chunks_whole[POOL_PAGES];
    int                whole_packet[POOL_PAGES];
    bool               page_written[POOL_PAGES];
    bool               page_live[POOL_PAGES];
    uint8_t            bytes_written[POOL_PAGES][4096];
    int                mask_packet[POOL_PAGES];
    unsigned           outside;
};

static struct write_log log_state;

static int load_expected(const char *path)
{
    FILE *file = fopen(path, "r");
    if (file == NULL) {
        fprintf(stderr, "pagetable_test: cannot open %s\n", path);
        return -1;
    }
    char line[256];
    unsigned number = 0;
    int sync = 0;
    while (fgets(line, sizeof line, file) != NULL) {
        number++;
        char *hash = strchr(line, '#');
        if (hash != NULL)
            *hash = '\0';
        char word[16], a[32], b[32], c[32];
        int count = sscanf(line, "%15s %31s %31s %31s", word, a, b, c);
        if (count <= 0)
            continue;
        struct sync_expectation *e = sync > 0 ? &expected[sync] : NULL;
        bool bad = false;
        if (strcmp(word, "sync") == 0 && count == 2) {
            sync = atoi(a);
            bad = sync < 1 || sync > SYNCS;
        } else if (e == NULL) {
            bad = true;
        } else if (strcmp(word, "whole") == 0 && count == 2) {
            uint64_t page = strtoull(a, NULL, 0);
            bad = page < POOL_BASE || page >= POOL_BASE + POOL_SIZE;
            if (!bad)
                e->whole[(page - POOL_BASE) / BARBET_PAGE_SIZE] = true;
        } else if ((strcmp(word, "write") == 0 && count == 3 && e->writes < LINES_MAX) ||
                   (strcmp(word, "desc") == 0 && count == 4 && e->descs < LINES_MAX)) {
            bool is_write = word[0] == 'w';
            struct descriptor_line *d = is_write ? &e->write[e->writes++] : &e->desc[e->descs++];
            d->page = strtoull(a, NULL, 0);
            d->index = (unsigned)strtoul(b, NULL, 0);
            d->value = is_write ? 0 : strtoull(c, NULL, 0);
            bad = d->page < POOL_BASE || d->page >= POOL_BASE + POOL_SIZE || d->index > 511;
        } else if (strcmp(word, "copy") == 0 && count == 4 && e->copies < LINES_MAX) {
            struct copy_line *d = &e->copy[e->copies++];
            d->va = strtoull(a, NULL, 0);
            d->level = (unsigned)strtoul(b, NULL, 0);
            d->value = strtoull(c, NULL, 0);
        } else {
            bad = true;
        }
        if (bad) {
            fprintf(stderr, "pagetable_test: %s line %u not understood\n", path, number);
            fclose(file);
            return -1;
        }
    }
    fclose(file);
    return 0;
}

/* ============================================================================
 * Writes as the fake carries them out
 * ============================================================================ */

static uint64_t read_descriptor(const uint8_t *memory, uint64_t address)
{
    uint64_t value = 0;
    for (int i = 7; i >= 0; i--)
        value = value << 8 | memory[address + (uint64_t)i];
    return value;
}

/* A table descriptor written into a page that an earlier sync put in DRAM
 * must point to a table page that is already there whole. Pages new in this
 * sync are reached only through such a descriptor, so their own order is
 * free. */
static void on_write(void *argument, unsigned operation, uint64_t line, uint64_t mask,
                     unsigned packet)
{
    struct write_log *log = argument;
    if (line < POOL_BASE || line >= POOL_BASE + POOL_SIZE) {
        log->outside++;
        check_fail(log->state, "write to 0x%llx outside the pool", (unsigned long long)line);
        return;
    }
    unsigned page = (unsigned)((line - POOL_BASE) / BARBET_PAGE_SIZE);
    unsigned offset = (unsigned)(line % BARBET_PAGE_SIZE);

    if (operation == 3 && mask == ~0ull) {
        if (log->whole_packet[page] != (int)packet) {
            log->whole_packet[page] = (int)packet;
            log->chunks_whole[page] = 0;
        }
        log->chunks_whole[page]++;
    } else if (operation == 5) {
        if (log->mask_packet[page] >= 0 && log->mask_packet[page] != (int)packet)
            check_fail(log->state, "descriptors of page 0x%llx written in two MASK_WRITE packets",
                       (unsigned long long)(POOL_BASE + page * BARBET_PAGE_SIZE));
        log->mask_packet[page] = (int)packet;
    }
    for (unsigned byte = 0; byte < 64; byte++)
        if (mask >> byte & 1)
            log->bytes_written[page][offset + byte] = 1;
    if (log->chunks_whole[page] == 64)
        log->page_written[page] = true;

    const uint8_t *memory = fake_memory_bytes();
    for (unsigned slot = 0; slot < 8 && log->page_live[page]; slot++) {
        if ((mask >> (8 * slot) & 0xFF) == 0)
            continue;
        uint64_t descriptor = read_descriptor(memory, line + 8 * slot);
        if ((descriptor & 3) != 3)
            continue;
        uint64_t target = descriptor & BARBET_DESC_ADDRESS_MASK;
        if (target < POOL_BASE || target >= POOL_BASE + POOL_SIZE)
            continue;
        unsigned target_page = (unsigned)((target - POOL_BASE) / BARBET_PAGE_SIZE);
        if (!log->page_written[target_page] && target_page != page)
            check_fail(log->state, "descriptor at 0x%llx points to table 0x%llx before that table "
                       "is written", (unsigned long long)(line + 8 * slot),
                       (unsigned long long)target);
    }
}

static void begin_sync(struct check_state *state)
{
    bool written[POOL_PAGES];
    memcpy(written, log_state.page_written, sizeof written);
    memset(&log_state, 0, sizeof log_state);
    memcpy(log_state.page_written, written, sizeof written);
    memcpy(log_state.page_live, written, sizeof written);
    log_state.state = state;
    for (unsigned page = 0; page < POOL_PAGES; page++) {
        log_state.whole_packet[page] = -1;
        log_state.mask_packet[page] = -1;
    }
}

static void check_sync(struct check_state *state, const struct barbet_pt *table, int sync)
{
    const struct sync_expectation *e = &expected[sync];
    const uint8_t *memory = fake_memory_bytes();

    for (unsigned page = 0; page < POOL_PAGES; page++) {
        uint64_t base = POOL_BASE + page * BARBET_PAGE_SIZE;
        bool whole = log_state.whole_packet[page] >= 0 && log_state.chunks_whole[page] == 64;
        if (e->whole[page] && !whole)
            check_fail(state, "sync %d: page 0x%llx not written whole in one MEM_WRITE", sync,
                       (unsigned long long)base);
        if (e->whole[page])
            continue;
        if (log_state.whole_packet[page] >= 0)
            check_fail(state, "sync %d: page 0x%llx written whole, only descriptors expected", sync,
                       (unsigned long long)base);
        for (unsigned byte = 0; byte < 4096; byte++) {
            bool allowed = false;
            for (unsigned i = 0; i < e->writes; i++)
                if (e->write[i].page == base && e->write[i].index == byte / 8)
                    allowed = true;
            if (log_state.bytes_written[page][byte] != allowed) {
                check_fail(state, "sync %d: byte 0x%llx %s", sync,
                           (unsigned long long)(base + byte),
                           allowed ? "of a changed descriptor not written"
                                   : "written outside the changed descriptors");
                break;
            }
        }
    }

    for (unsigned page = 0; page < POOL_PAGES; page++)
        for (unsigned index = 0; index < 512; index++) {
            uint64_t base = POOL_BASE + page * BARBET_PAGE_SIZE;
            uint64_t want = 0;
            for (unsigned i = 0; i < e->descs; i++)
                if (e->desc[i].page == base && e->desc[i].index == index)
                    want = e->desc[i].value;
            uint64_t have = read_descriptor(memory, base + 8 * index);
            if (have != want)
                check_fail(state, "sync %d: page 0x%llx index 0x%03x is 0x%016llx, expected 0x%016llx",
                           sync, (unsigned long long)base, index, (unsigned long long)have,
                           (unsigned long long)want);
        }

    for (unsigned i = 0; i < e->copies; i++) {
        uint64_t have = ~0ull;
        int rc = barbet_pt_get_descriptor(table, e->copy[i].va, e->copy[i].level, &have);
        if (rc != 0)
            check_fail(state, "sync %d: copy of VA 0x%llx level %u: %s", sync,
                       (unsigned long long)e->copy[i].va, e->copy[i].level, barbet_strerror(rc));
        else if (have != e->copy[i].value)
            check_fail(state, "sync %d: copy of VA 0x%llx level %u is 0x%016llx, expected 0x%016llx",
                       sync, (unsigned long long)e->copy[i].va, e->copy[i].level,
                       (unsigned long long)have, (unsigned long long)e->copy[i].value);
    }
}

/* ============================================================================
 * Sequence
 * ============================================================================ */

static void run(barbet_t *device, struct check_state *state)
{
    struct barbet_pt *table = NULL;
    uint64_t root = 0;
    unsigned pages = 0;
    const unsigned rw = BARBET_PT_READ | BARBET_PT_WRITE;

    CHECK_RC(state, barbet_pt_create(device, POOL_BASE, POOL_SIZE, &table), 0);
    if (table == NULL)
        return;
    CHECK_RC(state, barbet_pt_root(table, &root), 0);
    CHECK_EQ(state, "root", root, POOL_BASE);

    CHECK_RC(state, barbet_pt_map(table, 0x80AAEABFF000ull, 0x02345000ull, 0x1000, rw | BARBET_PT_4K), 0);
    CHECK_RC(state, barbet_pt_map(table, 0x80AAEAC00000ull, 0x00600000ull, 0x200000,
                                  BARBET_PT_READ | BARBET_PT_2M), 0);
    CHECK_RC(state, barbet_pt_map(table, 0x1000ull, 0x07FFF000ull, 0x1000,
                                  BARBET_PT_READ | BARBET_PT_4K), 0);
    CHECK_RC(state, barbet_pt_map(table, 0xFFFFFFC00000ull, 0x00A00000ull, 0x202000, rw), 0);
    CHECK_RC(state, barbet_pt_pages_used(table, &pages), 0);
    CHECK_EQ(state, "table pages after the maps", pages, 10);
    begin_sync(state);
    CHECK_RC(state, barbet_pt_sync(table), 0);
    check_sync(state, table, 1);

    CHECK_RC(state, barbet_pt_unmap(table, 0x80AAEABFF000ull, 0x1000), 0);
    CHECK_RC(state, barbet_pt_map(table, 0x80AAEAC00000ull, 0x00800000ull, 0x200000,
                                  rw | BARBET_PT_2M), 0);
    CHECK_RC(state, barbet_pt_set_descriptor(table, 0x80AB00000000ull, 1, 0xFF1), 0);
    CHECK_RC(state, barbet_pt_map(table, 0x1000ull, 0x07FFE000ull, 0x1000, rw | BARBET_PT_4K), 0);
    CHECK_RC(state, barbet_pt_map(table, 0x7F8000000000ull, 0x00100000ull, 0x1000,
                                  BARBET_PT_READ | BARBET_PT_4K), 0);
    begin_sync(state);
    CHECK_RC(state, barbet_pt_sync(table), 0);
    check_sync(state, table, 2);

    CHECK_RC(state, barbet_pt_map(table, 0x80AAEAC03000ull, 0x00100000ull, 0x1000, rw | BARBET_PT_4K),
             BARBET_E_CONFLICT);
    CHECK_RC(state, barbet_pt_map(table, 0xFFFFFFE00000ull, 0x00200000ull, 0x200000, rw | BARBET_PT_2M),
             BARBET_E_CONFLICT);
    CHECK_RC(state, barbet_pt_map(table, 0x7F0000000000ull, 0x00100000ull, 0x1000, rw | BARBET_PT_4K),
             BARBET_E_FULL);
    CHECK_RC(state, barbet_pt_map(table, 0x1234ull, 0x00100000ull, 0x1000, rw), BARBET_E_ARG);
    CHECK_RC(state, barbet_pt_map(table, 0xFFFFFFFFF000ull, 0x00100000ull, 0x2000, rw), BARBET_E_ARG);
    CHECK_RC(state, barbet_pt_pages_used(table, &pages), 0);
    CHECK_EQ(state, "table pages after the failed maps", pages, POOL_PAGES);
    begin_sync(state);
    CHECK_RC(state, barbet_pt_sync(table), 0);
    check_sync(state, table, 3);

    CHECK_RC(state, barbet_pt_destroy(table), 0);
}

int main(int argc, char **argv)
{
    if (argc != 3) {
        fprintf(stderr, "usage: pagetable_test EXPECTED SOCKET\n");
        return 2;
    }
    if (load_expected(argv[1]) != 0)
        return 1;
    if (fake_start(argv[2]) != 0) {
        fprintf(stderr, "pagetable_test: cannot listen on %s\n", argv[2]);
        return 1;
    }

    struct check_state state = { { 0 } };
    log_state.state = &state;
    fake_memory(on_write, &log_state);
    barbet_t *device = NULL;
    int rc = barbet_open(argv[2], &device);
    if (rc != 0) {
        check_fail(&state, "barbet_open returned %d (%s)", rc, barbet_strerror(rc));
    } else {
        run(device, &state);
        barbet_close(device);
        char verdict[512];
        if (fake_verdict(verdict, sizeof verdict) != 0)
            check_fail(&state, "%s", verdict);
    }
    fake_stop();

    if (state.message[0] != '\0') {
        printf("FAIL pagetable: %s\n", state.message);
        return 1;
    }
    printf("PASS pagetable: 3 syncs, %u table pages, every descriptor as worked by hand\n", POOL_PAGES);
    return 0;
}
