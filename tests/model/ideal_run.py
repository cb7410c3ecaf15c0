# ---------------------------------------------------------------------------
# ideal_run.py  Capture directory written from the model alone
# ---------------------------------------------------------------------------

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "top"))

import check_run  # noqa: E402
from iptfs_model import channel, decap, encap, trace  # noqa: E402
from iptfs_model.setup import RunSetup  # noqa: E402

START = 1000
ORIGIN_PS = 5000000


class Clock:
    def __init__(self):
        self.cycle = START

    def tick(self, cycles=1):
        self.cycle += cycles
        return self.cycle

    def ps(self):
        return ORIGIN_PS + self.cycle * check_run.CORE_PERIOD_PS


def write_capture(stimulus, capture):
    """Runs the stimulus through the model with ideal timing: every payload
    still open at the end closes on the idle timer, and the gap timer fires
    only when slots run short or at the end."""
    stimulus = pathlib.Path(stimulus)
    capture = pathlib.Path(capture)
    capture.mkdir(parents=True, exist_ok=True)
    config = json.loads((stimulus / "config.json").read_text())
    setup = RunSetup(config)
    clock = Clock()
    records = []
    tx = {port: [] for port in range(8)}
    counters = {}

    def emit(event, **fields):
        records.append(trace.record(event, timestamp=clock.tick(), **fields))

    for tunnel in range(4):
        settings = setup.tunnels[tunnel]

        # Classifier and encap
        classifier = setup.classifier(tunnel)
        lane = encap.EncapLane(setup.encap_sas(),
                               settings["outer_source_mac"],
                               settings["outer_next_hop"])
        statuses = []
        for frame, errored, abort in check_run.parse_inner(
                stimulus / ("inner%d.txt" % tunnel)):
            if check_run.control_frame(frame):
                continue
            result = classifier.classify(frame, errored, abort)
            length = len(frame) if abort is None else abort
            emit(trace.EVENT_FRAME_RECEIVED, status=result.status,
                 port=tunnel, length=length, known=result.known)
            statuses.append(result.status)
            if result.passed:
                data = result.packet
                if abort is not None:
                    data = data[:abort - 14]
                for event in lane.packet(result.sa, data,
                                         result.status != 0x00,
                                         result.length
                                         or len(result.packet)):
                    if isinstance(event, encap.PacketDrop):
                        emit(trace.EVENT_PACKET_DROPPED, status=event.reason,
                             sa=event.sa, port=tunnel + 4,
                             length=event.length)
                        continue
                    emit(trace.EVENT_PAYLOAD_CLOSED, status=event.reason,
                         sa=event.sa, port=tunnel + 4,
                         sequence=event.sequence or 0, length=event.length)
        for sa in sorted(lane.open):
            close = lane.close(sa, trace.CLOSE_IDLE)
            emit(trace.EVENT_PAYLOAD_CLOSED, status=close.reason, sa=sa,
                 port=tunnel + 4, sequence=close.sequence or 0,
                 length=close.length)
        for sa in lane.rekeys:
            emit(trace.EVENT_REKEY_NEEDED, sa=sa, port=tunnel + 4,
                 status=trace.STATUS_SA_STOPPED, sequence=0xFFFFFFFF)

        sent = lane.frames()
        for frame in sent:
            tx[tunnel + 4].append((clock.ps(), frame))
            clock.tick(900)

        # Channel and decap
        actions = check_run.parse_channel(stimulus /
                                          ("channel%d.txt" % tunnel))
        decap_lane = decap.DecapLane(tunnel, setup.decap_sas(),
                                     settings["inner_source_mac"],
                                     settings["inner_peer"])
        outcomes = []

        def declare(index):
            state = decap_lane.sa_state(index)
            head = state.head
            above = [sequence for sequence in state.held if sequence > head]
            count = (min(above) if above else head + 1) - head
            assert decap_lane.gap(index, head, count) is None
            emit(trace.EVENT_GAP_DECLARED, sa=index, sequence=head,
                 length=count)

        def waiting():
            return [index for index, state in decap_lane.state.items()
                    if state.waiting() and state.head < decap.HEAD_LIMIT]

        for _, frame, corrupt in channel.apply(sent, actions):
            while decap_lane.held_lower_bound() >= decap.SLOTS - 2:
                declare(waiting()[0])
            moves_before = {index: len(state.moves)
                            for index, state in decap_lane.state.items()}
            outcome = decap_lane.receive(frame, corrupt)
            assert outcome.violation is None
            outcomes.append(outcome.status)
            state = decap_lane.state.get(outcome.sa)
            if state is not None and len(state.moves) > moves_before.get(
                    outcome.sa, 0):
                first, count = state.moves[-1]
                emit(trace.EVENT_WINDOW_MOVED, sa=outcome.sa,
                     sequence=first, length=count)
            emit(trace.EVENT_FRAME_RECEIVED, status=outcome.status,
                 port=tunnel + 4, sa=outcome.sa or 0,
                 sequence=int.from_bytes(frame[38:42], "big"),
                 length=len(frame), known=outcome.known)
        while waiting():
            declare(waiting()[0])

        indices = setup.decap_of_tunnel(tunnel)
        for index in indices:
            for start, length in decap_lane.sa_state(index).lost_packets:
                emit(trace.EVENT_PACKET_LOST, sa=index, sequence=start,
                     length=length)
        queues = {index: list(decap_lane.frames(index)) for index in indices}
        while any(queues.values()):
            for index in indices:
                if queues[index]:
                    tx[tunnel].append((clock.ps(), queues[index].pop(0)))
                    clock.tick(700)

        # Counters
        for name, code in (("INNER_FORWARDED", 0x00), ("INNER_ERRORED", 0x01),
                           ("INNER_NOT_IP", 0x02), ("INNER_MALFORMED", 0x03),
                           ("INNER_NO_RULE", 0x04),
                           ("INNER_SA_REFUSED", 0x05)):
            counters["t%d.%s" % (tunnel, name)] = statuses.count(code)
        for name, code in (("KEPT", 0x10), ("KEPT_BEYOND", 0x11),
                           ("LATE", 0x12), ("DUPLICATE", 0x13),
                           ("REPLAY", 0x14), ("ERRORED", 0x15)):
            counters["t%d.DECAP_%s" % (tunnel, name)] = outcomes.count(code)
        for name, code in (("MALFORMED", 0x16), ("SA_MISMATCH", 0x17),
                           ("EXHAUSTED", 0x18), ("SEQUENCE_ZERO", 0x19)):
            counters["t%d.DECAP_%s" % (tunnel, name)] = outcomes.count(code)
        for name, code in (("FULL", 0x20), ("IDLE", 0x21), ("EVICTED", 0x22),
                           ("ROLLBACK", 0x26)):
            counters["t%d.ENCAP_CLOSED_%s" % (tunnel, name)] = sum(
                1 for close in lane.closes if close.reason == code)
        counters["t%d.ENCAP_PACKETS" % tunnel] = sum(
            lane.packets_packed.values())
        for name, code in (("STOPPED_DROPS", trace.STATUS_SA_STOPPED),
                           ("ROLLBACKS", trace.STATUS_INNER_ERROR)):
            counters["t%d.ENCAP_%s" % (tunnel, name)] = sum(
                1 for drop in lane.drops if drop.reason == code)
        counters["t%d.DECAP_SLOTS_IN_USE" % tunnel] = \
            decap_lane.held_lower_bound()
        for index in indices:
            statistics = decap_lane.statistics(index)
            for word, high, low in ((3, "kept", "sent"),
                                    (4, "payloads_lost", "late"),
                                    (5, "duplicate", "replay"),
                                    (6, "exhausted", "packets_lost")):
                counters["sa%d.w%d.high" % (index, word)] = getattr(
                    statistics, high)
                counters["sa%d.w%d.low" % (index, word)] = getattr(
                    statistics, low)
            for name, key in (("PACKETS_SENT", "sent"),
                              ("PACKETS_LOST", "packets_lost"),
                              ("PAYLOADS_LOST", "payloads_lost")):
                name = "t%d.DECAP_%s" % (tunnel, name)
                counters[name] = counters.get(name, 0) + getattr(statistics,
                                                                 key)

    # Files
    for port in range(8):
        (capture / ("tx%d.txt" % port)).write_text("".join(
            "%d %s\n" % (time, frame.hex()) for time, frame in tx[port]))
    (capture / "trace.txt").write_text("".join(
        record.to_hex() + "\n" for record in records))
    readback = check_run.parse_pairs(stimulus / "readback.txt")
    (capture / "counters.txt").write_text("".join(
        "%s 0x%08x\n" % (name, counters.get(name, 0)) for name in readback))
    (capture / "pause.txt").write_text("".join("%d 0\n" % port
                                               for port in range(8)))
    log = []
    for time, command, expected in check_run.parse_host(stimulus /
                                                        "host.txt"):
        answer = expected if expected is not None else [0x00]
        log.append("@%d %s = %s" % (
            time or 0, " ".join("%02X" % byte for byte in command),
            " ".join("%02X" % byte for byte in answer)))
    (capture / "host_log.txt").write_text("\n".join(log) + "\n")
    (capture / "run.txt").write_text(
        "origin_ps %d\nstart %d\nend %d\nstatus complete\n" % (
            ORIGIN_PS, START, clock.cycle - START))
