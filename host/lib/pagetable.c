/* ----------------------------------------------------------------------------
 * pagetable.c  Four-level page table builder with a host copy
 * ---------------------------------------------------------------------------- */

#include <stdlib.h>
#include <string.h>

#include "internal.h"

#define ENTRIES         512u
#define LEVELS          4u
#define VA_LIMIT        (1ull << 48)
#define TABLE_BITS      (BARBET_DESC_VALID | BARBET_DESC_TABLE)
#define LEAF_BITS       (BARBET_DESC_VALID | BARBET_DESC_READ | BARBET_DESC_WRITE)
#define DESC_CHUNK      (CHUNK_BYTES / 8u)

struct table_page {
    uint64_t descriptor[ENTRIES];
    uint64_t dirty[ENTRIES / 64];
    bool     fresh;              /* not yet in DRAM, written whole */
};

struct journal_entry {
    unsigned page;
    unsigned index;
    uint64_t descriptor;
    bool     dirty;
};

struct barbet_pt {
    barbet_t            *device;
    uint64_t             pool_base;
    unsigned             capacity;
    unsigned             used;
    struct table_page  **pages;

    /* undo record of the call in progress */
    struct journal_entry *journal;
    size_t               journal_count;
    size_t               journal_size;
    unsigned             used_at_start;
    bool                 journal_failed;
};

static unsigned va_index(uint64_t va, unsigned level)
{
    return (unsigned)(va >> (39 - 9 * level)) & (ENTRIES - 1);
}

static uint64_t page_address(const struct barbet_pt *table, unsigned page)
{
    return table->pool_base + (uint64_t)page * BARBET_PAGE_SIZE;
}

/* Table page that a table descriptor points to, or -1 outside the pool. */
static int page_of(const struct barbet_pt *table, uint64_t descriptor)
{
    uint64_t address = descriptor & BARBET_DESC_ADDRESS_MASK;

    if (address < table->pool_base)
        return -1;
    address = (address - table->pool_base) / BARBET_PAGE_SIZE;
    return address < table->used ? (int)address : -1;
}

/* ============================================================================
 * Pages and the undo journal
 * ============================================================================ */

static int new_page(struct barbet_pt *table, unsigned *page)
{
    struct table_page *fresh;

    if (table->used == table->capacity)
        return BARBET_E_FULL;
    fresh = calloc(1, sizeof *fresh);
    if (fresh == NULL)
        return BARBET_E_NOMEM;
    fresh->fresh = true;
    table->pages[table->used] = fresh;
    *page = table->used++;
    return BARBET_OK;
}

static void set_descriptor(struct barbet_pt *table, unsigned page, unsigned index,
                           uint64_t descriptor)
{
    struct table_page *target = table->pages[page];
    uint64_t bit = 1ull << (index % 64);

    if (table->journal_count == table->journal_size) {
        size_t size = table->journal_size ? 2 * table->journal_size : 64;
        struct journal_entry *grown = realloc(table->journal, size * sizeof *grown);
        if (grown == NULL) {
            table->journal_failed = true;
            return;
        }
        table->journal = grown;
        table->journal_size = size;
    }
    table->journal[table->journal_count++] = (struct journal_entry) {
        page, index, target->descriptor[index], (target->dirty[index / 64] & bit) != 0
    };
    target->descriptor[index] = descriptor;
    if (!target->fresh)
        target->dirty[index / 64] |= bit;
}

static void journal_start(struct barbet_pt *table)
{
    table->journal_count = 0;
    table->journal_failed = false;
    table->used_at_start = table->used;
}

/* Puts back every descriptor and page of the call, so a failed call
 * changes nothing. */
static int journal_end(struct barbet_pt *table, int result)
{
    if (result == BARBET_OK && table->journal_failed)
        result = BARBET_E_NOMEM;
    if (result == BARBET_OK)
        return result;
    while (table->journal_count > 0) {
        struct journal_entry *entry = &table->journal[--table->journal_count];
        if (entry->page >= table->used_at_start)
            continue;
        struct table_page *target = table->pages[entry->page];
        uint64_t bit = 1ull << (entry->index % 64);
        target->descriptor[entry->index] = entry->descriptor;
        if (entry->dirty)
            target->dirty[entry->index / 64] |= bit;
        else
            target->dirty[entry->index / 64] &= ~bit;
    }
    while (table->used > table->used_at_start)
        free(table->pages[--table->used]);
    return result;
}

