/* ----------------------------------------------------------------------------
 * transport_plant.c  Planted library errors at the socket transport
 * ---------------------------------------------------------------------------- */

/* Linked with -Wl,--wrap=read,--wrap=write,--wrap=poll into a planted build
 * of the library. One of the PLANT_ macros selects the error:
 *   PLANT_WALL_WAIT   every WAIT is slept in wall time and answered here
 *   PLANT_MASK_WIDEN  every MASK_WRITE mask is sent as all ones
 *   PLANT_ROOT_FLIP   every CTX_ROOT_LO write has page bit 12 flipped */

#define _POSIX_C_SOURCE 200809L

#include <poll.h>
#include <stdbool.h>
#include <stdint.h>
#include <string.h>
#include <sys/stat.h>
#include <time.h>
#include <unistd.h>

ssize_t __real_read(int fd, void *buffer, size_t count);
ssize_t __real_write(int fd, const void *buffer, size_t count);
int __real_poll(struct pollfd *fds, nfds_t count, int timeout);

static uint8_t  message[4 * (1 + 65536)];
static size_t   message_have;
static unsigned replies_owed;
static unsigned reply_offset;

static bool is_socket(int fd)
{
    struct stat status;
    return fstat(fd, &status) == 0 && S_ISSOCK(status.st_mode);
}

static uint32_t word_at(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 |
           (uint32_t)bytes[3] << 24;
}

static void put_word(uint8_t *bytes, uint32_t word)
{
    for (int i = 0; i < 4; i++)
        bytes[i] = (uint8_t)(word >> (8 * i));
}

static bool write_all(int fd, const uint8_t *bytes, size_t length)
{
    while (length > 0) {
        ssize_t sent = __real_write(fd, bytes, length);
        if (sent <= 0)
            return false;
        bytes += sent;
        length -= (size_t)sent;
    }
    return true;
}

/* ============================================================================
 * Host packet parser
 * ============================================================================ */

static struct {
    unsigned operation;
    size_t   index;             /* words of the packet seen, header included */
    size_t   length;
    uint32_t address;
} packet;

static size_t packet_length(uint32_t header)
{
    unsigned chunks = (header >> 16) & 0xFFu;
    if (chunks == 0)
        chunks = 256;
    switch (header >> 28) {
    case 1: return 3;
    case 2: return 2;
    case 3: return 3 + 16 * (size_t)chunks;
    case 4: return 3;
    case 5: return 3 + 18 * (size_t)chunks;
    default: return 1;
    }
}

static uint32_t host_word(uint32_t word)
{
    if (packet.index == 0) {
        packet.operation = word >> 28;
        packet.length = packet_length(word);
    }
    size_t index = packet.index++;
    if (packet.index == packet.length)
        packet.index = 0;

#ifdef PLANT_MASK_WIDEN
    if (packet.operation == 5 && index >= 3 && (index - 3) % 18 < 2)
        return 0xFFFFFFFFu;
#endif
#ifdef PLANT_ROOT_FLIP
    if (packet.operation == 1 && index == 1)
        packet.address = word;
    if (packet.operation == 1 && index == 2 && packet.address >= 0x804 &&
        packet.address < 0xC00 && (packet.address - 0x804) % 0x40 == 0)
        return word ^ 0x1000u;
#endif
    (void)index;
    return word;
}

/* ============================================================================
 * Wrapped calls
 * ============================================================================ */

ssize_t __wrap_write(int fd, const void *buffer, size_t count)
{
    if (!is_socket(fd))
        return __real_write(fd, buffer, count);

    const uint8_t *bytes = buffer;
    for (size_t i = 0; i < count; i++) {
        if (message_have < sizeof message)
            message[message_have++] = bytes[i];
        if (message_have < 4)
            continue;
        uint32_t header = word_at(message);
        size_t total = 4 * (1 + (size_t)(header & 0xFFFFFFu));
        if (message_have < total)
            continue;

        uint32_t kind = header >> 24;
#ifdef PLANT_WALL_WAIT
        if (kind == 3) {
            uint64_t cycles = word_at(message + 4) | (uint64_t)word_at(message + 8) << 32;
            uint64_t nanoseconds = 20 * cycles;
            struct timespec delay = { (time_t)(nanoseconds / 1000000000u),
                                      (long)(nanoseconds % 1000000000u) };
            nanosleep(&delay, NULL);
            replies_owed++;
            message_have = 0;
            continue;
        }
#endif
        if (kind == 1)
            for (size_t w = 1; 4 * w < total; w++)
                put_word(message + 4 * w, host_word(word_at(message + 4 * w)));
        if (!write_all(fd, message, total))
            return -1;
        message_have = 0;
    }
    return (ssize_t)count;
}

ssize_t __wrap_read(int fd, void *buffer, size_t count)
{
    if (replies_owed == 0 || !is_socket(fd))
        return __real_read(fd, buffer, count);

    uint8_t reply[4];
    put_word(reply, 3u << 24);
    size_t length = 4 - reply_offset;
    if (length > count)
        length = count;
    memcpy(buffer, reply + reply_offset, length);
    reply_offset += (unsigned)length;
    if (reply_offset == 4) {
        reply_offset = 0;
        replies_owed--;
    }
    return (ssize_t)length;
}

int __wrap_poll(struct pollfd *fds, nfds_t count, int timeout)
{
    if (replies_owed == 0)
        return __real_poll(fds, count, timeout);
    int ready = 0;
    for (nfds_t i = 0; i < count; i++) {
        fds[i].revents = 0;
        if ((fds[i].events & POLLIN) && is_socket(fds[i].fd)) {
            fds[i].revents = POLLIN;
            ready++;
        }
    }
    return ready;
}
