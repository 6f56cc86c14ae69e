// ----------------------------------------------------------------------------
// usb_device.cpp  USB FIFO device model behind a Unix socket
// ----------------------------------------------------------------------------

#include <algorithm>
#include <cerrno>
#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include "svdpi.h"
#include "verilated.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

enum Kind : uint32_t {
    KIND_WRITE = 1,
    KIND_READ  = 2,
    KIND_WAIT  = 3,
    KIND_TIME  = 4,
    KIND_STALL = 5,
    KIND_CLOSE = 6,
};

enum EdgeStatus : int {
    EDGE_RUN   = 0,
    EDGE_CLOSE = 1,
};

constexpr uint64_t CORE_CYCLE_PS   = 20000;
constexpr size_t   UP_DEPTH        = 16384;
constexpr int      ERROR_PRINTS    = 20;

// start-up poll of SHELL_STATUS, as the testbench's board reset does it
constexpr uint32_t SHELL_STATUS    = 0x12004;
constexpr uint32_t STARTUP_TAG     = 0x5AFE;
constexpr uint64_t POLL_GAP_PS     = 2000000;
constexpr uint64_t STARTUP_LIMIT_PS = 400000000;

using Clock = std::chrono::steady_clock;

// ============================================================================
// Device state
// ============================================================================

enum class Phase { IDLE, POLL_SEND, POLL_WAIT, SERVE };
enum class Serve { BLOCKED, READING, WAITING };

struct Device {
    std::string path;
    int         listen_fd = -1;
    int         fd        = -1;

    Phase    phase = Phase::IDLE;
    Serve    serve = Serve::BLOCKED;
    uint64_t now_ps = 0;
    uint64_t deadline_ps = 0;
    uint32_t read_count = 0;

    std::deque<uint32_t> down;
    std::deque<uint32_t> up;

    // pins as driven in the slot that just ended
    bool     rxf_n = true;
    bool     txe_n = true;

    // checks
    bool     started      = false;
    bool     last_oe_low  = false;
    bool     last_drive   = false;
    bool     last_taken_up = false;
    bool     refused      = false;
    uint32_t refused_word = 0;
    std::string plant;
    uint64_t protocol_errors = 0;
    bool     failed       = false;

    // start-up
    uint64_t startup_begin_ps = 0;
    uint64_t next_poll_ps     = 0;

    // stalls
    uint32_t rx_stall_percent = 0;
    uint32_t tx_stall_percent = 0;
    uint32_t random_state     = 0x12345678;

    // figures
    uint64_t words_down = 0;
    uint64_t words_up   = 0;
    Clock::time_point wall_start;
    double   wall_blocked = 0.0;
    bool     reported = false;
    std::string close_reason = "simulation ended without CLOSE";
};

Device device;

// ============================================================================
// Reporting
// ============================================================================

