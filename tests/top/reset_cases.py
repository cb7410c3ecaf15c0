#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_cases.py  Stimulus of the reset, link-loss and host protocol cases
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
sys.path.insert(0, str(ROOT / "tests" / "top"))

import drop_checks  # noqa: E402
import gen_stimulus  # noqa: E402

BYTE_CYCLES = gen_stimulus.BYTE_TIME_CYCLES
PREAMBLE_BYTES = 8
FCS_BYTES = 4

ENCAP_IDLE_RESET = 0x0000C350
GAP_TIMER_RESET = 0x000186A0
PAUSE_ENABLE = 0x0020
SCRATCH = 0x0010
FLUSH = 0x001C

# The SA context clear takes 2,048 cycles after a core release, and the
# release itself comes about 150 cycles after the write
CLEAR_WAIT = 2600
RESETUP_WAIT = 2700
TRAFFIC_BREAK = 12000

# Outer frames across a core reset, and the traffic cycle of the reset write
OUTER_RELEASE_FRAMES = 24
OUTER_RELEASE_RESET = 5570

RESET_BITS = {"core": 1 << 0, "tx": 1 << 1, "sdram": 1 << 2, "usb": 1 << 3}

# Drop counter read after a release: reason 0 of encap SA 0, which counts
# frame 2 of inner port 0, sent with a bad FCS
BAD_FRAME = " --bad-frames 2"
COUNTER_SA = 0
COUNTER_SLOT = 0

# Core cycles from a release to the read's register request: a request held
# in the host bridge across the release, a command waiting in the bridge
# chip, and a command that the host sends when it sees the release. A held
# request crosses the core synchronizer in 3 cycles, and the 3-byte read
# through the chip and the usb side took 11 to 13.
HELD_CYCLES = 4
CHIP_CYCLES = 20
HOST_CYCLES = 20


def port_register(port, offset):
    return 0x0100 + 0x40 * port + offset


RX_ABORTED = 0x1C


# ---------------------------------------------------------------------------
# Stimulus directory
# ---------------------------------------------------------------------------

