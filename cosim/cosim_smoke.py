#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cosim_smoke.py  Raw-socket smoke test of the co-simulation
# ----------------------------------------------------------------------------

import argparse
import os
import socket
import struct
import sys
import time

KIND_WRITE = 1
KIND_READ = 2
KIND_WAIT = 3
KIND_TIME = 4
KIND_STALL = 5
KIND_CLOSE = 6

OP_NOP = 0
OP_REG_WRITE = 1
OP_REG_READ = 2
OP_MEM_WRITE = 3
OP_MEM_READ = 4

REG_ID = 0x00000
REG_SHELL_ID = 0x12000
REG_USB_RESET = 0x12008

CORE_CYCLE_PS = 20000


class Failure(Exception):
    pass


# ============================================================================
# Socket messages
# ============================================================================

class Link:
    def __init__(self, path, connect_seconds, io_seconds, simulator):
        self.path = path
        self.connect_seconds = connect_seconds
        self.io_seconds = io_seconds
        self.simulator = simulator
        self.connect()

    def connect(self):
        deadline = time.monotonic() + self.connect_seconds
        while True:
            try:
                self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                self.sock.connect(self.path)
                break
            except (FileNotFoundError, ConnectionRefusedError):
                self.sock.close()
                if self.simulator and not os.path.exists(f"/proc/{self.simulator}"):
                    raise Failure(f"co-simulation process {self.simulator} ended before it listened on {self.path}")
                if time.monotonic() > deadline:
                    raise Failure(f"no co-simulation listening on {self.path} after {self.connect_seconds} s")
                time.sleep(0.2)
        self.sock.settimeout(self.io_seconds)

    def reconnect(self):
        self.sock.close()
        self.connect()

    def send(self, kind, words):
        data = struct.pack("<I", kind << 24 | len(words))
        data += struct.pack(f"<{len(words)}I", *words)
        self.sock.sendall(data)

    def receive_exact(self, length):
        data = b""
        while len(data) < length:
            try:
                chunk = self.sock.recv(length - len(data))
            except socket.timeout:
                raise Failure("no reply from the co-simulation within the socket time limit")
            if not chunk:
                raise Failure("co-simulation closed the socket")
            data += chunk
        return data

    def reply(self, kind):
        (header,) = struct.unpack("<I", self.receive_exact(4))
        if header >> 24 != kind:
            raise Failure(f"reply of kind {header >> 24}, expected {kind}")
        count = header & 0xFFFFFF
        return list(struct.unpack(f"<{count}I", self.receive_exact(4 * count)))

    def write(self, words):
        self.send(KIND_WRITE, words)

    def read(self, count, timeout_cycles):
        self.send(KIND_READ, [count, timeout_cycles & 0xFFFFFFFF, timeout_cycles >> 32])
        return self.reply(KIND_READ)

    def wait(self, cycles):
        self.send(KIND_WAIT, [cycles & 0xFFFFFFFF, cycles >> 32])
        self.reply(KIND_WAIT)

    def time(self):
        self.send(KIND_TIME, [])
        words = self.reply(KIND_TIME)
        if len(words) != 8:
            raise Failure(f"TIME reply of {len(words)} words, expected 8")
        values = [words[2 * i] | words[2 * i + 1] << 32 for i in range(4)]
        return dict(ps=values[0], down=values[1], up=values[2], wall_us=values[3])

    def stall(self, receive, transmit):
        self.send(KIND_STALL, [receive, transmit])

    def close(self):
        self.send(KIND_CLOSE, [])
        self.reply(KIND_CLOSE)
        if self.sock.recv(1) != b"":
            raise Failure("socket still open after CLOSE")
        self.sock.close()


# ============================================================================
# Host packets
# ============================================================================