void note(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::printf("cosim: ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

void protocol_error(const char* text) {
    device.protocol_errors++;
    if (device.protocol_errors <= ERROR_PRINTS)
        note("%.3f ns ERROR %s", device.now_ps / 1000.0, text);
}

void fail(const char* text) {
    device.failed = true;
    note("%.3f ns ERROR %s", device.now_ps / 1000.0, text);
}

double wall_seconds() {
    return std::chrono::duration<double>(Clock::now() - device.wall_start).count();
}

void report() {
    if (device.reported) return;
    device.reported = true;
    double simulated = device.now_ps * 1.0e-12;
    double wall      = wall_seconds();
    double running   = wall - device.wall_blocked;
    note("%s", device.close_reason.c_str());
    note("simulated %.3f us, wall %.3f s, running %.3f s", simulated * 1.0e6, wall, running);
    note("simulated/wall %.3e, simulated/running %.3e (1 simulated us in %.1f ms)",
         wall > 0.0 ? simulated / wall : 0.0, running > 0.0 ? simulated / running : 0.0,
         simulated > 0.0 ? running / simulated * 1.0e-3 : 0.0);
    note("words taken by the FPGA %llu, taken from the FPGA %llu, protocol errors %llu",
         (unsigned long long)device.words_down, (unsigned long long)device.words_up,
         (unsigned long long)device.protocol_errors);
}

// ============================================================================
// Socket
// ============================================================================

// false on end of stream or error
bool receive_all(void* buffer, size_t length) {
    auto* bytes = static_cast<uint8_t*>(buffer);
    Clock::time_point begin = Clock::now();
    while (length > 0) {
        ssize_t got = recv(device.fd, bytes, length, 0);
        if (got < 0 && errno == EINTR) continue;
        if (got <= 0) return false;
        bytes += got;
        length -= size_t(got);
    }
    device.wall_blocked += std::chrono::duration<double>(Clock::now() - begin).count();
    return true;
}

bool receive_word(uint32_t& word) {
    uint8_t bytes[4];
    if (!receive_all(bytes, 4)) return false;
    word = uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 | uint32_t(bytes[3]) << 24;
    return true;
}

bool send_message(uint32_t kind, const std::vector<uint32_t>& payload) {
    std::vector<uint8_t> bytes;
    bytes.reserve(4 * (payload.size() + 1));
    auto put = [&bytes](uint32_t word) {
        for (int shift = 0; shift < 32; shift += 8) bytes.push_back(uint8_t(word >> shift));
    };
    put(kind << 24 | uint32_t(payload.size()));
    for (uint32_t word : payload) put(word);
    size_t offset = 0;
    while (offset < bytes.size()) {
        ssize_t sent = send(device.fd, bytes.data() + offset, bytes.size() - offset, MSG_NOSIGNAL);
        if (sent < 0 && errno == EINTR) continue;
        if (sent <= 0) return false;
        offset += size_t(sent);
    }
    return true;
}

void push64(std::vector<uint32_t>& payload, uint64_t value) {
    payload.push_back(uint32_t(value));
    payload.push_back(uint32_t(value >> 32));
}

uint64_t cycles_to_ps(uint64_t cycles) {
    if (cycles > (UINT64_MAX - device.now_ps) / CORE_CYCLE_PS) return UINT64_MAX;
    return device.now_ps + cycles * CORE_CYCLE_PS;
}

void accept_host() {
    Clock::time_point begin = Clock::now();
    do {
        device.fd = accept(device.listen_fd, nullptr, nullptr);
    } while (device.fd < 0 && errno == EINTR);
    device.wall_blocked += std::chrono::duration<double>(Clock::now() - begin).count();
    if (device.fd < 0) {
        fail("accept on the socket failed");
        return;
    }
    note("host connected at %.3f us", device.now_ps / 1.0e6);
}

// ============================================================================
// Messages
// ============================================================================

bool reply_read() {
    size_t count = std::min<size_t>(device.read_count, device.up.size());
    std::vector<uint32_t> words(device.up.begin(), device.up.begin() + count);
    device.up.erase(device.up.begin(), device.up.begin() + count);
    device.serve = Serve::BLOCKED;
    return send_message(KIND_READ, words);
}

bool reply_wait() {
    device.serve = Serve::BLOCKED;
    return send_message(KIND_WAIT, {});
}

// Serves messages until one of them lets simulated time run. Returns false
// when the simulation must end.
bool serve_messages() {
    while (device.serve == Serve::BLOCKED) {
        uint32_t header;

        // A host that leaves without CLOSE is replaced by the next one,
        // because a command-line tool opens one connection per command
        if (!receive_word(header)) {
            close(device.fd);
            note("host left without CLOSE at %.3f us, %zu words from the FPGA unread", device.now_ps / 1.0e6,
                 device.up.size());
            accept_host();
            if (device.fd < 0) {
                device.close_reason = "no host";
                return false;
            }
            continue;
        }
        uint32_t kind  = header >> 24;
        uint32_t count = header & 0xFFFFFF;
        std::vector<uint32_t> payload(count);
        for (uint32_t& word : payload)
            if (!receive_word(word)) {
                device.close_reason = "host closed the socket inside a message";
                device.failed = true;
                return false;
            }

        auto expect = [&](uint32_t words) {
            if (count == words) return true;
            char text[96];
            std::snprintf(text, sizeof text, "message of kind %u has %u payload words, not %u", kind, count, words);
            fail(text);
            device.close_reason = "bad message from the host";
            return false;
        };

        switch (kind) {
        case KIND_WRITE:
            device.down.insert(device.down.end(), payload.begin(), payload.end());
            break;

        case KIND_READ:
            if (!expect(3)) return false;
            device.read_count  = payload[0];
            device.deadline_ps = cycles_to_ps(uint64_t(payload[1]) | uint64_t(payload[2]) << 32);
            device.serve       = Serve::READING;
            if (device.up.size() >= device.read_count || device.now_ps >= device.deadline_ps)
                if (!reply_read()) return false;
            break;

        case KIND_WAIT:
            if (!expect(2)) return false;
            device.deadline_ps = cycles_to_ps(uint64_t(payload[0]) | uint64_t(payload[1]) << 32);
            device.serve       = Serve::WAITING;
            if (device.now_ps >= device.deadline_ps && !reply_wait()) return false;
            break;

        case KIND_TIME: {
            if (!expect(0)) return false;
            std::vector<uint32_t> words;
            push64(words, device.now_ps);
            push64(words, device.words_down);
            push64(words, device.words_up);
            push64(words, uint64_t(wall_seconds() * 1.0e6));
            if (!send_message(KIND_TIME, words)) return false;
            break;
        }

        case KIND_STALL:
            if (!expect(2)) return false;
            if (payload[0] > 100 || payload[1] > 100) {
                fail("STALL share above 100%");
                device.close_reason = "bad message from the host";
                return false;
            }
            device.rx_stall_percent = payload[0];
            device.tx_stall_percent = payload[1];
            break;

        case KIND_CLOSE:
            if (!expect(0)) return false;
            device.close_reason = "closed by the host";
            report();
            send_message(KIND_CLOSE, {});
            return false;

        default: {
            char text[64];
            std::snprintf(text, sizeof text, "message of unknown kind %u", kind);
            fail(text);
            device.close_reason = "bad message from the host";
            return false;
        }
        }
    }
    return true;
}

// ============================================================================
// Start-up
// ============================================================================

// Reads SHELL_STATUS through the bridge until both PLLs are locked and both
// SDRAM channels are up. Its words are not counted as host words.
bool startup_step() {
    if (device.now_ps - device.startup_begin_ps > STARTUP_LIMIT_PS) {
        fail("shell not ready 400 us after the board reset");
        device.close_reason = "start-up failed";
        return false;
    }

    switch (device.phase) {
    case Phase::POLL_SEND:
        if (device.now_ps < device.next_poll_ps) break;
        device.down.push_back(2u << 28 | STARTUP_TAG);
        device.down.push_back(SHELL_STATUS);
        device.phase = Phase::POLL_WAIT;
        break;

    case Phase::POLL_WAIT: {
        if (device.up.empty()) break;
        uint32_t header = device.up[0];
        if (header != (2u << 28 | STARTUP_TAG)) {
            char text[80];
            std::snprintf(text, sizeof text, "start-up REG_READ answered with header %08x", header);
            fail(text);
            device.close_reason = "start-up failed";
            return false;
        }
        if (device.up.size() < 2) break;
        uint32_t status = device.up[1];
        device.up.clear();
        if ((status & 0xF) != 0xF) {
            device.next_poll_ps = device.now_ps + POLL_GAP_PS;
            device.phase = Phase::POLL_SEND;
            break;
        }
        note("shell ready at %.3f us (SHELL_STATUS %08x)", device.now_ps / 1.0e6, status);
        device.phase = Phase::SERVE;
        accept_host();
        if (device.fd < 0) {
            device.close_reason = "no host";
            return false;
        }
        return serve_messages();
    }

    default:
        break;
    }
    return true;
}

bool stall(uint32_t percent) {
    uint32_t x = device.random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    device.random_state = x;
    return percent > 0 && x % 100 < percent;
}

}  // namespace

// ============================================================================
// DPI entry points
// ============================================================================

extern "C" void usb_device_open(const char* path) {
    device.path       = path;
    device.wall_start = Clock::now();

    sockaddr_un address{};
    address.sun_family = AF_UNIX;
    if (device.path.size() >= sizeof address.sun_path) {
        note("socket path too long: %s", path);
        std::exit(1);
    }
    std::strcpy(address.sun_path, path);
    unlink(path);
    device.listen_fd = socket(AF_UNIX, SOCK_STREAM, 0);
    if (device.listen_fd < 0 || bind(device.listen_fd, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 ||
        listen(device.listen_fd, 1) != 0) {
        note("cannot listen on %s: %s", path, std::strerror(errno));
        std::exit(1);
    }
    note("listening on %s", path);

    // +cosim_plant=NAME feeds the checks a wrong pin value, to show that
    // each check can fail
    std::string match = Verilated::commandArgsPlusMatch("cosim_plant=");
    if (!match.empty()) {
        device.plant = match.substr(std::strlen("+cosim_plant="));
        note("planted pin error %s", device.plant.c_str());
    }
}

extern "C" int usb_device_edge(unsigned long long now_ps, svBit start, svBit usb_reset, svBit rd_n, svBit wr_n,
                               svBit oe_n, svBit drive, unsigned int data, unsigned int be, svBit* rxf_n,
                               svBit* txe_n, unsigned int* word) {
    device.now_ps = now_ps;

    // Planted pin errors
    const std::string& plant = device.plant;
    if (plant == "drive" && !oe_n) drive = 1;
    if (plant == "drive_idle" && oe_n) drive = 1;
    if (plant == "oe_late" && !oe_n && !device.last_oe_low) oe_n = 1;
    if (plant == "oe_on_write" && !wr_n) oe_n = 0;
    if (plant == "be" && !wr_n) be = 0x7;
    if (plant == "double_word" && device.last_taken_up) wr_n = 0;
    if (plant == "changed_word" && device.refused && !wr_n) data ^= 1;

    // Start of the host side
    if (start && !device.started) {
        device.started          = true;
        device.down.clear();
        device.up.clear();
        device.startup_begin_ps = now_ps;
        device.next_poll_ps     = now_ps;
        device.phase            = Phase::POLL_SEND;
    }

    // FPGA handshake checks
    if (device.started) {
        if (!oe_n && !wr_n) protocol_error("usb_wr_n low while usb_oe_n low");
        if (!rd_n && !device.last_oe_low) protocol_error("usb_rd_n low without usb_oe_n low in the cycle before");
        if (drive && (!oe_n || device.last_oe_low))
            protocol_error("FPGA drives usb_data in a cycle of or after usb_oe_n low");
        if (device.last_drive && !oe_n) protocol_error("usb_oe_n low in the cycle after the FPGA drove usb_data");
    }
    device.last_oe_low = !oe_n;
    device.last_drive  = drive;

    // Receive, a word leaves the device
#ifdef USB_DEVICE_PLANT_TAKE_WITHOUT_RD
    bool taken_down = !oe_n && !device.rxf_n;
#else
    bool taken_down = !rd_n && !device.rxf_n;
#endif
    if (taken_down && !device.down.empty()) {
        device.down.pop_front();
        if (device.phase == Phase::SERVE) device.words_down++;
    }

    // Transmit, a word enters the device. A refused word must come again
    // unchanged unless the usb domain is reset meanwhile.
    bool taken_up = !wr_n && !device.txe_n;
    if (device.started && !wr_n) {
        if (device.refused && data != device.refused_word) protocol_error("refused word presented again changed");
        device.refused      = !taken_up;
        device.refused_word = data;
    }
    if (usb_reset) device.refused = false;
    if (taken_up) {
        if (device.started && (be & 0xF) != 0xF) protocol_error("byte enables not all set on a transmitted word");
        if (device.started && device.last_taken_up) protocol_error("FPGA gave words in two consecutive cycles");
        device.up.push_back(data);
        if (device.phase == Phase::SERVE) device.words_up++;
    }
    device.last_taken_up = taken_up;

    // Host messages and simulated time
    bool run = true;
    if (device.phase == Phase::SERVE) {
        if (device.serve == Serve::READING &&
            (device.up.size() >= device.read_count || device.now_ps >= device.deadline_ps))
            run = reply_read();
        else if (device.serve == Serve::WAITING && device.now_ps >= device.deadline_ps)
            run = reply_wait();
        if (run) run = serve_messages();
    } else if (device.started) {
        run = startup_step();
    }

    // Pins for the next slot
    device.rxf_n = device.down.empty() || stall(device.rx_stall_percent);
    device.txe_n = device.up.size() >= UP_DEPTH || stall(device.tx_stall_percent);
    *rxf_n = device.rxf_n;
    *txe_n = device.txe_n;
    *word  = device.down.empty() ? 0 : device.down.front();

    if (!run) {
        report();
        return EDGE_CLOSE;
    }
    return EDGE_RUN;
}

extern "C" void usb_device_final(int model_errors) {
    report();
    if (device.fd >= 0) close(device.fd);
    if (device.listen_fd >= 0) {
        close(device.listen_fd);
        unlink(device.path.c_str());
    }
    if (model_errors != 0) note("SDRAM parts and RGMII peers reported %d errors", model_errors);
    if (device.failed || device.protocol_errors != 0 || model_errors != 0) {
        note("FAIL");
        std::fflush(stdout);
        std::_Exit(1);
    }
    note("PASS");
    std::fflush(stdout);
}
