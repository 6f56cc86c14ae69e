/* ----------------------------------------------------------------------------
 * fake_device.c  Scripted and memory fake of the co-simulation socket
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include "fake_device.h"

#include <errno.h>
#include <pthread.h>
#include <stdarg.h>
#include <stdbool.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include "barbet.h"

enum { KIND_WRITE = 1, KIND_READ, KIND_WAIT, KIND_TIME, KIND_STALL, KIND_CLOSE };

#define PACKET_WORDS_MAX (2 + 256 * 18)
#define TAGS             26

/* ============================================================================
 * State
 * ============================================================================ */

static struct {
    pthread_mutex_t lock;
    pthread_cond_t  ended;
    pthread_t       thread;
    int             listen_fd;
    char            path[108];
    unsigned        served;         /* connections ended */
    unsigned        awaited;

    /* script */
    const struct fake_item *items;
    size_t          count;
    size_t          next_host;      /* item index of the next H */
    size_t          next_device;    /* item index of the next D */
    size_t          host_words;
    uint64_t        last_device_cycle;
    bool            tag_bound[TAGS];
    uint32_t        tag_value[TAGS];
    char            error[512];

    /* memory */
    bool            memory_mode;
    uint8_t        *memory;
    fake_write_hook hook;
    void           *hook_argument;
    uint32_t        packet[PACKET_WORDS_MAX];
    size_t          packet_have;
    size_t          packet_need;
    unsigned        packet_number;
    uint32_t       *queue;
    size_t          queue_head;
    size_t          queue_tail;
    size_t          queue_size;

    uint64_t        cycles;
} fake = { .lock = PTHREAD_MUTEX_INITIALIZER, .ended = PTHREAD_COND_INITIALIZER, .listen_fd = -1 };

static void fail(const char *format, ...)
{
    if (fake.error[0] != '\0')
        return;
    va_list args;
    va_start(args, format);
    vsnprintf(fake.error, sizeof fake.error, format, args);
    va_end(args);
}

/* ============================================================================
 * Socket words
 * ============================================================================ */

static bool receive_bytes(int fd, void *buffer, size_t length)
{
    uint8_t *bytes = buffer;
    while (length > 0) {
        ssize_t got = recv(fd, bytes, length, 0);
        if (got < 0 && errno == EINTR)
            continue;
        if (got <= 0)
            return false;
        bytes += got;
        length -= (size_t)got;
    }
    return true;
}

