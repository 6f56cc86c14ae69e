/* ----------------------------------------------------------------------------
 * transport.c  Co-simulation socket and USB FIFO device transports
 * ---------------------------------------------------------------------------- */

#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>
#include <time.h>
#include <unistd.h>

#include "internal.h"

/* ============================================================================
 * Byte stream helpers
 * ============================================================================ */

static void put_word(uint8_t *bytes, uint32_t word)
{
    bytes[0] = (uint8_t)word;
    bytes[1] = (uint8_t)(word >> 8);
    bytes[2] = (uint8_t)(word >> 16);
    bytes[3] = (uint8_t)(word >> 24);
}

static uint32_t get_word(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 |
           (uint32_t)bytes[2] << 16 | (uint32_t)bytes[3] << 24;
}

static int write_all(int fd, const uint8_t *bytes, size_t length)
{
    while (length > 0) {
        ssize_t done = write(fd, bytes, length);
        if (done < 0 && errno == EINTR)
            continue;
        if (done <= 0)
            return BARBET_E_IO;
        bytes += done;
        length -= (size_t)done;
    }
    return BARBET_OK;
}

static int read_all(int fd, uint8_t *bytes, size_t length)
{
    while (length > 0) {
        ssize_t done = read(fd, bytes, length);
        if (done < 0 && errno == EINTR)
            continue;
        if (done <= 0)
            return BARBET_E_IO;
        bytes += done;
        length -= (size_t)done;
    }
    return BARBET_OK;
}

static int write_words(int fd, const uint32_t *words, size_t count)
{
    uint8_t buffer[4096];

    while (count > 0) {
        size_t part = count < sizeof buffer / 4 ? count : sizeof buffer / 4;
        for (size_t i = 0; i < part; i++)
            put_word(buffer + 4 * i, words[i]);
        TRY(write_all(fd, buffer, 4 * part));
        words += part;
        count -= part;
    }
    return BARBET_OK;
}

static int read_words(int fd, uint32_t *words, size_t count)
{
    uint8_t buffer[4096];

    while (count > 0) {
        size_t part = count < sizeof buffer / 4 ? count : sizeof buffer / 4;
        TRY(read_all(fd, buffer, 4 * part));
        for (size_t i = 0; i < part; i++)
            words[i] = get_word(buffer + 4 * i);
        words += part;
        count -= part;
    }
    return BARBET_OK;
}

/* ============================================================================
 * Co-simulation socket
 * ============================================================================ */

enum sim_kind {
    SIM_WRITE = 1,
    SIM_READ  = 2,
    SIM_WAIT  = 3,
    SIM_TIME  = 4,
    SIM_STALL = 5,
    SIM_CLOSE = 6
};

#define SIM_PAYLOAD_MAX 0xFFFFFFu

static uint32_t sim_header(enum sim_kind kind, size_t payload)
{
    return (uint32_t)kind << 24 | (uint32_t)payload;
}

static int sim_message(barbet_t *device, enum sim_kind kind, const uint32_t *payload,
                       size_t count)
{
    uint32_t header = sim_header(kind, count);

    TRY(write_words(device->fd, &header, 1));
    return write_words(device->fd, payload, count);
}

/* Reads a reply header of the given kind and returns its payload length. */
static int sim_reply(barbet_t *device, enum sim_kind kind, size_t *count)
{
    uint32_t header;

    TRY(read_words(device->fd, &header, 1));
    if (header >> 24 != (uint32_t)kind)
        return BARBET_E_IO;
    *count = header & SIM_PAYLOAD_MAX;
    return BARBET_OK;
}

static int sim_write(barbet_t *device, const uint32_t *words, size_t count)
{
    while (count > 0) {
        size_t part = count < SIM_PAYLOAD_MAX ? count : SIM_PAYLOAD_MAX;
        TRY(sim_message(device, SIM_WRITE, words, part));
        words += part;
        count -= part;
    }
    return BARBET_OK;
}

static int sim_read(barbet_t *device, uint32_t *words, size_t count, uint64_t timeout,
                    size_t *received)
{
    uint32_t payload[3] = { (uint32_t)count, (uint32_t)timeout, (uint32_t)(timeout >> 32) };
    size_t got;

    if (count > SIM_PAYLOAD_MAX)
        count = SIM_PAYLOAD_MAX;
    payload[0] = (uint32_t)count;
    TRY(sim_message(device, SIM_READ, payload, 3));
    TRY(sim_reply(device, SIM_READ, &got));
    if (got > count)
        return BARBET_E_IO;
    TRY(read_words(device->fd, words, got));
    *received = got;
    return BARBET_OK;
}

static int sim_wait(barbet_t *device, uint64_t cycles)
{
    uint32_t payload[2] = { (uint32_t)cycles, (uint32_t)(cycles >> 32) };
    size_t got;

    TRY(sim_message(device, SIM_WAIT, payload, 2));
    TRY(sim_reply(device, SIM_WAIT, &got));
    return got == 0 ? BARBET_OK : BARBET_E_IO;
}

static int sim_time(barbet_t *device, struct barbet_sim_time *time)
{
    uint32_t reply[8];
    size_t got;

    TRY(sim_message(device, SIM_TIME, NULL, 0));
    TRY(sim_reply(device, SIM_TIME, &got));
    if (got != 8)
        return BARBET_E_IO;
    TRY(read_words(device->fd, reply, 8));
    time->time_ps         = reply[0] | (uint64_t)reply[1] << 32;
    time->words_to_fpga   = reply[2] | (uint64_t)reply[3] << 32;
    time->words_from_fpga = reply[4] | (uint64_t)reply[5] << 32;
    time->wall_us         = reply[6] | (uint64_t)reply[7] << 32;
    return BARBET_OK;
}

