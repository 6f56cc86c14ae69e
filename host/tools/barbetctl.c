/* ----------------------------------------------------------------------------
 * barbetctl.c  Bring-up command line over the host library
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <strings.h>

#include "barbet.h"
#include "barbet_regs.h"

#define EXIT_USAGE  2

static const char usage_text[] =
    "usage: barbetctl [-d PATH] [-t CYCLES] COMMAND [ARGUMENTS]\n"
    "\n"
    "PATH is the co-simulation socket or the USB FIFO device node, or\n"
    "$BARBET_DEVICE when -d is not given. CYCLES is the response and\n"
    "completion timeout in core cycles of 20 ns.\n"
    "\n"
    "Commands:\n"
    "  id                               identification and configuration\n"
    "  reg read REGISTER [INDEX]        REGISTER is a name of the register map or a byte address\n"
    "  reg write REGISTER [INDEX] VALUE\n"
    "  regs                             every readable register of the map with its value\n"
    "  dram dump ADDRESS LENGTH [FILE]  DRAM to FILE, or in hex to standard output\n"
    "  dram load ADDRESS FILE           FILE into DRAM, partial lines by masked writes\n"
    "  context show [CONTEXT]\n"
    "  context set CONTEXT KEY=VALUE... keys enable, bypass, root (address), vbase, vlimit,\n"
    "                                   obase, olimit (page numbers, limits inclusive)\n"
    "  stream show [ENTRY]\n"
    "  stream set ENTRY KEY=VALUE...    keys valid, stream, mask, context\n"
    "  faults                           pop and decode every fault record\n"
    "  irq enable MASK                  IRQ_ENABLE\n"
    "  irq handle                       one handler pass: status, records, clear, rearm\n"
    "  events [-s] [COUNT]              wait for COUNT events (default 1) and print them,\n"
    "                                   with -s serving each by one handler pass\n"
    "  invalidate all | context CONTEXT | page CONTEXT VA\n"
    "  port status|decouple|return|reset PORT\n"
    "  counters [PORT]\n"
    "  trace arm EVENT PORT|any POST    trigger on EVENT (number) of PORT, POST records after it\n"
    "  trace force | stop | status\n"
    "  trace dump [FILE]                every captured entry, oldest first, decoded\n"
    "  reset-usb [DELAY]                USB_RESET with DELAY core cycles (default 1000)\n"
    "  sim time | sim close             co-simulation time, or end the simulation\n"
    "\n"
    "Exit status is 0 on success, 1 when the device call fails and 2 on a usage error.\n";

static barbet_t *device;

/* ============================================================================
 * Arguments
 * ============================================================================ */

static void usage_error(const char *format, const char *detail)
{
    fprintf(stderr, "barbetctl: ");
    fprintf(stderr, format, detail);
    fprintf(stderr, "\nRun barbetctl --help for usage.\n");
    exit(EXIT_USAGE);
}

static uint64_t number(const char *text, uint64_t max, const char *what)
{
    char *end;
    unsigned long long value;

    errno = 0;
    value = strtoull(text, &end, 0);
    if (errno != 0 || end == text || *end != '\0' || text[0] == '-' || value > max) {
        fprintf(stderr, "barbetctl: %s '%s' is not a number from 0 to 0x%" PRIX64 "\n",
                what, text, max);
        exit(EXIT_USAGE);
    }
    return value;
}

static void check(int result, const char *what)
{
    if (result < 0) {
        fprintf(stderr, "barbetctl: %s: %s\n", what, barbet_strerror(result));
        barbet_close(device);
        exit(EXIT_FAILURE);
    }
}

static void need(int argc, int at_least, int at_most, const char *command)
{
    if (argc < at_least || argc > at_most)
        usage_error("wrong number of arguments for '%s'", command);
}

/* ============================================================================
 * Register names
 * ============================================================================ */

struct register_entry {
    const char *name;
    uint32_t    address;
    uint32_t    stride;
    uint32_t    count;
    const char *access;
};

