/* ----------------------------------------------------------------------------
 * packet_test.c  Packet layer against recorded word streams
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <stdbool.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "barbet.h"
#include "barbet_regs.h"
#include "fake_device.h"
#include "test_common.h"

#define CASES_MAX 64

struct recorded_case {
    char              name[64];
    char              miss[160];    /* reason of a listed miss */
    struct fake_item *items;
    size_t            count;
    size_t            size;
};

static struct recorded_case cases[CASES_MAX];
static size_t case_count;

/* ============================================================================
 * Recording file
 * ============================================================================ */

static int add_item(struct recorded_case *current, struct fake_item item)
{
    if (current->count == current->size) {
        size_t size = current->size ? 2 * current->size : 64;
        struct fake_item *grown = realloc(current->items, size * sizeof *grown);
        if (grown == NULL)
            return -1;
        current->items = grown;
        current->size = size;
    }
    current->items[current->count++] = item;
    return 0;
}

/* Eight hex digits, '?' for a nibble not compared */
static int parse_word(const char *text, uint32_t *value, uint32_t *care)
{
    if (strlen(text) != 8)
        return -1;
    *value = 0;
    *care = 0;
    for (int i = 0; i < 8; i++) {
        char c = text[i];
        unsigned nibble;
        *value <<= 4;
        *care <<= 4;
        if (c == '?')
            continue;
        if (c >= '0' && c <= '9')
            nibble = (unsigned)(c - '0');
        else if (c >= 'a' && c <= 'f')
            nibble = (unsigned)(c - 'a' + 10);
        else if (c >= 'A' && c <= 'F')
            nibble = (unsigned)(c - 'A' + 10);
        else
            return -1;
        *value |= nibble;
        *care |= 0xFu;
    }
    return 0;
}

/* +T or +T^XXXX */
static int parse_tag(const char *text, struct fake_item *item)
{
    if (text == NULL)
        return 0;
    if (text[0] != '+' || text[1] < 'A' || text[1] > 'Z')
        return -1;
    item->tag = text[1] - 'A';
    if (text[2] == '^')
        item->tag_xor = (uint32_t)strtoul(text + 3, NULL, 16);
    else if (text[2] != '\0')
        return -1;
    return 0;
}

