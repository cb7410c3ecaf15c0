# ---------------------------------------------------------------------------
# readback_list.py  Every counter of the register map for readback.txt
# ---------------------------------------------------------------------------

import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drop_checks  # noqa: E402
import gen_stimulus  # noqa: E402

PORTS = 8
TUNNELS = 4

PORT_COUNTERS = {
    "RX_FRAMES": 0x08, "RX_OCTETS": 0x0C, "RX_FCS_ERRORS": 0x10,
    "RX_LENGTH_ERRORS": 0x14, "RX_OVERFLOW_DROPS": 0x18, "RX_ABORTED": 0x1C,
    "TX_FRAMES": 0x20, "TX_OCTETS": 0x24, "TX_UNDERRUNS": 0x28,
    "TX_DROPPED": 0x2C, "PAUSE_SENT": 0x30, "PAUSE_RECEIVED": 0x34,
}

LANE_COUNTERS = dict(gen_stimulus.TUNNEL_COUNTERS, **{
    "ENCAP_ECC_CORRECTED": 0x9C, "ENCAP_ECC_UNCORRECTED": 0xA0,
    "ENCAP_CLOSED_AGE": 0xA4, "DECAP_ECC_CORRECTED": 0xF8,
    "DECAP_ECC_UNCORRECTED": 0xFC,
})

GLOBAL_COUNTERS = {
    "REFUSED_SA_WRITES": 0x0024, "SA_ECC_CORRECTED": 0x0028,
    "SA_ECC_UNCORRECTED": 0x002C, "DROP_ECC_CORRECTED": 0x0040,
    "DROP_ECC_UNCORRECTED": 0x0044,
}

TRACE_COUNTERS = {
    "RECORDS_WRITTEN": 0x8030, "RECORDS_LOST": 0x8034, "MERGE_LOST": 0x8038,
}

# Counter words of the SA context entry
ENCAP_WORDS = (3, 4, 5)
DECAP_WORDS = (3, 4, 5, 6, 7)


def port_register(port, offset):
    return 0x0100 + 0x40 * port + offset


def lines(config):
    result = []
    for port in range(PORTS):
        for name, offset in PORT_COUNTERS.items():
            result.append(("p%d.%s" % (port, name), port_register(port, offset)))
    for tunnel in range(TUNNELS):
        for name, offset in LANE_COUNTERS.items():
            result.append(("t%d.%s" % (tunnel, name),
                           gen_stimulus.tunnel_register(tunnel, offset)))
    for name, address in GLOBAL_COUNTERS.items():
        result.append(("g.%s" % name, address))
    for name, address in TRACE_COUNTERS.items():
        result.append(("trace.%s" % name, address))
    for entries, words in ((config.get("encap_sas", []), ENCAP_WORDS),
                           (config.get("decap_sas", []), DECAP_WORDS)):
        for entry in entries:
            for word in words:
                address = gen_stimulus.sa_register(entry["index"], word)
                # The low half is read first, because its read latches the
                # high half
                result.append(("sa%d.w%d.low" % (entry["index"], word), address))
                result.append(("sa%d.w%d.high" % (entry["index"], word), address + 4))
    # Drop-reason counters of every SA, whether set up or not
    for sa in range(drop_checks.SAS):
        for slot in range(drop_checks.SLOTS):
            result.append((drop_checks.drop_name(sa, slot), drop_checks.drop_address(sa, slot)))
    return result


def complete(directory):
    """Adds every counter that readback.txt of a stimulus does not read."""
    directory = pathlib.Path(directory)
    path = directory / "readback.txt"
    try:
        config = json.loads((directory / "config.json").read_text())
    except (OSError, ValueError):
        return
    text = path.read_text() if path.is_file() else ""
    present = {line.split("#", 1)[0].split()[0] for line in text.splitlines()
               if line.split("#", 1)[0].strip()}
    added = ["%s %04x" % (name, address) for name, address in lines(config)
             if name not in present]
    if text and not text.endswith("\n"):
        text += "\n"
    path.write_text(text + "".join(line + "\n" for line in added))