class Host:
    def __init__(self, link, timeout_cycles):
        self.link = link
        self.timeout_cycles = timeout_cycles
        self.tag = 0x100
        self.sent = 0
        self.received = 0

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    def exchange(self, words, reply_words):
        self.link.write(words)
        self.sent += len(words)
        got = self.link.read(reply_words, self.timeout_cycles)
        self.received += len(got)
        if len(got) != reply_words:
            raise Failure(f"{len(got)} of {reply_words} reply words within {self.timeout_cycles} core cycles")
        return got

    @staticmethod
    def check_header(word, op, count, tag, what):
        expected = op << 28 | count << 16 | tag
        if word != expected:
            raise Failure(f"{what} {word:08x}, expected {expected:08x}")

    def nop(self):
        tag = self.next_tag()
        (header,) = self.exchange([OP_NOP << 28 | tag], 1)
        self.check_header(header, OP_NOP, 0, tag, "NOP response")

    def reg_read(self, address):
        tag = self.next_tag()
        header, data = self.exchange([OP_REG_READ << 28 | tag, address], 2)
        self.check_header(header, OP_REG_READ, 0, tag, "REG_READ response")
        return data

    def reg_write(self, address, data):
        tag = self.next_tag()
        (header,) = self.exchange([OP_REG_WRITE << 28 | tag, address, data], 1)
        self.check_header(header, OP_REG_WRITE, 0, tag, "REG_WRITE response")

    def mem_write(self, pa, words):
        chunks = len(words) // 16
        tag = self.next_tag()
        (header,) = self.exchange([OP_MEM_WRITE << 28 | (chunks & 0xFF) << 16 | tag,
                                   pa & 0xFFFFFFFF, pa >> 32] + words, 1)
        self.check_header(header, OP_MEM_WRITE, chunks & 0xFF, tag, "MEM_WRITE response")

    def mem_read(self, pa, chunks):
        tag = self.next_tag()
        got = self.exchange([OP_MEM_READ << 28 | (chunks & 0xFF) << 16 | tag,
                             pa & 0xFFFFFFFF, pa >> 32], chunks * 16 + 2)
        self.check_header(got[0], OP_MEM_READ, chunks & 0xFF, tag, "MEM_READ response")
        self.check_header(got[-1], OP_MEM_READ, chunks & 0xFF, tag, "MEM_READ closing word")
        return got[1:-1]


# ============================================================================
# Steps
# ============================================================================

def pattern(seed, count):
    words = []
    state = seed or 1
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        words.append(state)
    return words