/* ============================================================================
 * Walk
 * ============================================================================ */

/* Follows va from the root down to level, making tables where descriptors
 * are invalid when create is set. Returns the page that holds the
 * descriptor of va at that level, or BARBET_E_CONFLICT at a leaf or a
 * descriptor pointing outside the pool. */
static int walk(struct barbet_pt *table, uint64_t va, unsigned level, bool create,
                unsigned *page)
{
    unsigned current = 0;

    for (unsigned at = 0; at < level; at++) {
        unsigned index = va_index(va, at);
        uint64_t descriptor = table->pages[current]->descriptor[index];

        if (!(descriptor & BARBET_DESC_VALID)) {
            unsigned next;
            if (!create)
                return BARBET_E_STATE;
            TRY(new_page(table, &next));
            set_descriptor(table, current, index, page_address(table, next) | TABLE_BITS);
            current = next;
            continue;
        }
        if ((descriptor & (BARBET_DESC_TABLE | BARBET_DESC_READ | BARBET_DESC_WRITE)) !=
            BARBET_DESC_TABLE || page_of(table, descriptor) < 0)
            return BARBET_E_CONFLICT;
        current = (unsigned)page_of(table, descriptor);
    }
    *page = current;
    return BARBET_OK;
}

/* ============================================================================
 * Create and destroy
 * ============================================================================ */

int barbet_pt_create(barbet_t *device, uint64_t pool_base, uint64_t pool_size,
                     struct barbet_pt **out)
{
    struct barbet_pt *table;
    unsigned root;

    if (out != NULL)
        *out = NULL;
    if (device == NULL || out == NULL || (pool_base & (BARBET_PAGE_SIZE - 1)) ||
        (pool_size & (BARBET_PAGE_SIZE - 1)) || pool_size == 0 ||
        pool_base > BARBET_DRAM_SIZE || pool_size > BARBET_DRAM_SIZE - pool_base)
        return BARBET_E_ARG;
    table = calloc(1, sizeof *table);
    if (table == NULL)
        return BARBET_E_NOMEM;
    table->device = device;
    table->pool_base = pool_base;
    table->capacity = (unsigned)(pool_size / BARBET_PAGE_SIZE);
    table->pages = calloc(table->capacity, sizeof *table->pages);
    if (table->pages == NULL || new_page(table, &root) < 0) {
        free(table->pages);
        free(table);
        return BARBET_E_NOMEM;
    }
    *out = table;
    return BARBET_OK;
}

int barbet_pt_destroy(struct barbet_pt *table)
{
    if (table == NULL)
        return BARBET_OK;
    for (unsigned page = 0; page < table->used; page++)
        free(table->pages[page]);
    free(table->pages);
    free(table->journal);
    free(table);
    return BARBET_OK;
}

int barbet_pt_root(const struct barbet_pt *table, uint64_t *root)
{
    if (table == NULL || root == NULL)
        return BARBET_E_ARG;
    *root = table->pool_base;
    return BARBET_OK;
}

int barbet_pt_pages_used(const struct barbet_pt *table, unsigned *pages)
{
    if (table == NULL || pages == NULL)
        return BARBET_E_ARG;
    *pages = table->used;
    return BARBET_OK;
}

/* ============================================================================
 * Map, unmap and raw descriptors
 * ============================================================================ */

