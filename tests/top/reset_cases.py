#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_cases.py  Stimulus of the reset, PLL, PAUSE and link-loss cases
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
sys.path.insert(0, str(ROOT / "tests" / "top"))

import gen_stimulus  # noqa: E402

BYTE_CYCLES = gen_stimulus.BYTE_TIME_CYCLES
PREAMBLE_BYTES = 8
FCS_BYTES = 4

ENCAP_IDLE_RESET = 0x0000C350
GAP_TIMER_RESET = 0x000186A0
PAUSE_ENABLE = 0x0020
SCRATCH = 0x0010

# The SA context clear takes 2,048 cycles after a core release, and the
# release itself comes about 150 cycles after the write
CLEAR_WAIT = 2600
RESETUP_WAIT = 2700
TRAFFIC_BREAK = 12000

RESET_BITS = {"core": 1 << 0, "tx": 1 << 1, "sdram": 1 << 2, "usb": 1 << 3}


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
    stimulus = Stimulus(directory, "--seed 42 --frames 70 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.soft_reset(time, "core")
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
    stimulus = Stimulus(directory, "--seed 43 --frames 70 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.clock_event(time, "reset pin 50", dict(kind="board_reset", length=50))
    stimulus.core_epoch("board", time)
    stimulus.write()


def main_pll_unlock(directory, receive_reset=False):
    stimulus = Stimulus(directory, "--seed 44 --frames 70 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.clock_event(time, "pll main 400", dict(kind="pll", pll="main", length=400))
    stimulus.core_epoch("main_pll", time)
    stimulus.config["require_receive_reset"] = receive_reset
    stimulus.write()


def main_pll_receive_reset(directory):
    main_pll_unlock(directory, receive_reset=True)


def bridge_pll_unlock(directory):
    stimulus = Stimulus(directory, "--seed 45 --frames 50 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.clock_event(time, "pll bridge 400", dict(kind="pll", pll="bridge", length=400))

    # Sent during the loss, so it waits in the chip until the release
    stimulus.command(time + 10, gen_stimulus.read(gen_stimulus.ID, gen_stimulus.ID_VALUE))
    stimulus.kept_values(time + 10)
    stimulus.write()


def sdram_reset_mid_traffic(directory):
    stimulus = Stimulus(directory, "--seed 46 --frames 60 " + BASE)
    stimulus.soft_reset(int(stimulus.duration() * 0.4), "sdram")
    stimulus.readback.append("trace.RECORDS_WRITTEN 8030")
    stimulus.readback.append("trace.RECORDS_LOST 8034")
    stimulus.config["trace_accounting"] = True
    stimulus.write()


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
    stimulus = Stimulus(directory, "--seed 49 --frames 50 " + BASE)
    time = int(stimulus.duration() * 0.4)
    stimulus.command(time, gen_stimulus.write(SCRATCH, 0x5A5A1234))
    stimulus.soft_reset(time, "usb")

    # The reset asserts about 30 cycles after the write and lasts about 80,
    # so this read waits in the chip for the first usb_clk cycle after it
    stimulus.command(time + 60, gen_stimulus.read(SCRATCH, 0x5A5A1234))
    stimulus.kept_values(time + 60)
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


def inner_pause_headroom(directory):
    """Sixteen SAs of tunnel 0 in turn with 64-byte frames at line rate:
    every packet evicts a payload, so the outer port cannot keep up, the
    encap buffers fill and inner port 0 must send PAUSE. The PHY obeys it
    after the frame it is sending, and no frame may overflow the FIFO."""
    stimulus = Stimulus(directory, "--seed 56 --frames 400 --load 100 --minimum 64 "
                        "--maximum 64 --sas 16 --rules 16 --round-robin --allow-pause "
                        "--idle-cycles 3000")
    stimulus.config["pause_sent"] = [0]
    for port in range(4):
        stimulus.expect_register("p%d.RX_OVERFLOW_DROPS" % port,
                                 port_register(port, 0x18), 0)
    stimulus.write()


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


CASES = {builder.__name__: builder for builder in (
    rx_reset_mid_frame, core_reset_mid_traffic, core_reset_first_cycle, board_reset_mid_traffic, main_pll_unlock,
    main_pll_receive_reset, bridge_pll_unlock, sdram_reset_mid_traffic, usb_reset_mid_command,
    usb_reset_first_cycle, pause_obeyed, inner_pause_headroom,
    outer_rxc_loss_line_rate, outer_link_loss_line_rate, inner_rxc_loss_line_rate,
    inner_link_loss_line_rate)}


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