static int load_cases(const char *path)
{
    FILE *file = fopen(path, "r");
    if (file == NULL) {
        fprintf(stderr, "packet_test: cannot open %s\n", path);
        return -1;
    }
    char line[256];
    unsigned number = 0;
    struct recorded_case *current = NULL;
    while (fgets(line, sizeof line, file) != NULL) {
        number++;
        char *hash = strchr(line, '#');
        if (hash != NULL)
            *hash = '\0';
        char *words[24] = { 0 };
        int count = 0;
        for (char *token = strtok(line, " \t\r\n"); token != NULL && count < 24;
             token = strtok(NULL, " \t\r\n"))
            words[count++] = token;
        if (count == 0)
            continue;

        bool bad = false;
        if (strcmp(words[0], "case") == 0 && count == 2) {
            if (case_count == CASES_MAX) {
                bad = true;
            } else {
                current = &cases[case_count++];
                snprintf(current->name, sizeof current->name, "%s", words[1]);
            }
        } else if (current == NULL) {
            bad = true;
        } else if (strcmp(words[0], "miss") == 0) {
            current->miss[0] = '\0';
            for (int i = 1; i < count; i++) {
                size_t used = strlen(current->miss);
                snprintf(current->miss + used, sizeof current->miss - used, "%s%s",
                         i > 1 ? " " : "", words[i]);
            }
        } else if ((strcmp(words[0], "H") == 0 || strcmp(words[0], "D") == 0 ||
                    strcmp(words[0], "d") == 0) && (count == 2 || count == 3)) {
            struct fake_item item = { .kind = words[0][0], .tag = -1 };
            bad = parse_word(words[1], &item.value, &item.care) != 0 ||
                  parse_tag(count == 3 ? words[2] : NULL, &item) != 0 ||
                  (item.kind != 'H' && item.care != 0xFFFFFFFFu) || add_item(current, item) != 0;
        } else if (strcmp(words[0], "W") == 0 && count == 2) {
            struct fake_item item = { .kind = 'W', .tag = -1, .cycles = strtoull(words[1], NULL, 0) };
            bad = add_item(current, item) != 0;
        } else if ((strcmp(words[0], "Hpat") == 0 || strcmp(words[0], "Dpat") == 0) && count == 3) {
            uint64_t address = strtoull(words[1], NULL, 0);
            unsigned long total = strtoul(words[2], NULL, 0);
            for (unsigned long i = 0; i < total && !bad; i++) {
                struct fake_item item = { .kind = words[0][0], .tag = -1, .care = 0xFFFFFFFFu,
                                          .value = pattern_word(address + 4 * i) };
                bad = add_item(current, item) != 0;
            }
        } else if (strcmp(words[0], "Hmask") == 0 && count == 4) {
            uint64_t address = strtoull(words[1], NULL, 0);
            uint64_t mask = strtoull(words[2], NULL, 0);
            unsigned long chunks = strtoul(words[3], NULL, 0);
            for (unsigned long chunk = 0; chunk < chunks && !bad; chunk++) {
                struct fake_item item = { .kind = 'H', .tag = -1, .care = 0xFFFFFFFFu };
                item.value = (uint32_t)mask;
                bad |= add_item(current, item) != 0;
                item.value = (uint32_t)(mask >> 32);
                bad |= add_item(current, item) != 0;
                for (unsigned word = 0; word < 16; word++) {
                    uint64_t at = address + 64 * chunk + 4 * word;
                    item.value = pattern_word(at);
                    item.care = 0;
                    for (unsigned byte = 0; byte < 4; byte++)
                        if (mask >> (4 * word + byte) & 1)
                            item.care |= 0xFFu << (8 * byte);
                    bad |= add_item(current, item) != 0;
                }
            }
        } else {
            bad = true;
        }
        if (bad) {
            fprintf(stderr, "packet_test: %s line %u not understood\n", path, number);
            fclose(file);
            return -1;
        }
    }
    fclose(file);
    return 0;
}

/* ============================================================================
 * Cases
 * ============================================================================ */

static void check_pattern(struct check_state *state, const uint8_t *data, uint64_t address,
                          size_t length)
{
    for (size_t i = 0; i < length; i++)
        if (data[i] != pattern_byte(address + i)) {
            check_fail(state, "read byte at 0x%llx is 0x%02x, expected 0x%02x",
                       (unsigned long long)(address + i), data[i], pattern_byte(address + i));
            return;
        }
}

static void case_open_close(barbet_t *device, struct check_state *state)
{
    (void)device;
    (void)state;
}

static void case_arg_errors(barbet_t *device, struct check_state *state)
{
    uint32_t value;
    uint8_t buffer[64] = { 0 };
    uint64_t mask = ~0ull;
    CHECK_RC(state, barbet_reg_read(device, 0x00002, &value), BARBET_E_ARG);
    CHECK_RC(state, barbet_reg_write(device, 0x100000, 1), BARBET_E_ARG);
    CHECK_RC(state, barbet_mem_read(device, BARBET_DRAM_SIZE - 32, buffer, 64), BARBET_E_ARG);
    CHECK_RC(state, barbet_mem_write(device, BARBET_DRAM_SIZE, buffer, 1), BARBET_E_ARG);
    CHECK_RC(state, barbet_mem_write_masked(device, 0x1020, buffer, &mask, 1), BARBET_E_ARG);
    CHECK_RC(state, barbet_mem_write64(device, 0x1004, 1), BARBET_E_ARG);
}

static void case_nop(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_tags_fresh(barbet_t *device, struct check_state *state)
{
    for (int i = 0; i < 4; i++)
        CHECK_RC(state, barbet_nop(device), 0);
}

static void case_reg_write(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_reg_write(device, BARBET_REG_IRQ_ENABLE, 0xF), 0);
}