class Stimulus:
    def __init__(self, directory, options):
        self.directory = pathlib.Path(directory)
        result = subprocess.run([sys.executable, str(GENERATOR), str(directory)]
                                + options.split(), capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("gen_stimulus failed: %s" % result.stderr[-300:])
        self.config = json.loads(self.text("config.json"))
        self.inner = [[line.split() for line in self.text("inner%d.txt" % port).splitlines()
                       if line.strip()] for port in range(4)]
        host = self.text("host.txt").splitlines()
        self.setup = [line for line in host if not line.startswith("@")]
        self.timed = [(int(line.split()[0][1:]), line) for line in host
                      if line.startswith("@")]
        clocks = self.text("clocks.txt").splitlines()
        self.offsets = [line for line in clocks if not line.startswith("@")]
        self.clock_events = [(int(line.split()[0][1:]), line) for line in clocks
                             if line.startswith("@")]
        self.readback = self.text("readback.txt").splitlines()
        self.config.setdefault("reset_plan", [])
        self.config.setdefault("expect_registers", {})

    def text(self, name):
        return (self.directory / name).read_text()

    # -----------------------------------------------------------------------
    # Nominal frame times in traffic cycles
    # -----------------------------------------------------------------------

    def times(self, port):
        """The PHY model counts the first gap before traffic starts, so the
        first frame leaves at once."""
        result = []
        position = 0
        for index, words in enumerate(self.inner[port]):
            start = position + (int(words[0]) if index else 0)
            end = start + PREAMBLE_BYTES + len(words[1]) // 2 + FCS_BYTES
            result.append((start * BYTE_CYCLES, end * BYTE_CYCLES))
            position = end
        return result

    def duration(self):
        return max(self.times(port)[-1][1] for port in range(4))

    def first_from(self, port, cycle):
        for index, (start, _) in enumerate(self.times(port)):
            if start >= cycle:
                return index
        return len(self.inner[port])

    def move_start(self, port, index, cycle):
        """Later frames keep their gaps, so they move with this one."""
        if index >= len(self.inner[port]):
            return
        if index == 0:
            raise RuntimeError("the first frame of a port cannot be moved")
        previous = self.times(port)[index - 1][1]
        gap = round((cycle - previous) / BYTE_CYCLES)
        self.inner[port][index][0] = str(max(12, gap))

    def frame_length(self, port, index):
        return len(self.inner[port][index][1]) // 2 + FCS_BYTES

    # -----------------------------------------------------------------------
    # Commands and events
    # -----------------------------------------------------------------------

    def command(self, time, line, note=None):
        text = "@%d %s" % (time, line)
        if note:
            text += "  # " + note
        self.timed.append((time, text))

    def soft_reset(self, time, domain):
        bit = RESET_BITS[domain] if domain in RESET_BITS else 1 << (4 + int(domain[2:]))
        self.command(time, gen_stimulus.write(gen_stimulus.SOFT_RESET, bit), "reset " + domain)
        self.config["events"].append(dict(time=time, kind="soft_reset", domain=domain))

    def clock_event(self, time, line, event):
        self.clock_events.append((time, "@%d %s" % (time, line)))
        self.config["events"].append(dict(event, time=time))

    def read_expect(self, time, address, value):
        self.command(time, gen_stimulus.read(address, value))

    def reset_values(self, time):
        """Registers that a core release returns to their reset values."""
        self.read_expect(time, gen_stimulus.ENCAP_IDLE_CYCLES, ENCAP_IDLE_RESET)
        self.read_expect(time, gen_stimulus.GAP_TIMER_CYCLES, GAP_TIMER_RESET)
        self.read_expect(time, PAUSE_ENABLE, 0xFF)
        self.read_expect(time, gen_stimulus.tunnel_register(0, 0x10), 0)
        self.read_expect(time, gen_stimulus.tunnel_register(0, 0x40), 0)
        for entry in self.config["encap_sas"][:1] + self.config["decap_sas"][:1]:
            address = gen_stimulus.sa_register(entry["index"], 0)
            self.read_expect(time, address, 0)
            self.read_expect(time, address + 4, 0)

    def kept_values(self, time):
        """Registers that every reset but core and board keeps."""
        options = self.config["options"]
        self.read_expect(time, gen_stimulus.ENCAP_IDLE_CYCLES, options["idle_cycles"])
        self.read_expect(time, gen_stimulus.GAP_TIMER_CYCLES, options["gap_cycles"])

    def resetup(self, time, number):
        options = argparse.Namespace(**self.config["options"])
        commands = gen_stimulus.setup_commands(options, self.config["tunnels"],
                                               self.config["encap_sas"],
                                               self.config["decap_sas"])
        for command in commands:
            self.command(time, command, "resetup %d" % number)

    def core_epoch(self, kind, time, held_port=None):
        """Traffic pauses from the reset until the setup is written again,
        so every frame of the next epoch meets a configured design."""
        number = len(self.config["reset_plan"]) + 1
        self.reset_values(time + CLEAR_WAIT)
        self.resetup(time + RESETUP_WAIT, number)
        next_frames = []
        for port in range(4):
            index = self.first_from(port, time)
            if port == held_port:
                index += 1
            self.move_start(port, index, time + TRAFFIC_BREAK)
            next_frames.append(index)
        self.config["reset_plan"].append(dict(kind=kind, time=time, number=number,
                                              next_frames=next_frames))

    def hold_first(self, time, port, domain):
        self.clock_event(time, "first %s %d" % (domain, port),
                         dict(kind="first", port=port, domain=domain))

    def counter_read(self, time, domain, value, bound, hold=None, sa=COUNTER_SA,
                     slot=COUNTER_SLOT):
        """A drop counter read that reaches the register file within bound
        core cycles of the domain's next release. With hold "release" the
        host sends it when it sees the release, since no register access
        waits for the tx, sdram or rx domains. With hold "assert" it sends
        it once the reset has asserted, so the host bridge holds it."""
        if hold:
            bit = RESET_BITS[domain].bit_length() - 1 if domain in RESET_BITS \
                else 4 + int(domain[2:])
            word = "host" if hold == "release" else "host_assert"
            self.clock_event(time, "first %s %d" % (word, bit),
                             dict(kind="host_hold", domain=domain, hold=hold))
        self.read_expect(time, drop_checks.drop_address(sa, slot), value)
        self.config.setdefault("counter_reads", {})[domain] = bound

    def expect_register(self, name, address, value):
        self.readback.append("%s %04x" % (name, address))
        self.config["expect_registers"][name] = value

    def write(self):
        for port in range(4):
            (self.directory / ("inner%d.txt" % port)).write_text(
                "\n".join(" ".join(words) for words in self.inner[port]) + "\n")
        timed = [line for _, line in sorted(self.timed, key=lambda item: item[0])]
        (self.directory / "host.txt").write_text("\n".join(self.setup + timed) + "\n")
        events = [line for _, line in sorted(self.clock_events, key=lambda item: item[0])]
        (self.directory / "clocks.txt").write_text("\n".join(self.offsets + events) + "\n")
        (self.directory / "readback.txt").write_text("\n".join(self.readback) + "\n")
        self.config["events"].sort(key=lambda event: event["time"])
        self.config["generator"] = "tests/top/reset_cases.py"
        (self.directory / "config.json").write_text(json.dumps(self.config, indent=1) + "\n")


def frame_boundary(stimulus, port, target):
    """A time just after a frame of the port ends, with the next frame
    moved to start 30 cycles later."""
    index = stimulus.first_from(port, target)
    end = stimulus.times(port)[index - 1][1]
    time = int(end) + 20
    stimulus.move_start(port, index, time + 30)
    return time


def long_frame(stimulus, port, target, shortest=1000):
    times = stimulus.times(port)
    for index in range(stimulus.first_from(port, target), len(times)):
        if stimulus.frame_length(port, index) >= shortest:
            return index, times[index][0]
    raise RuntimeError("no frame of %d bytes after cycle %d" % (shortest, target))


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

BASE = "--load 60 --sas 1 --rules 2"


def rx_reset_mid_frame(directory):
    stimulus = Stimulus(directory, "--seed 41 --frames 50 " + BASE)
    duration = stimulus.duration()

    # Soft reset 150 cycles into a long frame of port 1
    _, start = long_frame(stimulus, 1, duration * 0.2)
    stimulus.soft_reset(int(start) + 150, "rx1")

    # Outer port 5: frames wait in the channel, then the first starts in
    # the first receive clock after the release
    time = int(duration * 0.45)
    stimulus.hold_first(time - 3000, 5, "rx")
    stimulus.soft_reset(time, "rx5")

    # Port 1 again, between frames, for a frame in the first cycle
    time = frame_boundary(stimulus, 1, duration * 0.65)
    stimulus.hold_first(time, 1, "rx")
    stimulus.soft_reset(time, "rx1")

    for port in range(8):
        if port != 5:
            stimulus.expect_register("p%d.RX_ABORTED" % port, port_register(port, RX_ABORTED),
                                     1 if port == 1 else 0)
    stimulus.write()


def core_reset_mid_traffic(directory):
    stimulus = Stimulus(directory, "--seed 42 --frames 70 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)
    stimulus.soft_reset(time, "core")
    stimulus.counter_read(time, "core", 0, HELD_CYCLES, hold="assert")
    stimulus.core_epoch("core", time)
    stimulus.write()


def core_reset_first_cycle(directory):
    stimulus = Stimulus(directory, "--seed 48 --frames 70 " + BASE)
    time = frame_boundary(stimulus, 0, stimulus.duration() * 0.4)
    stimulus.hold_first(time, 0, "core")
    stimulus.soft_reset(time, "core")
    stimulus.core_epoch("core", time, held_port=0)
    stimulus.write()


def board_reset_mid_traffic(directory):
    stimulus = Stimulus(directory, "--seed 43 --frames 70 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)
    stimulus.clock_event(time, "reset pin 50", dict(kind="board_reset", length=50))

    # Sent once the reset has asserted, so it waits in the chip for the usb
    # release and in the host bridge for the core release
    stimulus.counter_read(time, "core", 0, CHIP_CYCLES, hold="assert")
    stimulus.core_epoch("board", time)
    stimulus.write()


def main_pll_unlock(directory, receive_reset=False):
    stimulus = Stimulus(directory, "--seed 44 --frames 70 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)

    # Sent once the core reset has asserted, so the usb side takes it during
    # the loss and holds it until the core release. The hold is armed ahead
    # of the loss, which the watch carries out for 400 ns before its next event.
    stimulus.counter_read(time, "core", 0, HELD_CYCLES, hold="assert")
    stimulus.clock_event(time, "pll main 400", dict(kind="pll", pll="main", length=400))
    stimulus.core_epoch("main_pll", time)
    stimulus.config["require_receive_reset"] = receive_reset
    stimulus.write()


def main_pll_receive_reset(directory):
    main_pll_unlock(directory, receive_reset=True)


def bridge_pll_unlock(directory):
    stimulus = Stimulus(directory, "--seed 45 --frames 50 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)
    stimulus.clock_event(time, "pll bridge 400", dict(kind="pll", pll="bridge", length=400))

    # Sent during the loss, so it waits in the chip until the release
    stimulus.counter_read(time + 10, "usb", 1, CHIP_CYCLES)
    stimulus.command(time + 10, gen_stimulus.read(gen_stimulus.ID, gen_stimulus.ID_VALUE))
    stimulus.kept_values(time + 10)
    stimulus.write()


def sdram_reset_mid_traffic(directory):
    """An sdram soft reset in traffic. The twin stimulus in twin/ writes
    SCRATCH in place of the reset, with the same bus timing, so that its run
    gives the records that the ring loses and the lanes' streams that the
    reset must leave alone."""
    stimulus = Stimulus(directory, "--seed 46 --frames 60 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)
    stimulus.soft_reset(time, "sdram")
    stimulus.counter_read(time, "sdram", 1, HOST_CYCLES, hold="release")
    stimulus.write()
    write_twin(stimulus, time)


def write_twin(stimulus, time):
    twin = stimulus.directory / "twin"
    twin.mkdir()
    for name in ["inner%d.txt" % port for port in range(4)] + \
            ["channel%d.txt" % tunnel for tunnel in range(4)] + ["readback.txt"]:
        (twin / name).write_text(stimulus.text(name))

    # The twin has no sdram release for the host to wait for
    clocks = [line for line in stimulus.text("clocks.txt").splitlines()
              if " first host" not in line]
    (twin / "clocks.txt").write_text("\n".join(clocks) + "\n")
    reset = "@%d %s" % (time, gen_stimulus.write(gen_stimulus.SOFT_RESET, RESET_BITS["sdram"]))
    scratch = "@%d %s" % (time, gen_stimulus.write(SCRATCH, 0x5DA5E7))
    lines = stimulus.text("host.txt").splitlines()
    replaced = [scratch if line.split("#")[0].strip() == reset else line for line in lines]
    if replaced == lines:
        raise RuntimeError("the sdram reset write was not found in host.txt")
    (twin / "host.txt").write_text("\n".join(replaced) + "\n")
    config = json.loads(stimulus.text("config.json"))
    config["events"] = [event for event in config["events"]
                        if not (event["kind"] == "soft_reset" and event["domain"] == "sdram")
                        and event["kind"] != "host_hold"]
    config.pop("counter_reads", None)
    (twin / "config.json").write_text(json.dumps(config, indent=1) + "\n")


def usb_reset_mid_command(directory):
    stimulus = Stimulus(directory, "--seed 47 --frames 50 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.command(time, gen_stimulus.write(SCRATCH, 0x5A5A1234))
    stimulus.soft_reset(time, "usb")

    # Sent as soon as the reset write is answered, so its bytes wait in the
    # chip while the usb domain is in reset
    stimulus.command(time, gen_stimulus.read(SCRATCH, 0x5A5A1234))
    stimulus.kept_values(time)
    stimulus.write()


def usb_reset_first_cycle(directory):
    stimulus = Stimulus(directory, "--seed 49 --frames 50 " + BASE + BAD_FRAME)
    time = int(stimulus.duration() * 0.4)
    stimulus.command(time, gen_stimulus.write(SCRATCH, 0x5A5A1234))
    stimulus.soft_reset(time, "usb")

    # The reset asserts about 30 cycles after the write and lasts about 80,
    # so these reads wait in the chip for the first usb_clk cycle after it
    stimulus.counter_read(time + 60, "usb", 1, CHIP_CYCLES)
    stimulus.command(time + 60, gen_stimulus.read(SCRATCH, 0x5A5A1234))
    stimulus.kept_values(time + 60)
    stimulus.write()


def counter_read_each_release(directory):
    """tx and every rx domain reset in turn, each followed by a drop counter
    read that the host sends when it sees the release. Every next frame of a
    port waits for the release of its rx domain, so that no inner frame is
    cut and reason 0 of SA 0 keeps its count of 1."""
    stimulus = Stimulus(directory, "--seed 50 --frames 70 " + BASE + BAD_FRAME)
    duration = stimulus.duration()
    steps = ["tx"] + ["rx%d" % port for port in (4, 0, 5, 1, 6, 2, 7, 3)]
    for step, domain in enumerate(steps):
        target = duration * (0.15 + 0.7 * step / len(steps))
        if domain == "tx":
            time = int(target)
        elif int(domain[2:]) < 4:
            time = frame_boundary(stimulus, int(domain[2:]), target)
            stimulus.hold_first(time, int(domain[2:]), "rx")
        else:
            time = int(target)
            stimulus.hold_first(time - 3000, int(domain[2:]), "rx")
        stimulus.soft_reset(time, domain)
        stimulus.counter_read(time, domain, 1, HOST_CYCLES, hold="release")
    stimulus.write()


def pause_obeyed(directory):
    """A PAUSE frame from the PHY of inner port 2 in mid-traffic, whose
    quanta the port's transmitter must wait out after its frame."""
    stimulus = Stimulus(directory, "--seed 55 --frames 50 " + BASE)
    index = stimulus.first_from(2, stimulus.duration() * 0.5)
    stimulus.inner[2].insert(index, ["12", gen_stimulus.pause_frame(2, 200).hex()])
    stimulus.config["pause_obeyed"] = [2]
    stimulus.expect_register("p2.PAUSE_RECEIVED", port_register(2, 0x34), 1)
    stimulus.write()


def inner_pause_headroom(directory, offset=None):
    """Sixteen SAs of tunnel 0 in turn with 64-byte frames at line rate:
    every packet evicts a payload, so the outer port cannot keep up, the
    encap buffers fill and inner port 0 must send PAUSE. The PHY obeys it
    after the frame it is sending, and no frame may overflow the FIFO."""
    stimulus = Stimulus(directory, "--seed 56 --frames 400 --load 100 --minimum 64 "
                        "--maximum 64 --sas 16 --rules 16 --round-robin --allow-pause "
                        "--idle-cycles 3000")
    if offset is not None:
        stimulus.offsets = [line for line in stimulus.offsets
                            if int(line.split()[1]) >= 4]
        stimulus.offsets += ["ppm %d %d" % (port, offset) for port in range(4)]
    stimulus.config["pause_sent"] = [0]
    stimulus.config["pause_levels"] = [0, 1, 2, 3]
    for port in range(4):
        stimulus.expect_register("p%d.RX_OVERFLOW_DROPS" % port,
                                 port_register(port, 0x18), 0)
    stimulus.write()


def inner_pause_headroom_fast(directory):
    """As inner_pause_headroom, with every inner receive clock 100 ppm above
    tx_clk, which keeps the sample buffers at their fullest."""
    inner_pause_headroom(directory, offset=100)


def counter_forwarding(directory):
    """Eight SAs on every tunnel and a FLUSH of all four encap lanes at once,
    seven times in traffic, so that the close records of the four lanes meet
    in the merge. The case must see an event counter update take the value
    in flight, which needs two counted records for one counter word on
    consecutive cycles."""
    stimulus = Stimulus(directory, "--seed 57 --frames 80 --load 60 --sas 8 --rules 8 "
                        "--idle-cycles 20000")
    duration = stimulus.duration()
    for step in range(1, 8):
        stimulus.command(int(duration * step / 8), gen_stimulus.write(FLUSH, 0xF), "flush")
    stimulus.config["counter_forwarding"] = True
    stimulus.write()


def core_reset_outer_line_rate(directory):
    """Back-to-back 2,098-byte frames into outer port 4 from the start of the
    traffic, across a core reset. Each has a trailer that is not 0x90, so it
    is malformed while its SA is set up and an SA mismatch after the reset
    until the setup is written again, and the window stays put. After the
    release the decap lane holds the first frame until the SA context clear
    ends, and the outer receive FIFO takes the next ones meanwhile. The reset
    write is timed so that the first frame after the release starts early
    enough for the FIFO to overflow."""
    stimulus = Stimulus(directory, "--seed 43 --frames 20 --allow-pause " + BASE)
    tunnel = stimulus.config["tunnels"][0]
    entry = next(entry for entry in stimulus.config["decap_sas"] if entry["tunnel"] == 0)
    lines = []
    for number in range(OUTER_RELEASE_FRAMES):
        frame = bytearray(gen_stimulus.frames.outer_frame(
            tunnel["outer_source_mac"], tunnel["outer_next_hop"], 0, 0, entry["spi"],
            entry["head"] + number, 0, bytes(2044)))
        frame[-1] = 0x00
        lines.append("12 %s" % frame.hex())
    (directory / "outer0.txt").write_text("\n".join(lines) + "\n")
    stimulus.soft_reset(OUTER_RELEASE_RESET, "core")
    stimulus.core_epoch("core", OUTER_RELEASE_RESET)
    stimulus.config["pause_sent"] = [4]
    stimulus.write()


def core_reset_outer_overflow(directory):
    core_reset_outer_line_rate(directory)


# The same stimulus, run with the PHY obeying PAUSE
def core_reset_outer_pause(directory):
    core_reset_outer_line_rate(directory)


def link_loss(directory, seed, port, kind):
    stimulus = Stimulus(directory, "--seed %d --frames 110 --load 100 --sas 2 --rules 4 "
                        "--idle-cycles 3000 --gap-cycles 8000" % seed)
    begin = int(stimulus.duration() * 0.3)
    length = 12000
    if kind == "rxclock":
        names = ("stop", "start")
    else:
        names = ("down", "up")
    for time, state in ((begin, names[0]), (begin + length, names[1])):
        stimulus.clock_event(time, "%s %d %s" % (kind, port, state),
                             dict(kind=kind, port=port, state=state))
    stimulus.config["rate_windows"] = [dict(port=port, begin=begin, end=begin + length)]
    stimulus.write()


def outer_rxc_loss_line_rate(directory):
    link_loss(directory, 51, 5, "rxclock")


def outer_link_loss_line_rate(directory):
    link_loss(directory, 52, 6, "link")


def inner_rxc_loss_line_rate(directory):
    link_loss(directory, 53, 2, "rxclock")


def inner_link_loss_line_rate(directory):
    link_loss(directory, 54, 1, "link")


# ---------------------------------------------------------------------------
# Host protocol
# ---------------------------------------------------------------------------

GLOBAL_WORDS = [
    # address, name, access, reset or kept value, bits that can be written
    (0x0000, "ID", "RO", gen_stimulus.ID_VALUE, 0),
    (0x0004, "VERSION", "RO", 0x00010001, 0),
    (0x000C, "STATUS", "RO", 0x0000FF03, 0),
    (0x0010, "SCRATCH", "RW", 0, 0xFFFFFFFF),
    (0x0014, "ENCAP_IDLE_CYCLES", "RW", None, 0x00FFFFFF),
    (0x0018, "GAP_TIMER_CYCLES", "RW", None, 0x00FFFFFF),
    (0x0020, "PAUSE_ENABLE", "RW", 0xFF, 0xFF),
    (0x0028, "SA_ECC_CORRECTED", "RO", 0, 0),
    (0x002C, "SA_ECC_UNCORRECTED", "RO", 0, 0),
    (0x0030, "ENCAP_AGE_CYCLES", "RW", 0x0000EA60, 0x00FFFFFF),
    (0x0034, "CLOCK_GATE_ENABLE", "RW", 0, 0x1F),
    (0x0040, "DROP_ECC_CORRECTED", "RO", 0, 0),
    (0x0044, "DROP_ECC_UNCORRECTED", "RO", 0, 0),
]

TRACE_WORDS = [
    (0x8008, "PORT_ENABLE", 0x0000FFFF, 0x0000FFFF),
    (0x8010, "EVENT_ENABLE_LOW", 0xFFFFFFFF, 0xFFFFFFFF),
    (0x8014, "EVENT_ENABLE_HIGH", 0xFFFFFFFF, 0xFFFFFFFF),
    (0x8018, "START_TRIGGER", 0, 0xC0FFFFFF),
    (0x801C, "START_MASK", 0, 0x0000FFFF),
    (0x8020, "STOP_TRIGGER", 0, 0xC0FFFFFF),
    (0x8024, "STOP_MASK", 0, 0x0000FFFF),
    (0x8028, "PRE_TRIGGER_COUNT", 0, 0x007FFFFF),
    (0x802C, "POST_TRIGGER_COUNT", 0, 0x00FFFFFF),
    (0x8068, "COUNTER_TRIGGER_SA", 0, 0x000001FF),
    (0x806C, "COUNTER_TRIGGER_MASK", 0, 0xFFFFFFFF),
    (0x8070, "COUNTER_TRIGGER_THRESHOLD", 1, 0xFFFFFFFF),
] + [(0x8040 + 4 * n, "SA_ENABLE_%d" % n, 0xFFFFFFFF, 0xFFFFFFFF) for n in range(8)]

TRACE_READ_ONLY = [0x8004, 0x8030, 0x8034, 0x8038, 0x8060, 0x8064]

# Values that differ in every byte and in both halves
PATTERNS = (0xA5C3E10F, 0x5A3C1EF0)

UNMAPPED = [0x0001, 0x0003, 0x0048, 0x00FC, 0x0138, 0x02FC, 0x0300, 0x03FC, 0x0414, 0x045C,
            0x04B0, 0x0814, 0x081C, 0x1000, 0x3FFC, 0x8003, 0x803C, 0x8074, 0x8100, 0xBFFC,
            0xC002]

FREE_SAS = (200, 201, 202, 203)


def read_any(address):
    """A read whose value depends on timing: status only."""
    return "A2 %02X %02X" % (address >> 8, address & 0xFF)


def answer(address, status, value=0):
    return "A2 %02X %02X = %02X %02X %02X %02X %02X" % (
        address >> 8, address & 0xFF, status, (value >> 24) & 0xFF, (value >> 16) & 0xFF,
        (value >> 8) & 0xFF, value & 0xFF)


def write_status(address, value, status):
    return gen_stimulus.write(address, value)[:-2] + "%02X" % status


def host_protocol(directory):
    """Every register word written and read back over the bridge after the
    traffic, the distributed-RAM copies among them, with refused writes,
    unmapped addresses and an unknown command byte."""
    stimulus = Stimulus(directory, "--seed 70 --frames 20 --load 40 --sas 2 --rules 2")
    options = stimulus.config["options"]
    time = stimulus.duration() + options["idle_cycles"] + options["gap_cycles"] + 5000
    lines = []
    refused = 0

    # Global registers
    kept = {0x0014: options["idle_cycles"], 0x0018: options["gap_cycles"]}
    for address, name, access, value, bits in GLOBAL_WORDS:
        value = kept.get(address, value)
        lines.append(gen_stimulus.read(address, value))
        if access == "RO":
            lines.append(write_status(address, 0xFFFFFFFF, 0x01))
            lines.append(gen_stimulus.read(address, value))
            continue
        for pattern in PATTERNS:
            if address == 0x0034:
                pattern &= 0x1F
            lines.append(gen_stimulus.write(address, pattern))
            lines.append(gen_stimulus.read(address, pattern & bits))
        lines.append(gen_stimulus.write(address, value))
        lines.append(gen_stimulus.read(address, value))
    lines.append(write_status(0x0018, 0, 0x01))
    lines.append(gen_stimulus.read(0x0018, options["gap_cycles"]))
    lines.append(gen_stimulus.write(0x001C, 0))
    lines.append(gen_stimulus.read(0x001C, 0))
    lines.append(gen_stimulus.write(0x003C, FREE_SAS[3]))
    lines.append(gen_stimulus.read(0x003C, 0))
    lines.append(gen_stimulus.read(0x0008, 0))
    lines.append(read_any(0x0038))

    # Station addresses of the ports, and every counter refusing a write
    for port in range(8):
        base = 0x0100 + 0x40 * port
        station = gen_stimulus.inner_port_mac(port)
        for offset, value, bits in ((0x00, station & 0xFFFFFFFF, 0xFFFFFFFF),
                                    (0x04, station >> 32, 0xFFFF)):
            lines.append(gen_stimulus.read(base + offset, value))
            for pattern in PATTERNS:
                lines.append(gen_stimulus.write(base + offset, pattern ^ port))
                lines.append(gen_stimulus.read(base + offset, (pattern ^ port) & bits))
            lines.append(gen_stimulus.write(base + offset, value))
            lines.append(gen_stimulus.read(base + offset, value))
        for offset in range(0x08, 0x38, 4):
            lines.append(write_status(base + offset, 0x12345678, 0x01))

    # Tunnel addresses and default SA, and the counters refusing a write
    for tunnel, settings in enumerate(stimulus.config["tunnels"]):
        base = gen_stimulus.tunnel_register(tunnel, 0)
        default = 0 if settings["default_sa"] is None else 0x100 | settings["default_sa"]
        for offset, value, bits in ((0x00, settings["outer_next_hop"] & 0xFFFFFFFF, 0xFFFFFFFF),
                                    (0x04, settings["outer_next_hop"] >> 32, 0xFFFF),
                                    (0x08, settings["inner_peer"] & 0xFFFFFFFF, 0xFFFFFFFF),
                                    (0x0C, settings["inner_peer"] >> 32, 0xFFFF),
                                    (0x10, default, 0x1FF)):
            lines.append(gen_stimulus.read(base + offset, value))
            for pattern in PATTERNS:
                lines.append(gen_stimulus.write(base + offset, pattern ^ tunnel))
                lines.append(gen_stimulus.read(base + offset, (pattern ^ tunnel) & bits))
            lines.append(gen_stimulus.write(base + offset, value))
            lines.append(gen_stimulus.read(base + offset, value))
        for offset in gen_stimulus.TUNNEL_COUNTERS.values():
            lines.append(write_status(base + offset, 0x12345678, 0x01))

    # Rule staging: one copy serves every rule, and a read returns it
    # whatever the rule address. Word 0 is written for the last rule of
    # each tunnel, which no case here uses, so the commit is harmless.
    for tunnel in range(4):
        for rule in range(16):
            for word in (4, 3, 2, 1):
                value = (PATTERNS[word % 2] ^ (tunnel << 12 | rule << 4 | word)) & 0xFFFFFFFF
                lines.append(gen_stimulus.write(gen_stimulus.rule_register(tunnel, rule, word),
                                                value))
                lines.append(gen_stimulus.read(gen_stimulus.rule_register(tunnel, rule, word),
                                               value))
                other = gen_stimulus.rule_register(3 - tunnel, 15 - rule, word)
                lines.append(gen_stimulus.read(other, value))
            lines.append(answer(gen_stimulus.rule_register(tunnel, rule, 0) + 0x14, 0x02))
        lines.append(gen_stimulus.write(gen_stimulus.rule_register(tunnel, 15, 0), tunnel))
        lines.append(gen_stimulus.read(gen_stimulus.rule_register(0, 0, 0), tunnel))

    # SA context: every word of a free SA written and read in both halves
    free = FREE_SAS[0]
    for word in range(8):
        value = (PATTERNS[0] << 32 | PATTERNS[1]) ^ (word << 8)
        if word == 0:
            value = 2 << 60 | 0x00ABCDEF
        elif word == 2:
            value = 0x12345678 << 32 | 0xA5
        address = gen_stimulus.sa_register(free, word)
        lines.append(gen_stimulus.write(address, value & 0xFFFFFFFF))
        lines.append(gen_stimulus.write(address + 4, value >> 32))
        lines.append(gen_stimulus.read(address, value & 0xFFFFFFFF))
        lines.append(gen_stimulus.read(address + 4, value >> 32))

    # Refused SA writes, each counted in REFUSED_SA_WRITES
    encap = stimulus.config["encap_sas"][0]
    address = gen_stimulus.sa_register(encap["index"], 1)
    word = encap["source_ip"] << 32 | encap["destination_ip"]
    lines.append(gen_stimulus.write(address, 0x01020304))
    lines.append(write_status(address + 4, 0x05060708, 0x01))
    refused += 1
    lines.append(gen_stimulus.read(address, word & 0xFFFFFFFF))
    lines.append(gen_stimulus.read(address + 4, word >> 32))

    word0 = 1 << 63 | encap["tunnel"] << 60 | encap["spi"]
    address = gen_stimulus.sa_register(encap["index"], 0)
    lines.append(gen_stimulus.write(address, (encap["spi"] ^ 0x40000000) & 0xFFFFFFFF))
    lines.append(write_status(address + 4, (word0 >> 32) & ~(1 << 31), 0x01))
    refused += 1
    lines.append(gen_stimulus.read(address, word0 & 0xFFFFFFFF))

    for sa, direction, word2 in ((FREE_SAS[1], 0, 1 << 32 | 63),
                                 (FREE_SAS[2], 1, 0 << 36 | 1)):
        lines += [line + "" for line in gen_stimulus.write_sa_word(sa, 2, word2)]
        address = gen_stimulus.sa_register(sa, 0)
        lines.append(gen_stimulus.write(address, 0x00010000 | sa))
        lines.append(write_status(address + 4, 1 << 31 | direction << 30, 0x01))
        refused += 1
        lines.append(gen_stimulus.read(address, 0))
        lines.append(gen_stimulus.read(address + 4, 0))

    # An accepted enable. The SA stays enabled, because a disable would
    # trace a quiesce of an SA that the run setup does not hold.
    sa = FREE_SAS[3]
    lines += gen_stimulus.write_sa_word(sa, 2, 1 << 32 | 64)
    lines += gen_stimulus.write_sa_word(sa, 0, 1 << 63 | 0x00010000 | sa)
    lines.append(gen_stimulus.read(gen_stimulus.sa_register(sa, 0), 0x00010000 | sa))
    lines.append(gen_stimulus.read(gen_stimulus.sa_register(sa, 0) + 4, 1 << 31))
    lines.append(gen_stimulus.read(0x0024, refused))

    # Trace registers, with no ARM or CLEAR, which would empty the ring
    lines.append(gen_stimulus.read(0x8000, 1))
    lines.append(gen_stimulus.write(0x8000, 1))
    for address, name, value, bits in TRACE_WORDS:
        lines.append(gen_stimulus.read(address, value))
        for pattern in PATTERNS:
            if name.startswith("STOP") or name.startswith("START"):
                pattern &= 0x7FFFFFFF
            lines.append(gen_stimulus.write(address, pattern))
            lines.append(gen_stimulus.read(address, pattern & bits))
        lines.append(gen_stimulus.write(address, value))
        lines.append(gen_stimulus.read(address, value))
    for address in TRACE_READ_ONLY:
        lines.append(read_any(address))
        lines.append(write_status(address, 0, 0x01))

    # Drop counters of a free SA read zero and refuse a write
    for slot in (0, 15):
        address = 0xC000 + 64 * FREE_SAS[3] + 4 * slot
        lines.append(gen_stimulus.read(address, 0))
        lines.append(write_status(address, 0x12345678, 0x01))

    # Addresses outside the map, and an unknown command byte
    for address in UNMAPPED:
        lines.append(answer(address, 0x02))
        lines.append(write_status(address, 0x11223344, 0x02))
    lines.append("55 = FF")
    lines.append(gen_stimulus.read(gen_stimulus.ID, gen_stimulus.ID_VALUE))

    for line in lines:
        stimulus.command(time, line)
    stimulus.config["host_protocol_refused"] = refused
    stimulus.write()


CASES = {builder.__name__: builder for builder in (
    rx_reset_mid_frame, core_reset_mid_traffic, core_reset_first_cycle, board_reset_mid_traffic, main_pll_unlock,
    main_pll_receive_reset, bridge_pll_unlock, sdram_reset_mid_traffic, usb_reset_mid_command,
    usb_reset_first_cycle, counter_read_each_release, pause_obeyed, inner_pause_headroom, inner_pause_headroom_fast, counter_forwarding,
    core_reset_outer_overflow, core_reset_outer_pause,
    outer_rxc_loss_line_rate, outer_link_loss_line_rate, inner_rxc_loss_line_rate,
    inner_link_loss_line_rate, host_protocol)}


def build(name, directory):
    if name not in CASES:
        raise RuntimeError("no generated case %s" % name)
    CASES[name](directory)


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus of one reset or "
                                     "link-loss case.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output")
    arguments = parser.parse_args()
    build(arguments.case, arguments.output)


if __name__ == "__main__":
    main()
