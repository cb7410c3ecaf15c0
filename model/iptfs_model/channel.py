# ---------------------------------------------------------------------------
# channel.py  Outer channel script applied to frames
# ---------------------------------------------------------------------------

ACTIONS = ("pass", "drop", "dup", "corrupt", "hold")

# Idle time after which the benches send every held frame
HOLD_RELEASE_CYCLES = 20000

# An idle time this close to the release may fall on either side of it in a
# bench, because the frame times are taken from the capture to a cycle
RELEASE_MARGIN = 2


class Undecided(ValueError):
    pass


def parse_action(line):
    words = line.split()
    if not words or words[0] not in ACTIONS:
        raise ValueError("unknown channel action: %r" % line)
    if words[0] == "hold":
        if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
            raise ValueError("hold needs a count of 1 or more: %r" % line)
        return ("hold", int(words[1]))
    if len(words) != 1:
        raise ValueError("unexpected words after action: %r" % line)
    return (words[0], 0)


def apply(frames, actions, ends=None):
    """Arrival order of frames after the channel, as (index, frame, corrupt)
    tuples, where index is the frame's position in the sent order. With
    ends, the core cycle at which each frame left the port, every held frame
    also goes out once the port has sent nothing for HOLD_RELEASE_CYCLES."""
    arrivals = []
    held = []
    for index, frame in enumerate(frames):
        if ends is not None and index > 0 and held:
            idle = ends[index] - ends[index - 1]
            if abs(idle - HOLD_RELEASE_CYCLES) <= RELEASE_MARGIN:
                raise Undecided(
                    "frame %d left %d cycles after the one before, too close "
                    "to the hold release at %d to order" % (
                        index, idle, HOLD_RELEASE_CYCLES))
            if idle > HOLD_RELEASE_CYCLES:
                arrivals += [(source, frame_held, False)
                             for _, source, frame_held in held]
                held = []

        action, count = actions[index] if index < len(actions) else ("pass", 0)
        if action == "pass":
            arrivals.append((index, frame, False))
        elif action == "dup":
            arrivals.append((index, frame, False))
            arrivals.append((index, frame, False))
        elif action == "corrupt":
            arrivals.append((index, frame, True))
        elif action == "hold":
            held.append((index + count, index, frame))

        released = [entry for entry in held if entry[0] == index]
        held = [entry for entry in held if entry[0] != index]
        for _, source, frame_held in released:
            arrivals.append((source, frame_held, False))

    for _, source, frame_held in held:
        arrivals.append((source, frame_held, False))
    return arrivals