static int map_one(struct barbet_pt *table, uint64_t va, uint64_t pa, bool block,
                   uint64_t permissions)
{
    unsigned level = block ? 2 : 3;
    unsigned page, index;
    uint64_t old;

    TRY(walk(table, va, level, true, &page));
    index = va_index(va, level);
    old = table->pages[page]->descriptor[index];

    /* A valid level 2 descriptor with TABLE set is a table, so a block may
     * replace only a block and a page only a page. */
    if (block && (old & BARBET_DESC_VALID) && (old & BARBET_DESC_TABLE))
        return BARBET_E_CONFLICT;
    set_descriptor(table, page, index,
                   pa | permissions | BARBET_DESC_VALID | (block ? 0 : BARBET_DESC_TABLE));
    return BARBET_OK;
}

static int map_range(struct barbet_pt *table, uint64_t va, uint64_t pa, uint64_t size,
                     unsigned flags)
{
    uint64_t permissions = ((flags & BARBET_PT_READ) ? BARBET_DESC_READ : 0) |
                           ((flags & BARBET_PT_WRITE) ? BARBET_DESC_WRITE : 0);

    while (size > 0) {
        bool block = (flags & BARBET_PT_2M) ||
                     (!(flags & BARBET_PT_4K) && size >= BARBET_BLOCK_SIZE &&
                      !(va & (BARBET_BLOCK_SIZE - 1)) && !(pa & (BARBET_BLOCK_SIZE - 1)));
        uint64_t step = block ? BARBET_BLOCK_SIZE : BARBET_PAGE_SIZE;

        TRY(map_one(table, va, pa, block, permissions));
        va += step;
        pa += step;
        size -= step;
    }
    return BARBET_OK;
}

int barbet_pt_map(struct barbet_pt *table, uint64_t va, uint64_t pa, uint64_t size,
                  unsigned flags)
{
    uint64_t granule = (flags & BARBET_PT_2M) ? BARBET_BLOCK_SIZE : BARBET_PAGE_SIZE;

    if (table == NULL || size == 0 || (va | pa | size) & (granule - 1) ||
        (flags & ~(BARBET_PT_READ | BARBET_PT_WRITE | BARBET_PT_4K | BARBET_PT_2M)) ||
        ((flags & BARBET_PT_4K) && (flags & BARBET_PT_2M)) ||
        va >= VA_LIMIT || size > VA_LIMIT - va || pa >= VA_LIMIT || size > VA_LIMIT - pa)
        return BARBET_E_ARG;
    journal_start(table);
    return journal_end(table, map_range(table, va, pa, size, flags));
}

static int unmap_range(struct barbet_pt *table, uint64_t va, uint64_t size)
{
    while (size > 0) {
        unsigned page, index;
        uint64_t descriptor, step;
        int result = walk(table, va, 2, false, &page);

        /* Nothing mapped under a missing table: skip to its end. */
        if (result == BARBET_E_STATE) {
            step = BARBET_BLOCK_SIZE - (va & (BARBET_BLOCK_SIZE - 1));
            va += step;
            size = size > step ? size - step : 0;
            continue;
        }
        TRY(result);
        index = va_index(va, 2);
        descriptor = table->pages[page]->descriptor[index];
        if ((descriptor & BARBET_DESC_VALID) && !(descriptor & BARBET_DESC_TABLE)) {
            if ((va & (BARBET_BLOCK_SIZE - 1)) || size < BARBET_BLOCK_SIZE)
                return BARBET_E_CONFLICT;
            set_descriptor(table, page, index, 0);
            va += BARBET_BLOCK_SIZE;
            size -= BARBET_BLOCK_SIZE;
            continue;
        }
        if (!(descriptor & BARBET_DESC_VALID)) {
            step = BARBET_BLOCK_SIZE - (va & (BARBET_BLOCK_SIZE - 1));
            va += step;
            size = size > step ? size - step : 0;
            continue;
        }
        TRY(walk(table, va, 3, false, &page));
        set_descriptor(table, page, va_index(va, 3), 0);
        va += BARBET_PAGE_SIZE;
        size -= BARBET_PAGE_SIZE;
    }
    return BARBET_OK;
}

int barbet_pt_unmap(struct barbet_pt *table, uint64_t va, uint64_t size)
{
    if (table == NULL || size == 0 || (va | size) & (BARBET_PAGE_SIZE - 1) ||
        va >= VA_LIMIT || size > VA_LIMIT - va)
        return BARBET_E_ARG;
    journal_start(table);
    return journal_end(table, unmap_range(table, va, size));
}