static bool receive_word(int fd, uint32_t *word)
{
    uint8_t bytes[4];
    if (!receive_bytes(fd, bytes, 4))
        return false;
    *word = (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 |
            (uint32_t)bytes[3] << 24;
    return true;
}

static bool send_message(int fd, uint32_t kind, const uint32_t *payload, size_t count)
{
    size_t length = 4 * (count + 1);
    uint8_t *bytes = malloc(length);
    if (bytes == NULL)
        return false;
    uint32_t header = kind << 24 | (uint32_t)count;
    for (size_t i = 0; i <= count; i++) {
        uint32_t word = i == 0 ? header : payload[i - 1];
        for (int b = 0; b < 4; b++)
            bytes[4 * i + (size_t)b] = (uint8_t)(word >> (8 * b));
    }
    size_t offset = 0;
    bool ok = true;
    while (offset < length) {
        ssize_t sent = send(fd, bytes + offset, length - offset, MSG_NOSIGNAL);
        if (sent < 0 && errno == EINTR)
            continue;
        if (sent <= 0) {
            ok = false;
            break;
        }
        offset += (size_t)sent;
    }
    free(bytes);
    return ok;
}

/* ============================================================================
 * Script
 * ============================================================================ */

static void script_host_word(uint32_t word)
{
    size_t number = fake.host_words++;
    if (fake.error[0] != '\0')
        return;

    while (fake.next_host < fake.count && fake.items[fake.next_host].kind != 'H') {
        const struct fake_item *item = &fake.items[fake.next_host];
        if (item->kind == 'W' && fake.cycles - fake.last_device_cycle < item->cycles) {
            fail("host word %zu (0x%08x) sent %llu cycles after the last response word, "
                 "at least %llu needed", number, word,
                 (unsigned long long)(fake.cycles - fake.last_device_cycle),
                 (unsigned long long)item->cycles);
            return;
        }
        fake.next_host++;
    }
    if (fake.next_host >= fake.count) {
        fail("host word %zu (0x%08x) beyond the recording", number, word);
        return;
    }

    const struct fake_item *item = &fake.items[fake.next_host];
    uint32_t care = item->care;
    if (item->tag >= 0)
        care &= 0xFFFF0000u;
    if ((word & care) != (item->value & care)) {
        fail("host word %zu is 0x%08x, expected 0x%08x (line item %zu)", number, word, item->value,
             fake.next_host);
        return;
    }
    if (item->tag >= 0) {
        uint32_t tag = word & 0xFFFFu;
        if (fake.tag_bound[item->tag]) {
            if (fake.tag_value[item->tag] != tag)
                fail("host word %zu carries tag 0x%04x, expected tag %c = 0x%04x", number, tag,
                     'A' + item->tag, fake.tag_value[item->tag]);
        } else {
            for (int other = 0; other < TAGS; other++)
                if (fake.tag_bound[other] && fake.tag_value[other] == tag)
                    fail("host word %zu reuses tag 0x%04x of tag %c, a fresh tag expected", number,
                         tag, 'A' + other);
            fake.tag_bound[item->tag] = true;
            fake.tag_value[item->tag] = tag;
        }
    }
    fake.next_host++;
}

/* A D item can leave once every H item before it has matched. */
static size_t script_device_words(uint32_t *words, size_t count)
{
    size_t taken = 0;
    if (fake.error[0] != '\0')
        return 0;
    while (taken < count && fake.next_device < fake.count) {
        const struct fake_item *item = &fake.items[fake.next_device];
        if (item->kind != 'D' && item->kind != 'd') {
            fake.next_device++;
            continue;
        }
        bool open = true;
        for (size_t i = fake.next_host; i < fake.next_device; i++)
            if (fake.items[i].kind == 'H')
                open = false;
        if (!open)
            break;
        uint32_t word = item->value;
        if (item->tag >= 0) {
            if (!fake.tag_bound[item->tag]) {
                fail("response word needs tag %c, which no host word has carried", 'A' + item->tag);
                return taken;
            }
            word = (word & 0xFFFF0000u) | ((fake.tag_value[item->tag] ^ item->tag_xor) & 0xFFFFu);
        }
        words[taken++] = word;
        fake.next_device++;
        fake.last_device_cycle = fake.cycles;
    }
    return taken;
}

/* ============================================================================
 * Memory
 * ============================================================================ */

static void queue_push(uint32_t word)
{
    if (fake.queue_tail == fake.queue_size) {
        size_t size = fake.queue_size ? 2 * fake.queue_size : 8192;
        uint32_t *grown = realloc(fake.queue, size * sizeof *grown);
        if (grown == NULL) {
            fail("memory fake out of host memory");
            return;
        }
        fake.queue = grown;
        fake.queue_size = size;
    }
    fake.queue[fake.queue_tail++] = word;
}

static size_t packet_words_needed(uint32_t header)
{
    unsigned operation = header >> 28;
    unsigned chunks = (header >> 16) & 0xFFu;
    if (chunks == 0)
        chunks = 256;
    switch (operation) {
    case 0: return 0;
    case 1: return 2;
    case 2: return 1;
    case 3: return 2 + 16 * (size_t)chunks;
    case 4: return 2;
    case 5: return 2 + 18 * (size_t)chunks;
    default: return 0;
    }
}

static void memory_execute(void)
{
    uint32_t header = fake.packet[0];
    unsigned operation = header >> 28;
    unsigned chunks = (header >> 16) & 0xFFu;
    uint32_t answer = header & 0xF0FFFFFFu;
    if (chunks == 0)
        chunks = 256;
    unsigned packet = fake.packet_number++;

    if (operation == 0 || operation == 1) {
        queue_push(answer);
        return;
    }
    if (operation == 2) {
        queue_push(answer);
        queue_push(0);
        return;
    }
    if (operation > 5) {
        queue_push(answer | 2u << 24);
        return;
    }

    uint64_t address = fake.packet[1] | (uint64_t)fake.packet[2] << 32;
    if ((address & 63) != 0 || fake.packet[2] != 0 ||
        address + 64ull * chunks > BARBET_DRAM_SIZE) {
        queue_push(answer | 2u << 24);
        return;
    }

    if (operation == 4) {
        queue_push(answer);
        for (unsigned i = 0; i < 16 * chunks; i++) {
            const uint8_t *bytes = fake.memory + address + 4 * i;
            queue_push((uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 |
                       (uint32_t)bytes[3] << 24);
        }
        queue_push(answer);
        return;
    }

    const uint32_t *words = fake.packet + 3;
    for (unsigned chunk = 0; chunk < chunks; chunk++) {
        uint64_t mask = ~0ull;
        if (operation == 5) {
            mask = words[0] | (uint64_t)words[1] << 32;
            words += 2;
        }
        uint64_t line = address + 64ull * chunk;
        for (unsigned byte = 0; byte < 64; byte++)
            if (mask >> byte & 1)
                fake.memory[line + byte] = (uint8_t)(words[byte / 4] >> (8 * (byte % 4)));
        words += 16;
        if (fake.hook != NULL)
            fake.hook(fake.hook_argument, operation, line, mask, packet);
    }
    queue_push(answer);
}

static void memory_host_word(uint32_t word)
{
    if (fake.packet_have == 0) {
        fake.packet[0] = word;
        fake.packet_have = 1;
        fake.packet_need = 1 + packet_words_needed(word);
    } else {
        fake.packet[fake.packet_have++] = word;
    }
    if (fake.packet_have == fake.packet_need) {
        memory_execute();
        fake.packet_have = 0;
    }
}

static size_t memory_device_words(uint32_t *words, size_t count)
{
    size_t taken = 0;
    while (taken < count && fake.queue_head < fake.queue_tail)
        words[taken++] = fake.queue[fake.queue_head++];
    return taken;
}

/* ============================================================================
 * Connection
 * ============================================================================ */

static void serve(int fd)
{
    for (;;) {
        uint32_t header;
        if (!receive_word(fd, &header))
            return;
        uint32_t kind = header >> 24;
        uint32_t count = header & 0xFFFFFFu;
        uint32_t *payload = calloc(count + 1, sizeof *payload);
        if (payload == NULL)
            return;
        for (uint32_t i = 0; i < count; i++)
            if (!receive_word(fd, &payload[i])) {
                free(payload);
                return;
            }

        pthread_mutex_lock(&fake.lock);
        bool ok = true;
        switch (kind) {
        case KIND_WRITE:
            for (uint32_t i = 0; i < count; i++) {
                if (fake.memory_mode)
                    memory_host_word(payload[i]);
                else
                    script_host_word(payload[i]);
            }
            break;

        case KIND_READ: {
            if (count != 3) {
                fail("READ message with %u payload words", count);
                ok = false;
                break;
            }
            uint32_t want = payload[0];
            uint64_t timeout = payload[1] | (uint64_t)payload[2] << 32;
            uint32_t *words = calloc(want + 1, sizeof *words);
            size_t got = fake.memory_mode ? memory_device_words(words, want)
                                          : script_device_words(words, want);
            if (got < want)
                fake.cycles += timeout;
            ok = send_message(fd, KIND_READ, words, got);
            free(words);
            break;
        }

        case KIND_WAIT:
            if (count != 2) {
                fail("WAIT message with %u payload words", count);
                ok = false;
                break;
            }
            fake.cycles += payload[0] | (uint64_t)payload[1] << 32;
            ok = send_message(fd, KIND_WAIT, NULL, 0);
            break;

        case KIND_TIME: {
            uint64_t picoseconds = fake.cycles * 20000u;
            uint32_t words[8] = { (uint32_t)picoseconds, (uint32_t)(picoseconds >> 32) };
            ok = send_message(fd, KIND_TIME, words, 8);
            break;
        }

        case KIND_STALL:
            break;

        case KIND_CLOSE:
            send_message(fd, KIND_CLOSE, NULL, 0);
            ok = false;
            break;

        default:
            fail("message of unknown kind %u", kind);
            ok = false;
            break;
        }
        pthread_mutex_unlock(&fake.lock);
        free(payload);
        if (!ok)
            return;
    }
}

static void *listen_loop(void *unused)
{
    (void)unused;
    for (;;) {
        int fd = accept(fake.listen_fd, NULL, NULL);
        if (fd < 0) {
            if (errno == EINTR)
                continue;
            return NULL;
        }
        serve(fd);
        close(fd);

        pthread_mutex_lock(&fake.lock);
        fake.served++;
        pthread_cond_broadcast(&fake.ended);
        pthread_mutex_unlock(&fake.lock);
    }
}

int fake_start(const char *path)
{
    struct sockaddr_un address = { .sun_family = AF_UNIX };
    if (strlen(path) >= sizeof address.sun_path)
        return -1;
    strcpy(address.sun_path, path);
    strcpy(fake.path, path);
    unlink(path);
    fake.listen_fd = socket(AF_UNIX, SOCK_STREAM, 0);
    if (fake.listen_fd < 0 ||
        bind(fake.listen_fd, (struct sockaddr *)&address, sizeof address) != 0 ||
        listen(fake.listen_fd, 1) != 0)
        return -1;
    return pthread_create(&fake.thread, NULL, listen_loop, NULL) == 0 ? 0 : -1;
}

void fake_stop(void)
{
    shutdown(fake.listen_fd, SHUT_RDWR);
    close(fake.listen_fd);
    unlink(fake.path);
}

static void reset_connection_state(void)
{
    fake.next_host = 0;
    fake.next_device = 0;
    fake.host_words = 0;
    fake.last_device_cycle = fake.cycles;
    memset(fake.tag_bound, 0, sizeof fake.tag_bound);
    fake.error[0] = '\0';
    fake.packet_have = 0;
    fake.packet_number = 0;
    fake.queue_head = fake.queue_tail = 0;
    fake.awaited = fake.served + 1;
}

void fake_script(const struct fake_item *items, size_t count)
{
    pthread_mutex_lock(&fake.lock);
    reset_connection_state();
    fake.memory_mode = false;
    fake.items = items;
    fake.count = count;
    pthread_mutex_unlock(&fake.lock);
}

void fake_memory(fake_write_hook hook, void *argument)
{
    pthread_mutex_lock(&fake.lock);
    reset_connection_state();
    fake.memory_mode = true;
    if (fake.memory == NULL)
        fake.memory = calloc(1, BARBET_DRAM_SIZE);
    fake.hook = hook;
    fake.hook_argument = argument;
    pthread_mutex_unlock(&fake.lock);
}

uint8_t *fake_memory_bytes(void)
{
    return fake.memory;
}

uint64_t fake_cycles(void)
{
    pthread_mutex_lock(&fake.lock);
    uint64_t cycles = fake.cycles;
    pthread_mutex_unlock(&fake.lock);
    return cycles;
}

/* Waits for the library to close its connection, so that every message it
 * sent has been served. */
int fake_verdict(char *message, size_t size)
{
    pthread_mutex_lock(&fake.lock);
    while (fake.served < fake.awaited)
        pthread_cond_wait(&fake.ended, &fake.lock);

    if (fake.error[0] == '\0' && !fake.memory_mode) {
        size_t host_left = 0, device_left = 0;
        for (size_t i = fake.next_host; i < fake.count; i++)
            host_left += fake.items[i].kind == 'H';
        for (size_t i = fake.next_device; i < fake.count; i++)
            device_left += fake.items[i].kind == 'D';
        if (host_left != 0)
            fail("%zu recorded host words never sent (first is item %zu)", host_left, fake.next_host);
        else if (device_left != 0)
            fail("%zu recorded response words never read", device_left);
    }
    int result = fake.error[0] == '\0' ? 0 : -1;
    snprintf(message, size, "%s", fake.error);
    pthread_mutex_unlock(&fake.lock);
    return result;
}