static int sim_stall(barbet_t *device, unsigned receive_percent, unsigned transmit_percent)
{
    uint32_t payload[2] = { receive_percent, transmit_percent };

    return sim_message(device, SIM_STALL, payload, 2);
}

static int sim_end(barbet_t *device)
{
    size_t got;

    TRY(sim_message(device, SIM_CLOSE, NULL, 0));
    TRY(sim_reply(device, SIM_CLOSE, &got));
    return got == 0 ? BARBET_OK : BARBET_E_IO;
}

static const struct transport sim_transport = {
    "co-simulation socket", sim_write, sim_read, sim_wait, sim_time, sim_stall, sim_end
};

/* ============================================================================
 * USB FIFO device node
 * ============================================================================ */

static int board_write(barbet_t *device, const uint32_t *words, size_t count)
{
    return write_words(device->fd, words, count);
}

/* The driver's read returns what the FIFO holds, so a word can arrive in
 * parts; the bytes of an unfinished word are kept in the handle. */
static int board_read(barbet_t *device, uint32_t *words, size_t count, uint64_t timeout,
                      size_t *received)
{
    uint64_t left_ns = timeout * CORE_CYCLE_NS;
    struct timespec start, now;
    size_t got = 0;

    clock_gettime(CLOCK_MONOTONIC, &start);
    while (got < count) {
        uint8_t buffer[4096];
        size_t want = (count - got) * 4 - device->partial_bytes;
        ssize_t done;
        struct pollfd ready = { device->fd, POLLIN, 0 };
        uint64_t spent_ns;
        int wait_ms;

        clock_gettime(CLOCK_MONOTONIC, &now);
        spent_ns = (uint64_t)(now.tv_sec - start.tv_sec) * 1000000000u +
                   (uint64_t)(now.tv_nsec - start.tv_nsec);
        if (spent_ns >= left_ns && timeout > 0)
            break;
        wait_ms = timeout == 0 ? 0 : (int)((left_ns - spent_ns + 999999u) / 1000000u);
        if (poll(&ready, 1, wait_ms) < 0) {
            if (errno == EINTR)
                continue;
            return BARBET_E_IO;
        }
        if (!(ready.revents & POLLIN)) {
            if (ready.revents & (POLLERR | POLLHUP | POLLNVAL))
                return BARBET_E_IO;
            if (timeout == 0)
                break;
            continue;
        }
        done = read(device->fd, buffer, want < sizeof buffer ? want : sizeof buffer);
        if (done < 0 && errno == EINTR)
            continue;
        if (done <= 0)
            return BARBET_E_IO;
        for (ssize_t i = 0; i < done; i++) {
            device->partial[device->partial_bytes++] = buffer[i];
            if (device->partial_bytes == 4) {
                words[got++] = get_word(device->partial);
                device->partial_bytes = 0;
            }
        }
    }
    *received = got;
    return BARBET_OK;
}

static int board_wait(barbet_t *device, uint64_t cycles)
{
    uint64_t ns = cycles * CORE_CYCLE_NS;
    struct timespec delay = { (time_t)(ns / 1000000000u), (long)(ns % 1000000000u) };

    (void)device;
    while (nanosleep(&delay, &delay) != 0) {
        if (errno != EINTR)
            return BARBET_E_IO;
    }
    return BARBET_OK;
}

static int board_time(barbet_t *device, struct barbet_sim_time *time)
{
    (void)device;
    (void)time;
    return BARBET_E_UNSUPPORTED;
}

static int board_stall(barbet_t *device, unsigned receive_percent, unsigned transmit_percent)
{
    (void)device;
    (void)receive_percent;
    (void)transmit_percent;
    return BARBET_E_UNSUPPORTED;
}

static int board_end(barbet_t *device)
{
    (void)device;
    return BARBET_E_UNSUPPORTED;
}

static const struct transport board_transport = {
    "USB FIFO device", board_write, board_read, board_wait, board_time, board_stall, board_end
};

/* ============================================================================
 * Open by path
 * ============================================================================ */

int transport_open(const char *path, barbet_t *device)
{
    struct stat status;

    if (stat(path, &status) != 0)
        return BARBET_E_OPEN;

    if (S_ISSOCK(status.st_mode)) {
        struct sockaddr_un address;
        int fd;

        if (strlen(path) >= sizeof address.sun_path)
            return BARBET_E_ARG;
        memset(&address, 0, sizeof address);
        address.sun_family = AF_UNIX;
        strcpy(address.sun_path, path);
        fd = socket(AF_UNIX, SOCK_STREAM, 0);
        if (fd < 0)
            return BARBET_E_OPEN;
        if (connect(fd, (struct sockaddr *)&address, sizeof address) != 0) {
            close(fd);
            return BARBET_E_OPEN;
        }
        device->fd = fd;
        device->transport = &sim_transport;
        return BARBET_OK;
    }

    if (S_ISCHR(status.st_mode)) {
        int fd = open(path, O_RDWR | O_NOCTTY);
        if (fd < 0)
            return BARBET_E_OPEN;
        device->fd = fd;
        device->transport = &board_transport;
        return BARBET_OK;
    }

    return BARBET_E_OPEN;
}