static int set_raw(struct barbet_pt *table, uint64_t va, unsigned level, uint64_t descriptor)
{
    unsigned page;

    TRY(walk(table, va, level, true, &page));
    set_descriptor(table, page, va_index(va, level), descriptor);
    return BARBET_OK;
}

int barbet_pt_set_descriptor(struct barbet_pt *table, uint64_t va, unsigned level,
                             uint64_t descriptor)
{
    if (table == NULL || level >= LEVELS || va >= VA_LIMIT)
        return BARBET_E_ARG;
    journal_start(table);
    return journal_end(table, set_raw(table, va, level, descriptor));
}

int barbet_pt_get_descriptor(const struct barbet_pt *table, uint64_t va, unsigned level,
                             uint64_t *descriptor)
{
    unsigned page;
    int result;

    if (table == NULL || descriptor == NULL || level >= LEVELS || va >= VA_LIMIT)
        return BARBET_E_ARG;
    /* walk() does not change the tables when create is clear. */
    result = walk((struct barbet_pt *)table, va, level, false, &page);
    if (result == BARBET_E_STATE) {
        *descriptor = 0;
        return BARBET_OK;
    }
    TRY(result);
    *descriptor = table->pages[page]->descriptor[va_index(va, level)];
    return BARBET_OK;
}

/* ============================================================================
 * Sync
 * ============================================================================ */

static void descriptor_bytes(const uint64_t *descriptors, uint8_t *bytes, unsigned count)
{
    for (unsigned i = 0; i < count; i++)
        for (unsigned b = 0; b < 8; b++)
            bytes[8 * i + b] = (uint8_t)(descriptors[i] >> (8 * b));
}

/* Fresh pages go first, whole, so that no descriptor in DRAM ever points to
 * a table not yet written. Changed descriptors of pages already in DRAM then
 * go out as MASK_WRITEs of their own 8 bytes, one packet per page from its
 * first to its last changed line, unchanged lines with an empty mask. */
static int sync_tables(struct barbet_pt *table)
{
    barbet_t *device = table->device;
    uint8_t bytes[BARBET_PAGE_SIZE];
    uint64_t masks[ENTRIES / DESC_CHUNK];

    for (unsigned page = 0; page < table->used; page++) {
        struct table_page *target = table->pages[page];
        if (!target->fresh)
            continue;
        descriptor_bytes(target->descriptor, bytes, ENTRIES);
        TRY(mem_write(device, page_address(table, page), bytes, sizeof bytes));
        target->fresh = false;
        memset(target->dirty, 0, sizeof target->dirty);
    }

    for (unsigned page = 0; page < table->used; page++) {
        struct table_page *target = table->pages[page];
        int first = -1, last = -1;

        for (unsigned chunk = 0; chunk < ENTRIES / DESC_CHUNK; chunk++) {
            masks[chunk] = 0;
            for (unsigned i = 0; i < DESC_CHUNK; i++) {
                unsigned index = chunk * DESC_CHUNK + i;
                if (target->dirty[index / 64] & (1ull << (index % 64)))
                    masks[chunk] |= 0xFFull << (8 * i);
            }
            if (masks[chunk] != 0) {
                if (first < 0)
                    first = (int)chunk;
                last = (int)chunk;
            }
        }
        if (first < 0)
            continue;
        descriptor_bytes(target->descriptor + first * DESC_CHUNK, bytes,
                         (unsigned)(last - first + 1) * DESC_CHUNK);
        TRY(mem_write_masked(device, page_address(table, page) + (uint64_t)first * CHUNK_BYTES,
                             bytes, masks + first, (size_t)(last - first + 1)));
        memset(target->dirty, 0, sizeof target->dirty);
    }
    return BARBET_OK;
}

int barbet_pt_sync(struct barbet_pt *table)
{
    if (table == NULL)
        return BARBET_E_ARG;
    packet_enter(table->device);
    return packet_leave(table->device, sync_tables(table));
}
