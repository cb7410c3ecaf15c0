# ---------------------------------------------------------------------------
# merge.py  Trace merge queues and round robin, cycle by cycle
# ---------------------------------------------------------------------------

SOURCES = 13
CLASSIFIERS = range(0, 4)
ENCAP_LANES = range(4, 8)
DECAP_LANES = range(8, 12)
SA_CONTEXT = 12

# Queue entries per source in release 1.0
RELEASE_DEPTHS = (1,) * 4 + (2,) * 8 + (1,)


def run(arrivals, depths, cycles=None):
    """Runs the merge of trace_merge.v with record_ready always high.

    arrivals maps a source to the cycles in which it raises an event, at
    most one a cycle. Returns (lost, peak, busy): the events each source
    lost, the most entries each source held and the longest run of
    consecutive cycles in which a record was taken. A one-entry queue
    refuses an event in the cycle its entry is taken, as the RTL does, and a
    deeper queue accepts it."""
    events = [sorted(set(arrivals.get(source, ()))) for source in
              range(SOURCES)]
    if cycles is None:
        cycles = max((cycle for times in events for cycle in times),
                     default=0) + 14 * SOURCES * max(depths) + 64
    due = [set(times) for times in events]
    count = [0] * SOURCES
    lost = [0] * SOURCES
    peak = [0] * SOURCES
    grant = None
    last_grant = SOURCES - 1
    busy = 0
    longest_busy = 0

    for cycle in range(cycles):
        take = grant
        busy = busy + 1 if take is not None else 0
        longest_busy = max(longest_busy, busy)
        eligible = [source for source in range(SOURCES)
                    if count[source] and not (take == source
                                              and count[source] == 1)]
        order = list(range(last_grant + 1, SOURCES)) + \
            list(range(0, last_grant + 1))
        choice = next((source for source in order if source in eligible),
                      None)

        for source in range(SOURCES):
            taken = take == source
            if cycle in due[source]:
                room = count[source] == 0 if depths[source] == 1 else (
                    count[source] < depths[source] or taken)
                if room:
                    count[source] += 1
                else:
                    lost[source] += 1
            if taken:
                count[source] -= 1
            peak[source] = max(peak[source], count[source])

        grant = choice
        if choice is not None:
            last_grant = choice
    return lost, peak, longest_busy


def spaced(first, spacing, number):
    return [first + spacing * index for index in range(number)]


def serialize(*streams):
    """One event a cycle from several wanted streams of one unit, the first
    stream first, each event no earlier than it is wanted."""
    wanted = [sorted(stream) for stream in streams]
    position = [0] * len(wanted)
    cycles = []
    cycle = 0
    while any(position[index] < len(stream)
              for index, stream in enumerate(wanted)):
        for index, stream in enumerate(wanted):
            if position[index] < len(stream) \
                    and stream[position[index]] <= cycle:
                cycles.append(cycle)
                position[index] += 1
                break
        cycle += 1
    return cycles


# ---------------------------------------------------------------------------
# Event patterns of each source
# ---------------------------------------------------------------------------

# Least spacings, in core cycles, read from the RTL of release 1.0
FRAME_WORDS_SHORTEST = 8        # 60-byte inner frame, one word a cycle
CLOSE_CYCLES = 15               # six SA context operations of the closer
DISCARD_CYCLES = 1              # transmitter frees one queued payload a cycle
ENGINE_RUN_CYCLES = 4           # declare, advance and finish of one window run
DRAIN_STOP_CYCLES = 6           # stop to the next start and its first word
LINE_FRAME_CYCLES = 34          # minimum inner frame at line rate
OUTER_FRAME_CYCLES = 225        # 512-byte payload at line rate


def classifier_backlog(frames=64):
    """Frame records of a receive FIFO full of 64-byte frames that are not
    IP, which skip the rule search."""
    return spaced(0, FRAME_WORDS_SHORTEST, frames)


def encap_link_down(queued=16, opened=8, drops=20,
                    drop_spacing=LINE_FRAME_CYCLES):
    """Encap lane records after its outer link goes down: a discard (0x04)
    for every queued payload, a close (0x24) and then a discard for every
    open payload, and a drop (0x07) for every later packet."""
    closes = spaced(CLOSE_CYCLES, CLOSE_CYCLES, opened)
    discards = sorted(set(spaced(0, DISCARD_CYCLES, queued)
                          + [close + 3 for close in closes]))
    return serialize(closes, spaced(1, drop_spacing, drops), discards)


def decap_flush(sas=15):
    """Decap lane records of a flush of every SA that holds a payload, one
    window run each, and one packet lost per SA in the drain, which the
    lane writes first."""
    return serialize(spaced(2, DRAIN_STOP_CYCLES, sas),
                     spaced(0, ENGINE_RUN_CYCLES, sas))


def decap_refusal():
    """Frame record with status 0x18, event 0x12 and the window record of
    a refusal, two more window runs, and packets lost or dropped in the
    drain meanwhile."""
    return serialize(spaced(2, DRAIN_STOP_CYCLES, 4), [0, 1, 3, 7, 11])


def line_rate(source):
    """Background records of a source at line rate."""
    if source in CLASSIFIERS:
        return spaced(source, LINE_FRAME_CYCLES, 12)
    if source in ENCAP_LANES:
        return spaced(5 * source, 425, 2)
    if source in DECAP_LANES:
        return spaced(3 * source, OUTER_FRAME_CYCLES, 3)
    return []


def sa_context_stops():
    """Rekey records of four encap SAs that reach 0xFFFFFFFF in
    consecutive grants, one per encap lane."""
    return [0, 1, 2, 3]