static void case_reg_read(barbet_t *device, struct check_state *state)
{
    uint32_t value = 0;
    CHECK_RC(state, barbet_reg_read(device, BARBET_REG_SHELL_ID, &value), 0);
    CHECK_EQ(state, "SHELL_ID", value, 0x5E110100u);
}

static void case_mem_write_split(barbet_t *device, struct check_state *state)
{
    size_t length = 300 * 64;
    uint8_t *data = malloc(length);
    pattern_fill(data, 0x100000, length);
    CHECK_RC(state, barbet_mem_write(device, 0x100000, data, length), 0);
    free(data);
}

static void case_mem_read_split(barbet_t *device, struct check_state *state)
{
    size_t length = 40 * 64;
    uint8_t *data = calloc(1, length);
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, length), 0);
    check_pattern(state, data, 0x40000, length);
    free(data);
}

static void case_mem_read_unaligned(barbet_t *device, struct check_state *state)
{
    uint8_t data[100] = { 0 };
    CHECK_RC(state, barbet_mem_read(device, 0x40024, data, sizeof data), 0);
    check_pattern(state, data, 0x40024, sizeof data);
}

static void case_mem_write_partial(barbet_t *device, struct check_state *state)
{
    uint8_t data[0x80];
    pattern_fill(data, 0x200013, sizeof data);
    CHECK_RC(state, barbet_mem_write(device, 0x200013, data, sizeof data), 0);
}

static void case_mem_write32(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_mem_write32(device, 0x300008, 0xDEADBEEFu), 0);
}

static void case_mem_write64(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_mem_write64(device, 0x300048, 0x0123456789ABCDEFull), 0);
}

static void case_mem_write_masked_split(barbet_t *device, struct check_state *state)
{
    size_t chunks = 257;
    uint8_t *data = malloc(64 * chunks);
    uint64_t *masks = malloc(chunks * sizeof *masks);
    pattern_fill(data, 0x400000, 64 * chunks);
    for (size_t i = 0; i < chunks; i++)
        masks[i] = 0x80000001FF00F00Full;
    CHECK_RC(state, barbet_mem_write_masked(device, 0x400000, data, masks, chunks), 0);
    free(data);
    free(masks);
}

static void case_status1_read(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, sizeof data), BARBET_E_CHANNEL);
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_status1_write(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    pattern_fill(data, 0x100000, sizeof data);
    CHECK_RC(state, barbet_mem_write(device, 0x100000, data, sizeof data), BARBET_E_CHANNEL);
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_status2_read(barbet_t *device, struct check_state *state)
{
    uint32_t value;
    CHECK_RC(state, barbet_reg_read(device, 0x00008, &value), BARBET_E_REJECTED);
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_status2_write(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_reg_write(device, 0x00008, 1), BARBET_E_REJECTED);
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_status2_mem_read(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, sizeof data), BARBET_E_REJECTED);
    CHECK_RC(state, barbet_nop(device), 0);
}

static void case_bad_tag(barbet_t *device, struct check_state *state)
{
    uint32_t value = 0;
    CHECK_RC(state, barbet_reg_read(device, BARBET_REG_SHELL_ID, &value), BARBET_E_PROTOCOL);
    CHECK_RC(state, barbet_nop(device), BARBET_E_DESYNC);
    CHECK_RC(state, barbet_resync(device), 0);
    CHECK_RC(state, barbet_reg_read(device, BARBET_REG_SHELL_ID, &value), 0);
    CHECK_EQ(state, "SHELL_ID after resync", value, 0x5E110100u);
}

static void case_bad_closing_tag(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, sizeof data), BARBET_E_PROTOCOL);
    CHECK_RC(state, barbet_nop(device), BARBET_E_DESYNC);
}

static void case_bad_closing_status(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, sizeof data), BARBET_E_PROTOCOL);
    CHECK_RC(state, barbet_nop(device), BARBET_E_DESYNC);
}

static void case_bad_operation(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_reg_write(device, BARBET_REG_IRQ_ENABLE, 1), BARBET_E_PROTOCOL);
}