def compare(expected, got, what):
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            raise Failure(f"{what} word {index}: {have:08x}, expected {want:08x}")
    if len(expected) != len(got):
        raise Failure(f"{what}: {len(got)} words, expected {len(expected)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--socket", required=True)
    parser.add_argument("--expect-id", type=lambda text: int(text, 0), default=0xBA4B0100)
    parser.add_argument("--expect-shell-id", type=lambda text: int(text, 0), default=0x5E110100)
    parser.add_argument("--idle-cycles", type=int, default=10000)
    parser.add_argument("--usb-reset-wait", type=int, default=-1,
                        help="core cycles between the USB_RESET response and the next packet, D + 10 if negative")
    parser.add_argument("--timeout-cycles", type=int, default=100000)
    parser.add_argument("--connect-seconds", type=float, default=120.0)
    parser.add_argument("--io-seconds", type=float, default=600.0)
    parser.add_argument("--simulator", type=int, default=0, help="process ID of the co-simulation")
    args = parser.parse_args()

    passed = 0
    failed = 0
    costs = []

    try:
        link = Link(args.socket, args.connect_seconds, args.io_seconds, args.simulator)
    except Failure as error:
        print(f"FAIL connect: {error}")
        print("cosim_smoke: 0 passed, 1 failed")
        return 1
    host = Host(link, args.timeout_cycles)

    def measured(name, action):
        before = link.time()
        start = time.monotonic()
        result = action()
        wall = time.monotonic() - start
        after = link.time()
        costs.append((name, (after["ps"] - before["ps"]) / 1.0e6, wall))
        return result

    def step(name, action):
        nonlocal passed, failed
        try:
            action()
        except (Failure, OSError) as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            return False
        passed += 1
        print(f"PASS {name}")
        return True

    # Register and memory steps
    def nop():
        measured("NOP", host.nop)

    def reg_read_id():
        value = measured("REG_READ, first", lambda: host.reg_read(REG_ID))
        if value != args.expect_id:
            raise Failure(f"ID {value:08x}, expected {args.expect_id:08x}")

    def reg_read_shell_id():
        value = host.reg_read(REG_SHELL_ID)
        if value != args.expect_shell_id:
            raise Failure(f"SHELL_ID {value:08x}, expected {args.expect_shell_id:08x}")

    data = pattern(0x5EED0001, 1024)
    base = 0x00100000

    def mem_write():
        measured("MEM_WRITE 4 KB", lambda: host.mem_write(base, data))

    def mem_read():
        got = measured("MEM_READ 4 KB, one packet", lambda: host.mem_read(base, 64))
        compare(data, got, "MEM_READ")

    def mem_read_split():
        got = measured("MEM_READ 4 KB, four of 16 chunks",
                       lambda: sum((host.mem_read(base + 1024 * part, 16) for part in range(4)), []))
        compare(data, got, "MEM_READ of 16 chunks")

    def reg_read_again():
        value = measured("REG_READ, later", lambda: host.reg_read(REG_ID))
        if value != args.expect_id:
            raise Failure(f"ID {value:08x}, expected {args.expect_id:08x}")

    def wait_exact():
        before = link.time()
        link.wait(1000)
        after = link.time()
        if after["ps"] - before["ps"] != 1000 * CORE_CYCLE_PS:
            raise Failure(f"WAIT 1000 took {after['ps'] - before['ps']} ps, expected {1000 * CORE_CYCLE_PS}")
        link.wait(0)
        if link.time()["ps"] != after["ps"]:
            raise Failure("WAIT 0 moved simulated time")

    def read_timeout():
        before = link.time()
        got = link.read(1, 500)
        after = link.time()
        if got:
            raise Failure(f"READ of an idle bridge returned {len(got)} words")
        if after["ps"] - before["ps"] != 500 * CORE_CYCLE_PS:
            raise Failure(f"READ timeout of 500 cycles took {after['ps'] - before['ps']} ps")

    stalled = pattern(0x5EED0002, 1024)

    def stalled_round():
        link.stall(25, 25)
        host.mem_write(base + 0x10000, stalled)
        compare(stalled, host.mem_read(base + 0x10000, 64), "MEM_READ with stalls")
        value = host.reg_read(REG_ID)
        if value != args.expect_id:
            raise Failure(f"ID {value:08x} with stalls, expected {args.expect_id:08x}")
        link.stall(0, 0)

    # The bridge reset runs D core cycles after the device takes the write's
    # response header, and the next packet may follow D + 10 cycles after it
    def usb_reset():
        delay = 1000
        before = host.reg_read(REG_USB_RESET) & 0xFF
        host.reg_write(REG_USB_RESET, 1 << 31 | delay)
        link.wait(delay + 10 if args.usb_reset_wait < 0 else args.usb_reset_wait)
        host.nop()
        value = host.reg_read(REG_USB_RESET)
        if value & 0x1FF != (before + 1) & 0xFF:
            raise Failure(f"USB_RESET reads {value:08x} after the reset, expected count {before + 1} and not busy")
        compare(data[:256], host.mem_read(base, 16), "MEM_READ after USB_RESET")

    # A new connection without CLOSE finds simulated time where it stopped
    def reconnect():
        before = link.time()
        link.reconnect()
        after = link.time()
        if after["ps"] != before["ps"]:
            raise Failure(f"simulated time moved from {before['ps']} to {after['ps']} ps across a reconnect")
        value = host.reg_read(REG_SHELL_ID)
        if value != args.expect_shell_id:
            raise Failure(f"SHELL_ID {value:08x} after a reconnect, expected {args.expect_shell_id:08x}")

    def idle_rate():
        before = link.time()
        start = time.monotonic()
        link.wait(args.idle_cycles)
        wall = time.monotonic() - start
        after = link.time()
        costs.append((f"WAIT {args.idle_cycles} cycles, idle engines",
                      (after["ps"] - before["ps"]) / 1.0e6, wall))

    def word_counts():
        figures = link.time()
        if figures["down"] != host.sent or figures["up"] != host.received:
            raise Failure(f"TIME counts {figures['down']} and {figures['up']} words, "
                          f"the host sent {host.sent} and received {host.received}")

    steps = [("nop", nop), ("reg_read_id", reg_read_id), ("reg_read_shell_id", reg_read_shell_id),
             ("mem_write", mem_write), ("mem_read", mem_read), ("mem_read_split", mem_read_split),
             ("reg_read_again", reg_read_again), ("wait_exact", wait_exact), ("read_timeout", read_timeout),
             ("stalled_round", stalled_round), ("usb_reset", usb_reset), ("reconnect", reconnect),
             ("idle_rate", idle_rate), ("word_counts", word_counts)]

    # A failed step leaves the word stream in an unknown state, so the rest
    # is skipped and counted as failed
    for index, (name, action) in enumerate(steps):
        if not step(name, action):
            for skipped, _ in steps[index + 1:]:
                failed += 1
                print(f"FAIL {skipped}: not run after an earlier failure")
            break

    try:
        link.close()
        passed += 1
        print("PASS close")
    except (Failure, OSError) as error:
        failed += 1
        print(f"FAIL close: {error}")

    print("Cost                                     Simulated us    Wall s")
    for name, simulated, wall in costs:
        print(f"{name:40s} {simulated:12.3f} {wall:9.3f}")
    print(f"cosim_smoke: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