#define REGISTER_ENTRY(name, address, stride, count, access, reset) \
    { #name, address, stride, count, access },
static const struct register_entry registers[] = { BARBET_REG_LIST(REGISTER_ENTRY) };
#define REGISTER_COUNT (sizeof registers / sizeof registers[0])

static const struct register_entry *find_register(const char *name)
{
    for (size_t i = 0; i < REGISTER_COUNT; i++)
        if (strcasecmp(registers[i].name, name) == 0)
            return &registers[i];
    return NULL;
}

/* Returns the address and the number of arguments taken (1 or 2). */
static int register_address(int argc, char **argv, uint32_t *address)
{
    const struct register_entry *entry = find_register(argv[0]);

    if (entry == NULL) {
        char *end;
        errno = 0;
        strtoull(argv[0], &end, 0);
        if (errno != 0 || end == argv[0] || *end != '\0')
            usage_error("'%s' is neither a register name nor an address", argv[0]);
        *address = (uint32_t)number(argv[0], 0xFFFFC, "register address");
        if (*address & 3u)
            usage_error("register address '%s' is not 4-byte aligned", argv[0]);
        return 1;
    }
    if (entry->count == 1) {
        *address = entry->address;
        return 1;
    }
    if (argc < 2)
        usage_error("register %s needs an index", entry->name);
    *address = entry->address + entry->stride *
               (uint32_t)number(argv[1], entry->count - 1, "register index");
    return 2;
}

static int command_reg(int argc, char **argv)
{
    uint32_t address, value;
    int taken;

    need(argc, 2, 4, "reg");
    taken = register_address(argc - 1, argv + 1, &address);
    if (strcmp(argv[0], "read") == 0) {
        need(argc, 1 + taken, 1 + taken, "reg read");
        check(barbet_reg_read(device, address, &value), "register read");
        printf("0x%05" PRIX32 "  0x%08" PRIX32 "\n", address, value);
        return 0;
    }
    if (strcmp(argv[0], "write") == 0) {
        need(argc, 2 + taken, 2 + taken, "reg write");
        value = (uint32_t)number(argv[1 + taken], UINT32_MAX, "value");
        check(barbet_reg_write(device, address, value), "register write");
        return 0;
    }
    usage_error("unknown reg command '%s'", argv[0]);
    return EXIT_USAGE;
}

static int command_regs(int argc)
{
    need(argc, 0, 0, "regs");
    for (size_t i = 0; i < REGISTER_COUNT; i++) {
        const struct register_entry *entry = &registers[i];
        if (strcmp(entry->access, "WO") == 0)
            continue;
        for (uint32_t index = 0; index < entry->count; index++) {
            uint32_t value, address = entry->address + entry->stride * index;
            check(barbet_reg_read(device, address, &value), entry->name);
            if (entry->count > 1)
                printf("%-20s %2" PRIu32 "  0x%05" PRIX32 "  0x%08" PRIX32 "\n",
                       entry->name, index, address, value);
            else
                printf("%-20s     0x%05" PRIX32 "  0x%08" PRIX32 "\n", entry->name, address, value);
        }
    }
    return 0;
}

/* ============================================================================
 * Identification, DRAM
 * ============================================================================ */

static int command_id(int argc)
{
    struct barbet_info info;
    int result;

    need(argc, 0, 0, "id");
    result = barbet_probe(device, &info);
    if (result == BARBET_OK || result == BARBET_E_IDENT) {
        printf("ID        0x%08" PRIX32 "\n", info.id);
        printf("CONFIG    0x%08" PRIX32 "  ports %u, contexts %u, walks %u, DRAM address bits %u\n",
               info.config, info.ports, info.contexts, info.walks, info.dram_address_bits);
        printf("SHELL_ID  0x%08" PRIX32 "\n", info.shell_id);
    }
    check(result, "probe");
    return 0;
}

static int command_dram(int argc, char **argv)
{
    uint64_t address;
    uint8_t *data;
    size_t length;
    FILE *file;

    need(argc, 3, 4, "dram");
    address = number(argv[1], BARBET_DRAM_SIZE - 1, "DRAM address");

    if (strcmp(argv[0], "dump") == 0) {
        length = (size_t)number(argv[2], BARBET_DRAM_SIZE - address, "length");
        data = malloc(length ? length : 1);
        if (data == NULL)
            check(BARBET_E_NOMEM, "dram dump");
        check(barbet_mem_read(device, address, data, length), "DRAM read");
        if (argc == 4) {
            file = fopen(argv[3], "wb");
            if (file == NULL || fwrite(data, 1, length, file) != length || fclose(file) != 0) {
                fprintf(stderr, "barbetctl: cannot write %s: %s\n", argv[3], strerror(errno));
                return EXIT_FAILURE;
            }
        } else {
            for (size_t at = 0; at < length; at += 16) {
                printf("%09" PRIX64 ":", address + at);
                for (size_t i = at; i < at + 16 && i < length; i++)
                    printf(" %02X", data[i]);
                printf("\n");
            }
        }
        free(data);
        return 0;
    }

    if (strcmp(argv[0], "load") == 0) {
        long size;
        need(argc, 3, 3, "dram load");
        file = fopen(argv[2], "rb");
        if (file == NULL || fseek(file, 0, SEEK_END) != 0 || (size = ftell(file)) < 0 ||
            fseek(file, 0, SEEK_SET) != 0) {
            fprintf(stderr, "barbetctl: cannot read %s: %s\n", argv[2], strerror(errno));
            return EXIT_FAILURE;
        }
        length = (size_t)size;
        if (length > BARBET_DRAM_SIZE - address) {
            fprintf(stderr, "barbetctl: %s (%zu bytes) does not fit in DRAM at 0x%" PRIX64 "\n",
                    argv[2], length, address);
            return EXIT_USAGE;
        }
        data = malloc(length ? length : 1);
        if (data == NULL || fread(data, 1, length, file) != length) {
            fprintf(stderr, "barbetctl: cannot read %s\n", argv[2]);
            return EXIT_FAILURE;
        }
        fclose(file);
        check(barbet_mem_write(device, address, data, length), "DRAM write");
        free(data);
        return 0;
    }
    usage_error("unknown dram command '%s'", argv[0]);
    return EXIT_USAGE;
}

/* ============================================================================
 * Contexts and streams
 * ============================================================================ */

static void print_context(unsigned context)
{
    struct barbet_context setup;

    check(barbet_context_get(device, context, &setup), "context read");
    printf("context %2u  enable %d  bypass %d  root 0x%012" PRIX64
           "  vbase 0x%09" PRIX64 "  vlimit 0x%09" PRIX64
           "  obase 0x%09" PRIX64 "  olimit 0x%09" PRIX64 "\n",
           context, setup.enable, setup.bypass, setup.root, setup.vbase_page, setup.vlimit_page,
           setup.obase_page, setup.olimit_page);
}

static const char *key_value(const char *argument, const char *key)
{
    size_t length = strlen(key);

    if (strncmp(argument, key, length) == 0 && argument[length] == '=')
        return argument + length + 1;
    return NULL;
}

static void context_keys(int argc, char **argv, struct barbet_context *setup)
{
    for (int i = 0; i < argc; i++) {
        const char *value;
        if ((value = key_value(argv[i], "enable")))
            setup->enable = number(value, 1, "enable");
        else if ((value = key_value(argv[i], "bypass")))
            setup->bypass = number(value, 1, "bypass");
        else if ((value = key_value(argv[i], "root"))) {
            setup->root = number(value, (1ull << 48) - 1, "root");
            if (setup->root & 0xFFFu)
                usage_error("root %s is not 4 KB aligned", value);
        } else if ((value = key_value(argv[i], "vbase")))
            setup->vbase_page = number(value, 0xFFFFFFFFFull, "vbase");
        else if ((value = key_value(argv[i], "vlimit")))
            setup->vlimit_page = number(value, 0xFFFFFFFFFull, "vlimit");
        else if ((value = key_value(argv[i], "obase")))
            setup->obase_page = number(value, 0xFFFFFFFFFull, "obase");
        else if ((value = key_value(argv[i], "olimit")))
            setup->olimit_page = number(value, 0xFFFFFFFFFull, "olimit");
        else
            usage_error("unknown context key in '%s'", argv[i]);
    }
}

static int command_context(int argc, char **argv)
{
    struct barbet_context setup;
    unsigned context;

    need(argc, 1, 9, "context");
    if (strcmp(argv[0], "show") == 0) {
        need(argc, 1, 2, "context show");
        if (argc == 2) {
            print_context((unsigned)number(argv[1], BARBET_CONTEXTS - 1, "context"));
        } else {
            for (context = 0; context < BARBET_CONTEXTS; context++)
                print_context(context);
        }
        return 0;
    }
    if (strcmp(argv[0], "set") == 0) {
        need(argc, 3, 9, "context set");
        context = (unsigned)number(argv[1], BARBET_CONTEXTS - 1, "context");
        memset(&setup, 0, sizeof setup);
        context_keys(argc - 2, argv + 2, &setup);
        check(barbet_context_get(device, context, &setup), "context read");
        context_keys(argc - 2, argv + 2, &setup);
        check(barbet_context_set(device, context, &setup), "context write");
        print_context(context);
        return 0;
    }
    usage_error("unknown context command '%s'", argv[0]);
    return EXIT_USAGE;
}

static void print_stream(unsigned index)
{
    struct barbet_stream_entry entry;

    check(barbet_stream_get(device, index, &entry), "stream entry read");
    printf("entry %2u  valid %d  stream 0x%03X (port %u, AxUSER 0x%02X)  mask 0x%03X  context %u\n",
           index, entry.valid, entry.stream, entry.stream >> 8, entry.stream & 0xFFu,
           entry.mask, entry.context);
}

static void stream_keys(int argc, char **argv, struct barbet_stream_entry *entry)
{
    for (int i = 0; i < argc; i++) {
        const char *value;
        if ((value = key_value(argv[i], "valid")))
            entry->valid = number(value, 1, "valid");
        else if ((value = key_value(argv[i], "stream")))
            entry->stream = (unsigned)number(value, BARBET_STREAM_MASK_ALL, "stream");
        else if ((value = key_value(argv[i], "mask")))
            entry->mask = (unsigned)number(value, BARBET_STREAM_MASK_ALL, "mask");
        else if ((value = key_value(argv[i], "context")))
            entry->context = (unsigned)number(value, BARBET_CONTEXTS - 1, "context");
        else
            usage_error("unknown stream key in '%s'", argv[i]);
    }
}

static int command_stream(int argc, char **argv)
{
    struct barbet_stream_entry entry;
    unsigned index;

    need(argc, 1, 6, "stream");
    if (strcmp(argv[0], "show") == 0) {
        need(argc, 1, 2, "stream show");
        if (argc == 2) {
            print_stream((unsigned)number(argv[1], BARBET_STREAM_ENTRIES - 1, "entry"));
        } else {
            for (index = 0; index < BARBET_STREAM_ENTRIES; index++)
                print_stream(index);
        }
        return 0;
    }
    if (strcmp(argv[0], "set") == 0) {
        need(argc, 3, 6, "stream set");
        index = (unsigned)number(argv[1], BARBET_STREAM_ENTRIES - 1, "entry");
        memset(&entry, 0, sizeof entry);
        stream_keys(argc - 2, argv + 2, &entry);
        check(barbet_stream_get(device, index, &entry), "stream entry read");
        stream_keys(argc - 2, argv + 2, &entry);
        check(barbet_stream_set(device, index, &entry), "stream entry write");
        print_stream(index);
        return 0;
    }
    usage_error("unknown stream command '%s'", argv[0]);
    return EXIT_USAGE;
}

/* ============================================================================
 * Faults, interrupt and events
 * ============================================================================ */

static void print_fault(const struct barbet_fault *fault)
{
    printf("%-11s  port %u  %s  stream 0x%02X  context ", barbet_fault_name(fault->type),
           fault->port, fault->write ? "write" : "read ", fault->stream);
    if (fault->context_valid)
        printf("%2u", fault->context);
    else
        printf(" -");
    printf("  id %2u  level %u  va 0x%012" PRIX64 "\n", fault->axi_id, fault->level, fault->va);
}

static int command_faults(int argc)
{
    struct barbet_fault fault;
    unsigned count = 0;

    need(argc, 0, 0, "faults");
    for (;;) {
        check(barbet_fault_pop(device, &fault), "fault queue read");
        if (!fault.valid)
            break;
        print_fault(&fault);
        count++;
    }
    printf("%u records\n", count);
    return 0;
}

static void handler_pass(void)
{
    struct barbet_irq_pass pass;

    check(barbet_irq_handle(device, &pass), "interrupt handler");
    printf("IRQ_STATUS 0x%" PRIX32 "  IRQ_ENABLE 0x%" PRIX32
           "  records held %u, popped %u, dropped by the queue %u\n",
           pass.status, pass.enable, pass.held, pass.count, pass.queue_dropped);
    for (unsigned i = 0; i < pass.count; i++)
        print_fault(&pass.faults[i]);
}

static int command_irq(int argc, char **argv)
{
    need(argc, 1, 2, "irq");
    if (strcmp(argv[0], "enable") == 0) {
        need(argc, 2, 2, "irq enable");
        check(barbet_irq_enable(device, (uint32_t)number(argv[1], BARBET_IRQ_ALL, "mask")),
              "IRQ_ENABLE write");
        return 0;
    }
    if (strcmp(argv[0], "handle") == 0) {
        need(argc, 1, 1, "irq handle");
        handler_pass();
        return 0;
    }
    usage_error("unknown irq command '%s'", argv[0]);
    return EXIT_USAGE;
}

static int command_events(int argc, char **argv, uint64_t timeout)
{
    bool serve = false;
    unsigned count = 1;

    if (argc > 0 && strcmp(argv[0], "-s") == 0) {
        serve = true;
        argc--;
        argv++;
    }
    need(argc, 0, 1, "events");
    if (argc == 1)
        count = (unsigned)number(argv[0], UINT32_MAX, "event count");
    for (unsigned n = 1; n <= count; n++) {
        struct barbet_sim_time time;
        check(barbet_wait_event(device, timeout), "waiting for an event");
        if (barbet_sim_time(device, &time) == BARBET_OK)
            printf("event %u at %.3f us\n", n, time.time_ps / 1e6);
        else
            printf("event %u\n", n);
        if (serve)
            handler_pass();
        fflush(stdout);
    }
    return 0;
}

/* ============================================================================
 * Invalidation, ports, counters
 * ============================================================================ */

static int command_invalidate(int argc, char **argv)
{
    need(argc, 1, 3, "invalidate");
    if (strcmp(argv[0], "all") == 0) {
        need(argc, 1, 1, "invalidate all");
        check(barbet_invalidate_all(device), "invalidate all");
    } else if (strcmp(argv[0], "context") == 0) {
        need(argc, 2, 2, "invalidate context");
        check(barbet_invalidate_context(device, (unsigned)number(argv[1], BARBET_CONTEXTS - 1,
                                                                 "context")),
              "invalidate context");
    } else if (strcmp(argv[0], "page") == 0) {
        need(argc, 3, 3, "invalidate page");
        unsigned context = (unsigned)number(argv[1], BARBET_CONTEXTS - 1, "context");
        uint64_t va = number(argv[2], (1ull << 48) - 1, "VA");
        check(barbet_invalidate_page(device, context, va), "invalidate page");
    } else {
        usage_error("unknown invalidation kind '%s'", argv[0]);
    }
    printf("invalidation complete\n");
    return 0;
}

static void print_port(unsigned port)
{
    uint32_t status;

    check(barbet_port_status(device, port, &status), "PORT_STATUS read");
    printf("port %u  PORT_STATUS 0x%" PRIX32 "  drained %d  link up %d  decoupled %d  cleared %d\n",
           port, status, !!(status & BARBET_PORT_DRAINED), !!(status & BARBET_PORT_LINK_UP),
           !!(status & BARBET_PORT_DECOUPLED), !!(status & BARBET_PORT_CLEARED));
}

static int command_port(int argc, char **argv)
{
    unsigned port;

    need(argc, 2, 2, "port");
    port = (unsigned)number(argv[1], BARBET_PORTS - 1, "port");
    if (strcmp(argv[0], "decouple") == 0)
        check(barbet_port_decouple(device, port), "port decouple");
    else if (strcmp(argv[0], "return") == 0)
        check(barbet_port_return(device, port), "port return");
    else if (strcmp(argv[0], "reset") == 0)
        check(barbet_port_reset(device, port), "port reset");
    else if (strcmp(argv[0], "status") != 0)
        usage_error("unknown port command '%s'", argv[0]);
    print_port(port);
    return 0;
}

static int command_counters(int argc, char **argv)
{
    unsigned first = 0, last = BARBET_PORTS - 1;

    need(argc, 0, 1, "counters");
    if (argc == 1)
        first = last = (unsigned)number(argv[0], BARBET_PORTS - 1, "port");
    printf("port  %10s %10s %10s %10s %10s %6s\n", "bytes", "chunks", "misses", "walks",
           "faults", "lost");
    for (unsigned port = first; port <= last; port++) {
        struct barbet_counters counters;
        check(barbet_counters_read(device, port, &counters), "counter read");
        printf("%4u  %10" PRIu32 " %10" PRIu32 " %10" PRIu32 " %10" PRIu32 " %10" PRIu32
               " %6" PRIu32 "\n", port, counters.bytes, counters.chunks, counters.misses,
               counters.walks, counters.faults, counters.lost);
    }
    return 0;
}

/* ============================================================================
 * Trace
 * ============================================================================ */

static void print_trace_status(void)
{
    struct barbet_trace_status status;

    check(barbet_trace_status(device, &status), "trace status");
    printf("armed %d  triggered %d  stopped %d  wrapped %d  write pointer %u  trigger %u"
           "  dropped %" PRIu32 "\n", status.armed, status.triggered, status.stopped,
           status.wrapped, status.write_pointer, status.trigger_pointer, status.dropped);
}

static int command_trace(int argc, char **argv)
{
    need(argc, 1, 4, "trace");
    if (strcmp(argv[0], "arm") == 0) {
        need(argc, 4, 4, "trace arm");
        unsigned event = (unsigned)number(argv[1], 15, "event");
        int port = strcmp(argv[2], "any") == 0 ? BARBET_TRACE_ANY_PORT
                                               : (int)number(argv[2], BARBET_PORTS - 1, "port");
        unsigned post = (unsigned)number(argv[3], BARBET_TRACE_ENTRIES - 1, "post count");
        check(barbet_trace_arm(device, event, port, post), "trace arm");
    } else if (strcmp(argv[0], "force") == 0) {
        need(argc, 1, 1, "trace force");
        check(barbet_trace_force(device), "trace force");
    } else if (strcmp(argv[0], "stop") == 0) {
        need(argc, 1, 1, "trace stop");
        check(barbet_trace_stop(device), "trace stop");
    } else if (strcmp(argv[0], "status") == 0) {
        need(argc, 1, 1, "trace status");
    } else if (strcmp(argv[0], "dump") == 0) {
        struct barbet_trace_entry *entries = calloc(BARBET_TRACE_ENTRIES, sizeof *entries);
        FILE *out = stdout;
        unsigned count;

        need(argc, 1, 2, "trace dump");
        if (entries == NULL)
            check(BARBET_E_NOMEM, "trace dump");
        if (argc == 2 && (out = fopen(argv[1], "w")) == NULL) {
            fprintf(stderr, "barbetctl: cannot write %s: %s\n", argv[1], strerror(errno));
            return EXIT_FAILURE;
        }
        check(barbet_trace_dump(device, entries, BARBET_TRACE_ENTRIES, &count), "trace dump");
        for (unsigned i = 0; i < count; i++) {
            const struct barbet_trace_entry *entry = &entries[i];
            fprintf(out, "%5u  %02" PRIX32 "%08" PRIX32 "%08" PRIX32 "  ", i, entry->raw[2],
                    entry->raw[1], entry->raw[0]);
            if (entry->time_known)
                fprintf(out, "%15" PRIu64 "  ", entry->time);
            else
                fprintf(out, "%15s  ", "-");
            if (entry->event == BARBET_TRACE_TIME_MARK)
                fprintf(out, "time mark  0x%08" PRIX32 "\n", entry->mark);
            else
                fprintf(out, "%-11s  port %u  %s  id %2u  context %2u  va 0x%012" PRIX64 "\n",
                        barbet_trace_event_name(entry->event), entry->port,
                        entry->write ? "write" : "read ", entry->axi_id, entry->context,
                        entry->va);
        }
        if (out != stdout)
            fclose(out);
        free(entries);
        fprintf(stderr, "%u entries\n", count);
        return 0;
    } else {
        usage_error("unknown trace command '%s'", argv[0]);
    }
    print_trace_status();
    return 0;
}

/* ============================================================================
 * USB reset and co-simulation
 * ============================================================================ */

static int command_reset_usb(int argc, char **argv)
{
    uint16_t delay = 1000;

    need(argc, 0, 1, "reset-usb");
    if (argc == 1)
        delay = (uint16_t)number(argv[0], 0xFFFF, "delay");
    check(barbet_usb_reset(device, delay), "USB reset");
    printf("usb reset done, delay %u cycles\n", delay);
    return 0;
}

static int command_sim(int argc, char **argv)
{
    struct barbet_sim_time time;

    need(argc, 1, 1, "sim");
    if (strcmp(argv[0], "time") == 0) {
        check(barbet_sim_time(device, &time), "simulation time");
        printf("simulated %.3f us, words to the FPGA %" PRIu64 ", from the FPGA %" PRIu64
               ", wall %.3f s\n", time.time_ps / 1e6, time.words_to_fpga, time.words_from_fpga,
               time.wall_us / 1e6);
        return 0;
    }
    if (strcmp(argv[0], "close") == 0) {
        int result = barbet_sim_close(device);
        device = NULL;
        check(result, "simulation close");
        return 0;
    }
    usage_error("unknown sim command '%s'", argv[0]);
    return EXIT_USAGE;
}

/* ============================================================================
 * Main
 * ============================================================================ */

int main(int argc, char **argv)
{
    const char *path = getenv("BARBET_DEVICE");
    uint64_t timeout = BARBET_DEFAULT_TIMEOUT;
    const char *command;
    int result;
    int at = 1;

    while (at < argc && argv[at][0] == '-') {
        if (strcmp(argv[at], "-h") == 0 || strcmp(argv[at], "--help") == 0) {
            fputs(usage_text, stdout);
            return 0;
        }
        if (strcmp(argv[at], "-d") == 0 && at + 1 < argc) {
            path = argv[at + 1];
        } else if (strcmp(argv[at], "-t") == 0 && at + 1 < argc) {
            timeout = number(argv[at + 1], UINT64_MAX, "timeout");
            if (timeout == 0)
                usage_error("timeout %s must not be 0", argv[at + 1]);
        } else {
            usage_error("unknown option '%s'", argv[at]);
        }
        at += 2;
    }
    if (at >= argc)
        usage_error("no command given%s", "");
    if (path == NULL || path[0] == '\0')
        usage_error("no device: give -d PATH or set BARBET_DEVICE%s", "");

    command = argv[at];
    argc -= at + 1;
    argv += at + 1;

    /* unknown command, before the device is opened */
    if (strcmp(command, "id") && strcmp(command, "reg") && strcmp(command, "regs") &&
        strcmp(command, "dram") && strcmp(command, "context") && strcmp(command, "stream") &&
        strcmp(command, "faults") && strcmp(command, "irq") && strcmp(command, "events") &&
        strcmp(command, "invalidate") && strcmp(command, "port") &&
        strcmp(command, "counters") && strcmp(command, "trace") &&
        strcmp(command, "reset-usb") && strcmp(command, "sim"))
        usage_error("unknown command '%s'", command);

    result = barbet_open(path, &device);
    if (result < 0) {
        fprintf(stderr, "barbetctl: %s: %s\n", path, barbet_strerror(result));
        return EXIT_FAILURE;
    }
    check(barbet_set_timeout(device, timeout), "timeout");

    if (strcmp(command, "id") == 0)
        result = command_id(argc);
    else if (strcmp(command, "reg") == 0)
        result = command_reg(argc, argv);
    else if (strcmp(command, "regs") == 0)
        result = command_regs(argc);
    else if (strcmp(command, "dram") == 0)
        result = command_dram(argc, argv);
    else if (strcmp(command, "context") == 0)
        result = command_context(argc, argv);
    else if (strcmp(command, "stream") == 0)
        result = command_stream(argc, argv);
    else if (strcmp(command, "faults") == 0)
        result = command_faults(argc);
    else if (strcmp(command, "irq") == 0)
        result = command_irq(argc, argv);
    else if (strcmp(command, "events") == 0)
        result = command_events(argc, argv, timeout);
    else if (strcmp(command, "invalidate") == 0)
        result = command_invalidate(argc, argv);
    else if (strcmp(command, "port") == 0)
        result = command_port(argc, argv);
    else if (strcmp(command, "counters") == 0)
        result = command_counters(argc, argv);
    else if (strcmp(command, "trace") == 0)
        result = command_trace(argc, argv);
    else if (strcmp(command, "reset-usb") == 0)
        result = command_reset_usb(argc, argv);
    else
        result = command_sim(argc, argv);

    barbet_close(device);
    return result;
}