static void case_event_before_header(barbet_t *device, struct check_state *state)
{
    unsigned pending = 99;
    CHECK_RC(state, barbet_nop(device), 0);
    CHECK_RC(state, barbet_events_pending(device, &pending), 0);
    CHECK_EQ(state, "events pending after the NOP", pending, 1);
    CHECK_RC(state, barbet_wait_event(device, 0), 0);
    CHECK_RC(state, barbet_events_pending(device, &pending), 0);
    CHECK_EQ(state, "events pending after the wait", pending, 0);
    CHECK_RC(state, barbet_wait_event(device, 0), BARBET_E_TIMEOUT);
}

struct handler_record {
    struct check_state *state;
    unsigned calls;
    unsigned depth;
    unsigned deepest;
    bool     outer_returned;
    uint32_t value;
};

static void event_handler(barbet_t *device, void *argument)
{
    struct handler_record *record = argument;
    record->calls++;
    record->depth++;
    if (record->depth > record->deepest)
        record->deepest = record->depth;
    if (record->calls == 1)
        CHECK_RC(record->state, barbet_reg_read(device, BARBET_REG_ID, &record->value), 0);
    record->depth--;
}

static void case_event_handler(barbet_t *device, struct check_state *state)
{
    struct handler_record record = { .state = state };
    uint32_t value = 0;
    unsigned pending = 99;
    CHECK_RC(state, barbet_set_event_handler(device, event_handler, &record), 0);
    CHECK_RC(state, barbet_reg_read(device, BARBET_REG_SHELL_ID, &value), 0);
    CHECK_EQ(state, "SHELL_ID", value, 0x5E110100u);
    CHECK_EQ(state, "handler calls within the read", record.calls, 2);
    CHECK_EQ(state, "deepest handler nesting", record.deepest, 1);
    CHECK_EQ(state, "ID read by the handler", record.value, 0xBA4B0100u);
    CHECK_RC(state, barbet_events_pending(device, &pending), 0);
    CHECK_EQ(state, "events left pending with a handler", pending, 0);
}

static void case_event_wait(barbet_t *device, struct check_state *state)
{
    uint64_t before = fake_cycles();
    CHECK_RC(state, barbet_wait_event(device, 1000), BARBET_E_TIMEOUT);
    if (fake_cycles() - before < 1000)
        check_fail(state, "wait_event timeout of 1000 cycles passed %llu simulated cycles",
                   (unsigned long long)(fake_cycles() - before));
    CHECK_RC(state, barbet_nop(device), 0);
    CHECK_RC(state, barbet_wait_event(device, 1000), 0);
}

static void case_event_inside_response(barbet_t *device, struct check_state *state)
{
    uint8_t data[64];
    CHECK_RC(state, barbet_mem_read(device, 0x40000, data, sizeof data), BARBET_E_PROTOCOL);
    CHECK_RC(state, barbet_nop(device), BARBET_E_DESYNC);
}

static void case_timeout(barbet_t *device, struct check_state *state)
{
    uint32_t value;
    CHECK_RC(state, barbet_set_timeout(device, 5000), 0);
    uint64_t before = fake_cycles();
    CHECK_RC(state, barbet_reg_read(device, BARBET_REG_ID, &value), BARBET_E_TIMEOUT);
    if (fake_cycles() - before < 5000)
        check_fail(state, "response timeout of 5000 cycles passed %llu simulated cycles",
                   (unsigned long long)(fake_cycles() - before));
    CHECK_RC(state, barbet_nop(device), BARBET_E_DESYNC);
}

static void case_usb_reset(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_usb_reset(device, 1000), 0);
}

static void case_usb_reset_count(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_usb_reset(device, 1000), BARBET_E_STATE);
}

static void case_usb_reset_busy(barbet_t *device, struct check_state *state)
{
    CHECK_RC(state, barbet_usb_reset(device, 1000), BARBET_E_STATE);
}

struct case_function {
    const char *name;
    void (*run)(barbet_t *device, struct check_state *state);
};

static const struct case_function functions[] = {
    { "open_close",             case_open_close },
    { "arg_errors",             case_arg_errors },
    { "nop",                    case_nop },
    { "tags_fresh",             case_tags_fresh },
    { "reg_write",              case_reg_write },
    { "reg_read",               case_reg_read },
    { "mem_write_split",        case_mem_write_split },
    { "mem_read_split",         case_mem_read_split },
    { "mem_read_unaligned",     case_mem_read_unaligned },
    { "mem_write_partial",      case_mem_write_partial },
    { "mem_write32",            case_mem_write32 },
    { "mem_write64",            case_mem_write64 },
    { "mem_write_masked_split", case_mem_write_masked_split },
    { "status1_read",           case_status1_read },
    { "status1_write",          case_status1_write },
    { "status2_read",           case_status2_read },
    { "status2_write",          case_status2_write },
    { "status2_mem_read",       case_status2_mem_read },
    { "bad_tag",                case_bad_tag },
    { "bad_closing_tag",        case_bad_closing_tag },
    { "bad_closing_status",     case_bad_closing_status },
    { "bad_operation",          case_bad_operation },
    { "event_before_header",    case_event_before_header },
    { "event_handler",          case_event_handler },
    { "event_wait",             case_event_wait },
    { "event_inside_response",  case_event_inside_response },
    { "timeout",                case_timeout },
    { "usb_reset",              case_usb_reset },
    { "usb_reset_count",        case_usb_reset_count },
    { "usb_reset_busy",         case_usb_reset_busy },
};

/* ============================================================================
 * Runner
 * ============================================================================ */

int main(int argc, char **argv)
{
    if (argc != 3) {
        fprintf(stderr, "usage: packet_test CASES SOCKET\n");
        return 2;
    }
    if (load_cases(argv[1]) != 0)
        return 1;
    if (fake_start(argv[2]) != 0) {
        fprintf(stderr, "packet_test: cannot listen on %s\n", argv[2]);
        return 1;
    }

    unsigned passed = 0, failed = 0, missed = 0;
    size_t function_count = sizeof functions / sizeof functions[0];
    for (size_t f = 0; f < function_count; f++) {
        const struct recorded_case *recorded = NULL;
        for (size_t c = 0; c < case_count; c++)
            if (strcmp(cases[c].name, functions[f].name) == 0)
                recorded = &cases[c];

        struct check_state state = { { 0 } };
        char verdict[512] = "";
        if (recorded == NULL) {
            check_fail(&state, "no recording in %s", argv[1]);
        } else {
            fake_script(recorded->items, recorded->count);
            barbet_t *device = NULL;
            int rc = barbet_open(argv[2], &device);
            if (rc != 0) {
                check_fail(&state, "barbet_open returned %d (%s)", rc, barbet_strerror(rc));
            } else {
                functions[f].run(device, &state);
                barbet_close(device);

                /* The fake's reason comes first, since a call fails after it. */
                if (fake_verdict(verdict, sizeof verdict) != 0) {
                    char later[512];
                    snprintf(later, sizeof later, "%s", state.message);
                    snprintf(state.message, sizeof state.message, "%s%s%.200s", verdict,
                             later[0] ? ", then " : "", later);
                }
            }
        }
        const char *miss = recorded != NULL && recorded->miss[0] ? recorded->miss : NULL;
        if (state.message[0] == '\0' && miss == NULL) {
            printf("PASS %s\n", functions[f].name);
            passed++;
        } else if (state.message[0] == '\0') {
            printf("FAIL %s: listed as a miss (%s) but passed\n", functions[f].name, miss);
            failed++;
        } else if (miss != NULL) {
            printf("MISS %s: %s (listed: %s)\n", functions[f].name, state.message, miss);
            missed++;
        } else {
            printf("FAIL %s: %s\n", functions[f].name, state.message);
            failed++;
        }
    }
    for (size_t c = 0; c < case_count; c++) {
        bool known = false;
        for (size_t f = 0; f < function_count; f++)
            known |= strcmp(cases[c].name, functions[f].name) == 0;
        if (!known) {
            printf("FAIL %s: recording without a case\n", cases[c].name);
            failed++;
        }
    }
    fake_stop();
    printf("packet_test: %u passed, %u failed, %u listed misses\n", passed, failed, missed);
    return failed == 0 ? 0 : 1;
}
