// ---------------------------------------------------------------------------
// tb_subsystem.cpp  Port, channel and host models around the subsystem
// ---------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "Vtb_subsystem.h"
#include "verilated.h"

// ===========================================================================
// Constants
// ===========================================================================

static const int PORTS   = 8;
static const int TUNNELS = 4;

// Line time is counted in units of 1/2,000,000 byte, so that one core cycle
// of 20 ns is 5,000,000 units at 125 MB/s and a ppm offset stays exact.
static const int64_t BYTE_UNITS       = 2000000;
static const int64_t CYCLE_UNITS      = 5000000;
static const int64_t CORE_PERIOD_PS   = 20000;

static const int     PREAMBLE_BYTES   = 8;
static const int     FCS_BYTES        = 4;
static const int     MINIMUM_GAP      = 12;
static const int     MINIMUM_FRAME    = 60;
static const int     TX_FIFO_BYTES    = 2048;
static const int     TX_START_BYTES   = 128;
static const int     INNER_FIFO_BYTES = 4096;
static const int     OUTER_FIFO_BYTES = 2048;
static const int     INNER_XOFF_BYTES = 496;
static const int     OUTER_XOFF_BYTES = 1024;
static const int64_t IDLE_CYCLES      = 20000;
static const int64_t HOLD_CYCLES      = 20000;
static const int     RESET_CYCLES     = 40;
static const int     BRIDGE_CYCLES    = 8;
static const int     STORE_CLEAR      = 2;
static const uint16_t SOFT_RESET      = 0x0008;
static const uint16_t ENCAP_IDLE      = 0x0014;
static const uint16_t GAP_TIMER       = 0x0018;
static const uint16_t GATE_STATUS     = 0x0038;
static const int      GATES           = 6;
static const int64_t IDLE_RESET_VALUE = 50000;
static const int64_t GAP_RESET_VALUE  = 25000;

// Port counter order of the port bridge
enum {
    RX_FRAMES, RX_OCTETS, RX_FCS_ERRORS, RX_LENGTH_ERRORS, RX_OVERFLOW_DROPS,
    RX_ABORTED, TX_FRAMES, TX_OCTETS, TX_UNDERRUNS, TX_DROPPED, PAUSE_SENT,
    PAUSE_RECEIVED, COUNTERS
};

static int64_t cycle = 0;

static void fail(const std::string &message)
{
    fprintf(stderr, "tb_subsystem: %s\n", message.c_str());
    exit(2);
}

// ===========================================================================
// File parsing
// ===========================================================================

static std::vector<std::string> file_lines(const std::string &path, bool required = true)
{
    std::vector<std::string> result;
    std::ifstream input(path);
    if (!input) {
        if (required)
            fail("cannot read " + path);
        return result;
    }
    std::string line;
    while (std::getline(input, line)) {
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        size_t first = line.find_first_not_of(" \t\r");
        if (first == std::string::npos)
            continue;
        size_t last = line.find_last_not_of(" \t\r");
        result.push_back(line.substr(first, last - first + 1));
    }
    return result;
}

static std::vector<std::string> words_of(const std::string &line)
{
    std::istringstream stream(line);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

static std::vector<uint8_t> hex_bytes(const std::string &text, const std::string &where)
{
    if (text.size() % 2)
        fail(where + ": odd number of hex digits");
    std::vector<uint8_t> bytes;
    for (size_t index = 0; index < text.size(); index += 2) {
        char pair[3] = {text[index], text[index + 1], 0};
        char *end;
        long value = strtol(pair, &end, 16);
        if (*end)
            fail(where + ": bad hex digits");
        bytes.push_back((uint8_t)value);
    }
    return bytes;
}

static int64_t number(const std::string &text, const std::string &where, int base = 10)
{
    char *end;
    long long value = strtoll(text.c_str(), &end, base);
    if (text.empty() || *end)
        fail(where + ": bad number " + text);
    return value;
}

// ===========================================================================
// Receive port: line, MAC and receive FIFO
// ===========================================================================

struct Word {
    uint64_t data;
    bool     last;
    int      bytes;
    bool     error;
};

struct RxFrame {
    std::vector<uint8_t> data;
    int                  gap;
    bool                 bad_fcs;
    int                  abort;

    bool pause() const { return data.size() >= 14 && data[12] == 0x88 && data[13] == 0x08; }
};

enum LineState { LINE_IDLE, LINE_GAP, LINE_PREAMBLE, LINE_DATA, LINE_FCS };

struct RxPort {
    int     port;
    bool    inner;
    int64_t rate = CYCLE_UNITS;
    int64_t credit = 0;

    std::deque<RxFrame> source;
    bool    clock_running = true;
    bool    link = true;

    LineState state = LINE_IDLE;
    int       remaining = 0;
    RxFrame   current;
    size_t    position = 0;
    bool      cut = false;
    bool      stream_open = false;
    bool      overflowed = false;

    std::deque<uint8_t> delay;
    std::vector<uint8_t> assembly;
    bool                 assembly_full = false;
    std::deque<Word>     fifo;
    int                  capacity;
    int                  xoff_bytes;
    bool                 xoff = false;
    uint32_t             *counters;
    int64_t              discarded = 0;

    bool link_up() const { return link && clock_running; }

    int fifo_bytes() const { return 8 * (int)fifo.size(); }

    void push_word(const Word &word)
    {
        if (overflowed)
            return;
        if (fifo_bytes() + 8 > capacity) {
            overflowed = true;
            fprintf(stderr, "tb_subsystem: cycle %lld port %d receive FIFO overflow\n",
                    (long long)cycle, port);
            return;
        }
        fifo.push_back(word);
        stream_open = !word.last;
    }

    void push_full_word()
    {
        uint64_t data = 0;
        for (int index = 0; index < 8; index++)
            data = data << 8 | assembly[index];
        push_word(Word{data, false, 0, false});
        assembly.clear();
    }

    void take_byte(uint8_t value)
    {
        if (assembly.size() == 8)
            push_full_word();
        assembly.push_back(value);
    }

    void end_frame(bool error)
    {
        while (!delay.empty()) {
            take_byte(delay.front());
            delay.pop_front();
        }
        if (overflowed) {
            // The FIFO cut the frame, so it ends with an empty errored word
            overflowed = false;
            if (stream_open)
                push_word(Word{0, true, 0, true});
            counters[RX_OVERFLOW_DROPS]++;
        } else {
            int count = (int)assembly.size();
            uint64_t data = 0;
            for (int index = 0; index < 8; index++)
                data = data << 8 | (index < count ? assembly[index] : 0);
            push_word(Word{data, true, count & 7, error});
            if (error)
                counters[RX_FCS_ERRORS]++;
            else {
                counters[RX_FRAMES]++;
                counters[RX_OCTETS] += (uint32_t)(position + FCS_BYTES);
            }
        }
        assembly.clear();
    }

    // Ends a frame cut by a lost clock or a reset of the receiving side
    void abort_frame(bool core_side_alive)
    {
        bool running = state == LINE_PREAMBLE || state == LINE_DATA || state == LINE_FCS;
        delay.clear();
        assembly.clear();
        if (running && !cut) {
            if (core_side_alive && stream_open && !overflowed)
                push_word(Word{0, true, 0, true});
            if (core_side_alive && (stream_open || position > 0))
                counters[RX_ABORTED]++;
            fprintf(stderr, "tb_subsystem: cycle %lld port %d frame cut after %zu bytes\n",
                    (long long)cycle, port, position);
        }
        overflowed = false;
        if (running) {
            state = LINE_IDLE;
            remaining = 0;
        }
        cut = false;
    }

    bool start_frame()
    {
        while (!source.empty()) {
            if (!link_up() && !inner) {
                // A frame delivered onto a downed outer link is lost
                source.pop_front();
                discarded++;
                continue;
            }
            if (!link_up())
                return false;
            current = source.front();
            source.pop_front();
            position = 0;
            // The MAC takes a PAUSE frame itself, and the bench never obeys it
            cut = current.pause();
            if (cut)
                counters[PAUSE_RECEIVED]++;
            state = LINE_GAP;
            remaining = current.gap;
            return true;
        }
        return false;
    }

    // One byte time on the wire; false when the line is idle
    bool step_byte()
    {
        switch (state) {
        case LINE_IDLE:
            if (!start_frame())
                return false;
            return step_byte();
        case LINE_GAP:
            if (remaining > 0) {
                remaining--;
                return true;
            }
            state = LINE_PREAMBLE;
            remaining = PREAMBLE_BYTES;
            return step_byte();
        case LINE_PREAMBLE:
            if (--remaining == 0)
                state = LINE_DATA;
            return true;
        case LINE_DATA:
            if (!cut) {
                delay.push_back(current.data[position]);
                if (delay.size() > FCS_BYTES) {
                    take_byte(delay.front());
                    delay.pop_front();
                }
            }
            position++;
            if (!cut && current.abort >= 0 && (int)position == current.abort) {
                end_frame(true);
                cut = true;
            }
            if (position == current.data.size()) {
                state = LINE_FCS;
                remaining = FCS_BYTES;
            }
            return true;
        case LINE_FCS:
            if (--remaining == 0) {
                if (!cut)
                    end_frame(current.bad_fcs);
                cut = false;
                state = LINE_IDLE;
            }
            return true;
        }
        return false;
    }

    // Advances the line by one core cycle; true when a byte moved
    bool step_cycle()
    {
        if (!clock_running) {
            credit = 0;
            if (!inner) {
                discarded += source.size();
                source.clear();
            }
            return false;
        }
        credit += rate;
        bool active = false;
        while (credit >= BYTE_UNITS) {
            if (!step_byte()) {
                // An idle line banks no time
                credit = 0;
                break;
            }
            credit -= BYTE_UNITS;
            active = true;
        }
        return active || state != LINE_IDLE;
    }

    bool idle() const
    {
        return state == LINE_IDLE && source.empty() && fifo.empty();
    }

    // PAUSE that the bridge would send at this FIFO level
    void watch_level(bool enabled)
    {
        bool above = fifo_bytes() > xoff_bytes;
        if (above && !xoff && enabled) {
            counters[PAUSE_SENT]++;
            fprintf(stderr, "tb_subsystem: cycle %lld port %d would send PAUSE (%d bytes held)\n",
                    (long long)cycle, port, fifo_bytes());
        }
        xoff = above;
    }
};

// ===========================================================================
// Transmit port: transmit FIFO and MAC
// ===========================================================================

struct TxFrame {
    std::vector<uint8_t> data;
    size_t               taken = 0;
    bool                 complete = false;
    bool                 error = false;
    bool                 discard = false;
};

struct Channel;

struct TxPort {
    int     port;
    int64_t credit = 0;
    std::deque<TxFrame> frames;
    int     fifo_bytes = 0;

    LineState state = LINE_IDLE;
    int       remaining = 0;
    int64_t   start_cycle = 0;
    bool      underrun = false;
    std::vector<uint8_t> sent;
    FILE     *capture = nullptr;
    Channel  *channel = nullptr;
    uint32_t *counters;

    bool ready() const { return fifo_bytes + 8 <= TX_FIFO_BYTES; }

    void push_word(uint64_t data, bool last, int bytes, bool error)
    {
        if (frames.empty() || frames.back().complete)
            frames.push_back(TxFrame());
        TxFrame &frame = frames.back();
        int count = last && bytes ? bytes : 8;
        if (!frame.discard) {
            for (int index = 0; index < count; index++)
                frame.data.push_back((uint8_t)(data >> (56 - 8 * index)));
            fifo_bytes += count;
        }
        if (last) {
            frame.complete = true;
            frame.error = error;
        }
        // A frame already cut by an underrun is thrown away as it arrives
        if (frame.discard && frame.complete && &frame == &frames.front())
            frames.pop_front();
    }

    void finish_frame();

    bool step_byte()
    {
        switch (state) {
        case LINE_IDLE: {
            if (frames.empty())
                return false;
            TxFrame &front = frames.front();
            if (front.discard) {
                if (!front.complete)
                    return false;
                frames.pop_front();
                return step_byte();
            }
            if (!front.complete && front.data.size() < (size_t)TX_START_BYTES)
                return false;
            start_cycle = cycle;
            sent.clear();
            underrun = false;
            state = LINE_PREAMBLE;
            remaining = PREAMBLE_BYTES;
            return step_byte();
        }
        case LINE_PREAMBLE:
            if (--remaining == 0)
                state = LINE_DATA;
            return true;
        case LINE_DATA: {
            TxFrame &front = frames.front();
            if (front.taken < front.data.size()) {
                sent.push_back(front.data[front.taken++]);
                fifo_bytes--;
                return true;
            }
            if (!front.complete) {
                underrun = true;
                fprintf(stderr, "tb_subsystem: cycle %lld port %d transmit underrun\n",
                        (long long)cycle, port);
            } else if (sent.size() < (size_t)MINIMUM_FRAME) {
                sent.push_back(0);
                return true;
            }
            state = LINE_FCS;
            remaining = FCS_BYTES;
            return true;
        }
        case LINE_FCS:
            if (--remaining == 0) {
                finish_frame();
                state = LINE_GAP;
                remaining = MINIMUM_GAP;
            }
            return true;
        case LINE_GAP:
            if (--remaining == 0)
                state = LINE_IDLE;
            return true;
        }
        return false;
    }

    bool step_cycle()
    {
        credit += CYCLE_UNITS;
        bool active = false;
        while (credit >= BYTE_UNITS) {
            if (!step_byte()) {
                credit = 0;
                break;
            }
            credit -= BYTE_UNITS;
            active = true;
        }
        return active || state != LINE_IDLE;
    }

    bool idle() const { return state == LINE_IDLE && frames.empty(); }

    // Core-side reset: the open frame is ended on the wire with a bad FCS
    void core_reset()
    {
        if (state == LINE_DATA) {
            underrun = true;
            frames.front().complete = true;
            frames.front().data.resize(frames.front().taken);
        }
        while (frames.size() > (state == LINE_DATA ? 1u : 0u))
            frames.pop_back();
        fifo_bytes = 0;
    }
};

// ===========================================================================
// Channel of one tunnel
// ===========================================================================

struct Channel {
    int     tunnel;
    RxPort *receiver;
    std::vector<std::pair<std::string, int>> actions;
    size_t  index = 0;
    int64_t last_sent = 0;

    // Inner length rewrites from lengths.txt: sequence number, packet start
    // counted from the block offset, new IP length
    struct Rewrite {
        uint32_t sequence;
        int      start;
        int      length;
        bool     done;
    };
    std::vector<Rewrite> rewrites;

    // The FCS is modelled as a flag, so a rewritten frame stays valid
    void rewrite(std::vector<uint8_t> &data)
    {
        if (data.size() < 46 || data[23] != 50)
            return;
        uint32_t sequence = (uint32_t)data[38] << 24 | data[39] << 16 | data[40] << 8 | data[41];
        for (auto &entry : rewrites) {
            if (entry.done || entry.sequence != sequence)
                continue;
            entry.done = true;
            int total = data[16] << 8 | data[17];
            int end = total - 36;
            int position = data[44] << 8 | data[45];
            int number = 0;
            while (position + 6 <= end && (data[46 + position] >> 4) != 0) {
                uint8_t *block = &data[46 + position];
                bool ipv6 = (block[0] >> 4) == 6;
                uint8_t *field = ipv6 ? block + 4 : block + 2;
                int length = (field[0] << 8 | field[1]) + (ipv6 ? 40 : 0);
                if (number == entry.start) {
                    int stored = entry.length - (ipv6 ? 40 : 0);
                    field[0] = (uint8_t)(stored >> 8);
                    field[1] = (uint8_t)stored;
                    printf("outer_length tunnel %d: sa %d sequence %u start %d length %d to %d\n",
                           tunnel, data[37], sequence, position, length, entry.length);
                    break;
                }
                position += length;
                number++;
            }
        }
    }

    struct Held {
        size_t               release;
        std::vector<uint8_t> data;
        bool                 error;
    };
    std::vector<Held> held;

    void deliver(const std::vector<uint8_t> &data, bool error)
    {
        receiver->source.push_back(RxFrame{data, MINIMUM_GAP, error, -1});
    }

    void frame_sent(const std::vector<uint8_t> &sent, bool error)
    {
        std::vector<uint8_t> data = sent;
        rewrite(data);
        size_t number = index++;
        last_sent = cycle;
        std::string action = "pass";
        int count = 0;
        if (number < actions.size()) {
            action = actions[number].first;
            count = actions[number].second;
        }
        if (action == "pass")
            deliver(data, error);
        else if (action == "dup") {
            deliver(data, error);
            deliver(data, error);
        } else if (action == "corrupt")
            deliver(data, true);
        else if (action == "hold")
            held.push_back(Held{number + count, data, error});

        std::vector<Held> waiting;
        for (auto &entry : held) {
            if (entry.release == number)
                deliver(entry.data, entry.error);
            else
                waiting.push_back(entry);
        }
        held.swap(waiting);
    }

    void step()
    {
        if (!held.empty() && cycle - last_sent >= HOLD_CYCLES) {
            for (auto &entry : held)
                deliver(entry.data, entry.error);
            held.clear();
        }
    }
};

void TxPort::finish_frame()
{
    TxFrame &front = frames.front();
    bool errored = underrun || front.error;
    std::string hex;
    char pair[3];
    for (uint8_t value : sent) {
        snprintf(pair, sizeof pair, "%02x", value);
        hex += pair;
    }
    fprintf(capture, "%lld %s%s\n", (long long)(start_cycle * CORE_PERIOD_PS), hex.c_str(),
            errored ? " E" : "");
    if (errored)
        counters[TX_UNDERRUNS]++;
    else {
        counters[TX_FRAMES]++;
        counters[TX_OCTETS] += (uint32_t)(sent.size() + FCS_BYTES);
    }
    if (channel)
        channel->frame_sent(sent, errored);

    if (front.complete)
        frames.pop_front();
    else {
        // The rest of an underrun frame is dropped as it arrives
        fifo_bytes -= (int)(front.data.size() - front.taken);
        front.data.clear();
        front.taken = 0;
        front.discard = true;
    }
}

// ===========================================================================
// Host commands
// ===========================================================================

struct HostLine {
    int64_t              time;
    std::vector<uint8_t> bytes;
    bool                 has_expected;
    std::vector<uint8_t> expected;
};

struct Access {
    bool     write;
    uint16_t address;
    uint32_t data;
};

// ===========================================================================
// Harness
// ===========================================================================

struct Bench {
    std::unique_ptr<Vtb_subsystem> dut;
    std::string stimulus, capture;

    RxPort  rx[PORTS];
    TxPort  tx[PORTS];
    Channel channel[TUNNELS];
    uint32_t counters[PORTS][COUNTERS];
    uint32_t counter_done = 0;
    uint32_t counter_data[PORTS] = {};

    struct Event {
        int64_t     time;
        std::string kind;
        int         port;
        std::string state;
        int64_t     length;
    };
    std::vector<Event> events;
    size_t             next_event = 0;

    // tx_ready held low from tx_ready.txt, as a paused port does
    struct ReadyEvent {
        int64_t time;
        int     port;
        bool    low;
    };
    std::vector<ReadyEvent> ready_events;
    size_t   next_ready_event = 0;
    uint32_t tx_held = 0;

    // Longest wait for the answer of a timed host command (+answer_limit)
    int64_t answer_limit = 0;

    std::vector<HostLine> host;
    size_t  first_timed;
    size_t  next_line = 0;
    std::vector<uint8_t> bridge;
    std::deque<Access>   accesses;
    std::vector<uint8_t> answer;
    int64_t line_sent = 0;
    bool    line_busy = false;
    FILE   *host_log = nullptr;
    int     commands_logged = 0;

    enum { BUS_IDLE, BUS_WAIT, BUS_REQUEST, BUS_HOLD, BUS_RELEASE } bus = BUS_IDLE;
    int      bus_wait = 0;
    Access   bus_access{};
    uint8_t  bus_status = 0;
    uint32_t bus_data = 0;
    bool     bus_finished = false;

    // Phase sweep: the n-th access to one address in one direction rises on
    // core cycle parity n and holds its request one cycle past done when
    // bit 1 of n is set, so repeated accesses meet both register clock phases
    bool     phase_sweep = false;
    std::map<std::pair<bool, uint16_t>, int> access_number;
    int      access_parity = 0;
    bool     access_hold = false;

    // Register accesses as the register file saw them
    FILE    *access_file = nullptr;
    bool     request_seen = false;
    int64_t  request_rise = 0;
    int      rise_phase = 0;
    std::vector<uint32_t> closed_seen;
    uint32_t last_closed = 0;

    // Gate records
    int64_t  gate_closed_cycles[GATES] = {};
    int64_t  gate_closings[GATES] = {};
    int64_t  gate_wakes[GATES] = {};
    uint32_t last_gate_open = (1u << GATES) - 1;
    uint32_t last_gate_enable = 0;

    int64_t reset_until = RESET_CYCLES;
    int64_t idle_timer = IDLE_RESET_VALUE;
    int64_t gap_timer = GAP_RESET_VALUE;
    int64_t origin = -1;
    int64_t traffic_start = -1;
    int64_t last_activity = 0;
    int64_t timeout;

    std::vector<std::pair<std::string, uint16_t>> readback;
    size_t  next_readback = 0;
    bool    reading_back = false;
    bool    readback_pending = false;
    FILE   *counters_file = nullptr;
    FILE   *trace_file = nullptr;
    FILE   *hash_file = nullptr;
    bool    full_observed = false;
    bool    finished = false;

    // -----------------------------------------------------------------------
    // Setup
    // -----------------------------------------------------------------------

    void load()
    {
        memset(counters, 0, sizeof counters);
        for (int port = 0; port < PORTS; port++) {
            rx[port].port = port;
            rx[port].inner = port < TUNNELS;
            rx[port].capacity = port < TUNNELS ? INNER_FIFO_BYTES : OUTER_FIFO_BYTES;
            rx[port].xoff_bytes = port < TUNNELS ? INNER_XOFF_BYTES : OUTER_XOFF_BYTES;
            rx[port].counters = counters[port];
            tx[port].port = port;
            tx[port].counters = counters[port];
        }

        int64_t longest = 0;
        for (int port = 0; port < TUNNELS; port++) {
            std::string path = stimulus + "/inner" + std::to_string(port) + ".txt";
            int64_t byte_times = 0;
            int number = 0;
            for (auto &line : file_lines(path)) {
                std::string where = path + " frame " + std::to_string(++number);
                auto words = words_of(line);
                if (words.size() < 2)
                    fail(where + ": needs a gap and frame bytes");
                RxFrame frame{hex_bytes(words[1], where), 0, false, -1};
                frame.gap = (int)::number(words[0], where);
                if (frame.gap < MINIMUM_GAP)
                    fail(where + ": gap below 12");
                for (size_t flag = 2; flag < words.size(); flag++) {
                    if (words[flag] == "E")
                        frame.bad_fcs = true;
                    else if (words[flag][0] == 'X')
                        frame.abort = (int)::number(words[flag].substr(1), where);
                    else
                        fail(where + ": unknown flag " + words[flag]);
                }
                if (frame.data.empty())
                    fail(where + ": empty frame");
                byte_times += frame.gap + PREAMBLE_BYTES + frame.data.size() + FCS_BYTES;
                rx[port].source.push_back(frame);
            }
            longest = std::max(longest, byte_times);
        }

        for (int tunnel = 0; tunnel < TUNNELS; tunnel++) {
            channel[tunnel].tunnel = tunnel;
            channel[tunnel].receiver = &rx[tunnel + TUNNELS];
            tx[tunnel + TUNNELS].channel = &channel[tunnel];
            std::string path = stimulus + "/channel" + std::to_string(tunnel) + ".txt";
            int number = 0;
            for (auto &line : file_lines(path)) {
                std::string where = path + " line " + std::to_string(++number);
                auto words = words_of(line);
                if (words[0] == "hold") {
                    if (words.size() != 2 || ::number(words[1], where) < 1)
                        fail(where + ": hold needs a count of 1 or more");
                    channel[tunnel].actions.push_back({"hold", (int)::number(words[1], where)});
                } else if (words.size() == 1 && (words[0] == "pass" || words[0] == "drop"
                                                 || words[0] == "dup" || words[0] == "corrupt"))
                    channel[tunnel].actions.push_back({words[0], 0});
                else
                    fail(where + ": unknown action");
            }
        }

        for (auto &line : file_lines(stimulus + "/lengths.txt", false)) {
            std::string where = "lengths.txt: " + line;
            auto words = words_of(line);
            if (words.size() != 4)
                fail(where + ": needs tunnel, sequence, start and length");
            int tunnel = (int)number(words[0], where);
            if (tunnel < 0 || tunnel >= TUNNELS)
                fail(where + ": no such tunnel");
            channel[tunnel].rewrites.push_back({(uint32_t)number(words[1], where), (int)number(words[2], where),
                                                (int)number(words[3], where), false});
        }

        int64_t last_time = 0;
        for (auto &line : file_lines(stimulus + "/clocks.txt")) {
            std::string where = "clocks.txt: " + line;
            auto words = words_of(line);
            if (words[0] == "ppm" && words.size() == 3) {
                int port = (int)number(words[1], where);
                if (port < 0 || port >= PORTS)
                    fail(where + ": no such port");
                rx[port].rate = CYCLE_UNITS + 5 * number(words[2], where);
                continue;
            }
            if (words[0][0] != '@' || words.size() < 3)
                fail(where + ": not understood");
            Event event{number(words[0].substr(1), where), words[1], 0, "", 0};
            if ((event.kind == "link" || event.kind == "rxclock") && words.size() == 4) {
                event.port = (int)number(words[2], where);
                event.state = words[3];
                if (event.port < 0 || event.port >= PORTS)
                    fail(where + ": no such port");
                if (event.kind == "link" && event.state != "up" && event.state != "down")
                    fail(where + ": link is up or down");
                if (event.kind == "rxclock" && event.state != "stop" && event.state != "start")
                    fail(where + ": rxclock is stop or start");
            } else if (event.kind == "reset" && words.size() == 4 && words[2] == "pin")
                event.length = number(words[3], where);
            else
                fail(where + ": not understood");
            if (event.time < last_time)
                fail(where + ": events out of time order");
            last_time = event.time;
            events.push_back(event);
        }

        for (auto &line : file_lines(stimulus + "/tx_ready.txt", false)) {
            std::string where = "tx_ready.txt: " + line;
            auto words = words_of(line);
            if (words.size() != 3 || words[0][0] != '@' || (words[2] != "low" && words[2] != "high"))
                fail(where + ": needs @<cycle> <port> low|high");
            ReadyEvent event{number(words[0].substr(1), where), (int)number(words[1], where),
                             words[2] == "low"};
            if (event.port < 0 || event.port >= PORTS)
                fail(where + ": no such port");
            if (!ready_events.empty() && event.time < ready_events.back().time)
                fail(where + ": events out of time order");
            last_time = std::max(last_time, event.time);
            ready_events.push_back(event);
        }

        first_timed = (size_t)-1;
        for (auto &line : file_lines(stimulus + "/host.txt")) {
            std::string where = "host.txt: " + line;
            auto words = words_of(line);
            HostLine entry{-1, {}, false, {}};
            size_t index = 0;
            if (words[0][0] == '@') {
                entry.time = number(words[0].substr(1), where);
                last_time = std::max(last_time, entry.time);
                index = 1;
                if (first_timed == (size_t)-1)
                    first_timed = host.size();
            }
            for (; index < words.size(); index++) {
                if (words[index] == "=") {
                    entry.has_expected = true;
                    continue;
                }
                uint8_t value = (uint8_t)number(words[index], where, 16);
                (entry.has_expected ? entry.expected : entry.bytes).push_back(value);
            }
            host.push_back(entry);
        }
        if (first_timed == (size_t)-1)
            first_timed = host.size();

        int number_read = 0;
        for (auto &line : file_lines(stimulus + "/readback.txt")) {
            auto words = words_of(line);
            std::string where = "readback.txt line " + std::to_string(++number_read);
            if (words.size() != 2)
                fail(where + ": needs a name and an address");
            readback.push_back({words[0], (uint16_t)number(words[1], where, 16)});
        }

        // Twice the longest inner port, the last event and the settling time
        timeout = longest * 2 / 5 * 2 + last_time + 20 * IDLE_CYCLES + 200000;

        mkdir(capture.c_str(), 0777);
        for (int port = 0; port < PORTS; port++) {
            std::string path = capture + "/tx" + std::to_string(port) + ".txt";
            tx[port].capture = fopen(path.c_str(), "w");
            if (!tx[port].capture)
                fail("cannot write " + path);
        }
        trace_file = fopen((capture + "/trace.txt").c_str(), "w");
        host_log = fopen((capture + "/host_log.txt").c_str(), "w");
        counters_file = fopen((capture + "/counters.txt").c_str(), "w");
        access_file = fopen((capture + "/accesses.txt").c_str(), "w");
        if (!trace_file || !host_log || !counters_file || !access_file)
            fail("cannot write the capture directory " + capture);
    }

    // -----------------------------------------------------------------------
    // Timed events
    // -----------------------------------------------------------------------

    int64_t traffic_time() const { return traffic_start < 0 ? -1 : cycle - traffic_start; }

    void apply_events()
    {
        while (traffic_start >= 0 && next_event < events.size()
               && events[next_event].time <= traffic_time()) {
            Event &event = events[next_event++];
            RxPort &port = rx[event.port];
            if (event.kind == "link")
                port.link = event.state == "up";
            else if (event.kind == "rxclock") {
                if (event.state == "stop" && port.clock_running) {
                    port.abort_frame(true);
                    port.clock_running = false;
                } else if (event.state == "start")
                    port.clock_running = true;
            } else if (event.kind == "reset") {
                // Board reset seen by the subsystem as a core reset
                start_core_reset(event.length * 2);
            }
        }
    }

    void apply_ready_events()
    {
        while (traffic_start >= 0 && next_ready_event < ready_events.size()
               && ready_events[next_ready_event].time <= traffic_time()) {
            ReadyEvent &event = ready_events[next_ready_event++];
            if (event.low)
                tx_held |= 1u << event.port;
            else
                tx_held &= ~(1u << event.port);
            fprintf(stderr, "tb_subsystem: cycle %lld port %d tx_ready %s\n",
                    (long long)traffic_time(), event.port, event.low ? "held low" : "released");
        }
    }

    void start_core_reset(int64_t length)
    {
        idle_timer = IDLE_RESET_VALUE;
        gap_timer = GAP_RESET_VALUE;
        reset_until = cycle + std::max<int64_t>(length, RESET_CYCLES);
        for (int port = 0; port < PORTS; port++) {
            rx[port].fifo.clear();
            rx[port].stream_open = false;
            if (rx[port].state == LINE_DATA || rx[port].state == LINE_FCS) {
                rx[port].delay.clear();
                rx[port].assembly.clear();
                rx[port].cut = true;
            }
            tx[port].core_reset();
        }
    }

    // -----------------------------------------------------------------------
    // Host bridge and register bus
    // -----------------------------------------------------------------------

    // Splits bridge bytes into accesses, as the host bridge would
    void decode_bridge()
    {
        while (!bridge.empty()) {
            uint8_t command = bridge[0];
            if (command == 0xA1) {
                if (bridge.size() < 7)
                    return;
                Access access{true, (uint16_t)(bridge[1] << 8 | bridge[2]),
                              (uint32_t)bridge[3] << 24 | bridge[4] << 16 | bridge[5] << 8 | bridge[6]};
                accesses.push_back(access);
                bridge.erase(bridge.begin(), bridge.begin() + 7);
            } else if (command == 0xA2) {
                if (bridge.size() < 3)
                    return;
                accesses.push_back(Access{false, (uint16_t)(bridge[1] << 8 | bridge[2]), 0});
                bridge.erase(bridge.begin(), bridge.begin() + 3);
            } else {
                // Unknown command, answered without a register access
                accesses.push_back(Access{false, 0xFFFF, 0xFFFFFFFF});
                bridge.erase(bridge.begin());
            }
        }
    }

    static bool unknown(const Access &access)
    {
        return !access.write && access.address == 0xFFFF && access.data == 0xFFFFFFFF;
    }

    // Register bus, one four-phase access at a time
    void step_bus(bool done, uint8_t status, uint32_t read_data)
    {
        bus_finished = false;
        switch (bus) {
        case BUS_IDLE:
            break;
        case BUS_WAIT:
            if (--bus_wait > 0)
                break;
            if (phase_sweep && ((cycle + 1 - origin) & 1) != access_parity)
                break;
            bus = BUS_REQUEST;
            break;
        case BUS_REQUEST:
            if (done) {
                bus_status = status;
                bus_data = read_data;
                bus = phase_sweep && access_hold ? BUS_HOLD : BUS_RELEASE;
            }
            break;
        case BUS_HOLD:
            bus = BUS_RELEASE;
            break;
        case BUS_RELEASE:
            if (!done) {
                bus = BUS_IDLE;
                bus_finished = true;
            }
            break;
        }
    }

    void start_access(const Access &access)
    {
        bus_access = access;
        bus = BUS_WAIT;
        bus_wait = BRIDGE_CYCLES;
        int number = access_number[{access.write, access.address}]++;
        access_parity = number & 1;
        access_hold = number >> 1 & 1;
    }

    // Written at the end, because setup lines are timed from traffic start
    struct Logged {
        int64_t              sent;
        std::vector<uint8_t> command;
        std::vector<uint8_t> answer;
    };
    std::vector<Logged> logged;

    void log_line(const HostLine &line)
    {
        logged.push_back(Logged{line_sent, line.bytes, answer});
        if (line.has_expected && answer != line.expected) {
            fprintf(stderr, "tb_subsystem: cycle %lld host command %zu answered", (long long)cycle,
                    next_line + 1);
            for (uint8_t value : answer)
                fprintf(stderr, " %02X", value);
            fprintf(stderr, ", expected");
            for (uint8_t value : line.expected)
                fprintf(stderr, " %02X", value);
            fprintf(stderr, "\n");
        }
        commands_logged++;
    }

    // A timed command must be answered within the limit, so a register
    // access that waits on a lane stops the run
    void watch_answer()
    {
        if (!answer_limit || !line_busy || next_line < first_timed || cycle - line_sent <= answer_limit)
            return;
        std::string bytes;
        char pair[4];
        for (uint8_t value : host[next_line].bytes) {
            snprintf(pair, sizeof pair, " %02X", value);
            bytes += pair;
        }
        char text[160];
        snprintf(text, sizeof text, "cycle %lld host command %zu (%s) sent at cycle %lld not answered "
                 "within %lld cycles", (long long)traffic_time(), next_line + 1, bytes.c_str() + 1,
                 (long long)(line_sent - traffic_start), (long long)answer_limit);
        fail(text);
    }

    // Host lines in order, each sent once the previous one is answered
    void step_host(bool in_reset)
    {
        if (bus_finished) {
            bus_finished = false;
            Access &access = accesses.front();
            answer.push_back(bus_status);
            if (!access.write) {
                for (int shift = 24; shift >= 0; shift -= 8)
                    answer.push_back((uint8_t)(bus_data >> shift));
            }
            bool reset_core = access.write && access.address == SOFT_RESET && (access.data & 1)
                              && bus_status == 0x00;
            if (access.write && bus_status == 0x00 && access.address == ENCAP_IDLE)
                idle_timer = access.data & 0xFFFFFF;
            if (access.write && bus_status == 0x00 && access.address == GAP_TIMER)
                gap_timer = access.data & 0xFFFFFF;
            accesses.pop_front();
            if (reset_core)
                start_core_reset(RESET_CYCLES);
        }
        if (bus != BUS_IDLE || in_reset)
            return;

        // Unknown commands are answered at once
        while (!accesses.empty() && unknown(accesses.front())) {
            answer.push_back(0xFF);
            accesses.pop_front();
        }
        if (!accesses.empty()) {
            start_access(accesses.front());
            return;
        }

        if (line_busy) {
            log_line(host[next_line]);
            line_busy = false;
            next_line++;
            if (next_line == first_timed && traffic_start < 0)
                traffic_start = cycle + 1;
        }
        if (next_line >= host.size())
            return;
        HostLine &line = host[next_line];
        if (line.time >= 0 && (traffic_start < 0 || traffic_time() < line.time))
            return;
        line_sent = cycle;
        line_busy = true;
        answer.clear();
        bridge.insert(bridge.end(), line.bytes.begin(), line.bytes.end());
        decode_bridge();
    }

    // Registers of readback.txt, read once the run has settled
    void step_readback()
    {
        if (bus_finished) {
            bus_finished = false;
            auto &entry = readback[next_readback++];
            fprintf(counters_file, "%s 0x%08x", entry.first.c_str(), bus_data);
            if (bus_status != 0x00)
                fprintf(counters_file, " !%02x", bus_status);
            fprintf(counters_file, "\n");
        }
        if (bus != BUS_IDLE)
            return;
        if (next_readback >= readback.size()) {
            finished = true;
            return;
        }
        start_access(Access{false, readback[next_readback].second, 0});
    }

    bool settled() const
    {
        if (traffic_start < 0 || next_line < host.size() || line_busy || next_event < events.size()
            || next_ready_event < ready_events.size())
            return false;
        for (int port = 0; port < PORTS; port++) {
            if (!rx[port].idle() || !tx[port].idle())
                return false;
            if (rx[port].inner && !rx[port].source.empty())
                return false;
        }
        for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
            if (!channel[tunnel].held.empty())
                return false;
        // Long timers get their time to fire, so that the last idle close and
        // the last gap declaration are in the capture
        return cycle - last_activity >= std::max(IDLE_CYCLES, idle_timer + gap_timer + 1000);
    }

    // -----------------------------------------------------------------------
    // Wide port access
    // -----------------------------------------------------------------------

    template <typename Wide>
    static uint64_t word64(const Wide &wide, int index)
    {
        return (uint64_t)wide[2 * index + 1] << 32 | wide[2 * index];
    }

    template <typename Wide>
    static void set_word64(Wide &wide, int index, uint64_t value)
    {
        wide[2 * index] = (uint32_t)value;
        wide[2 * index + 1] = (uint32_t)(value >> 32);
    }

    static uint64_t hash_words(const uint32_t *words, int count)
    {
        uint64_t hash = 0xcbf29ce484222325ull;
        for (int index = 0; index < count; index++) {
            for (int shift = 0; shift < 32; shift += 8) {
                hash ^= (words[index] >> shift) & 0xFF;
                hash *= 0x100000001b3ull;
            }
        }
        return hash;
    }

    // -----------------------------------------------------------------------
    // Gates and register phases
    // -----------------------------------------------------------------------

    // A gate closes only in the cycle after its enable bit was set, and one
    // that opens while its bit is still set was woken by a request
    void watch_gates(uint32_t open, uint32_t enable)
    {
        for (int gate = 0; gate < GATES; gate++) {
            bool closed = !(open >> gate & 1);
            bool was_closed = !(last_gate_open >> gate & 1);
            bool was_enabled = last_gate_enable >> gate & 1;
            if (closed && !was_enabled) {
                char text[96];
                snprintf(text, sizeof text, "cycle %lld gate %d closed with its enable bit clear",
                         (long long)(cycle - origin), gate);
                fail(text);
            }
            if (closed) {
                gate_closed_cycles[gate]++;
                if (!was_closed)
                    gate_closings[gate]++;
            } else if (was_closed && was_enabled)
                gate_wakes[gate]++;
        }
        last_gate_open = open;
        last_gate_enable = enable;
    }

    // A status read must return a gate state that was seen while the
    // access ran
    void watch_access(bool request, bool phase, uint32_t open)
    {
        uint32_t closed = ~open & ((1u << GATES) - 1);
        if (request && !request_seen) {
            request_rise = cycle;
            rise_phase = phase;
            closed_seen.assign(1, last_closed);
        }
        if (request)
            closed_seen.push_back(closed);
        if (!request && request_seen) {
            fprintf(access_file, "%lld %c %04x %d %d %02x\n", (long long)(request_rise - origin),
                    bus_access.write ? 'W' : 'R', bus_access.address, rise_phase, (int)phase,
                    bus_status);
            bool found = false;
            for (uint32_t value : closed_seen)
                found |= value == bus_data;
            if (!bus_access.write && bus_access.address == GATE_STATUS && bus_status == 0x00
                && !found) {
                char text[128];
                snprintf(text, sizeof text, "cycle %lld CLOCK_GATE_STATUS read 0x%02x, a state "
                         "never seen during the access", (long long)(request_rise - origin),
                         bus_data);
                fail(text);
            }
        }
        request_seen = request;
        last_closed = closed;
    }

    void write_gates()
    {
        FILE *file = fopen((capture + "/gates.txt").c_str(), "w");
        if (!file)
            fail("cannot write gates.txt");
        if (!dut->gate_probes)
            fprintf(file, "probes none\n");
        for (int gate = 0; gate < GATES; gate++)
            fprintf(file, "gate %d closed %lld closings %lld wakes %lld\n", gate,
                    (long long)gate_closed_cycles[gate], (long long)gate_closings[gate],
                    (long long)gate_wakes[gate]);
        fclose(file);
    }

    // -----------------------------------------------------------------------
    // One core cycle
    // -----------------------------------------------------------------------

    void drive_inputs(bool in_reset)
    {
        Vtb_subsystem &top = *dut;
        top.reset = in_reset;

        uint32_t rx_last = 0, rx_error = 0, rx_valid = 0, rx_bytes = 0;
        for (int port = 0; port < PORTS; port++) {
            RxPort &line = rx[port];
            bool valid = !in_reset && !line.fifo.empty();
            Word word = valid ? line.fifo.front() : Word{0, false, 0, false};
            set_word64(top.rx_data, port, word.data);
            rx_last |= (uint32_t)word.last << port;
            rx_error |= (uint32_t)word.error << port;
            rx_valid |= (uint32_t)valid << port;
            rx_bytes |= (uint32_t)(word.bytes & 7) << (3 * port);
        }
        top.rx_last = rx_last;
        top.rx_error = rx_error;
        top.rx_valid = rx_valid;
        top.rx_bytes = rx_bytes;

        uint32_t ready = 0, link = 0, stopped = 0;
        for (int port = 0; port < PORTS; port++) {
            ready |= (uint32_t)(!in_reset && tx[port].ready() && !(tx_held >> port & 1)) << port;
            link |= (uint32_t)rx[port].link_up() << port;
            stopped |= (uint32_t)!rx[port].clock_running << port;
        }
        top.tx_ready = ready;
        top.link_up = link;
        top.rx_in_reset = stopped;

        top.port_counter_done = counter_done;
        for (int port = 0; port < PORTS; port++)
            top.port_counter_data[port] = counter_data[port];

        bool request = bus == BUS_REQUEST || bus == BUS_HOLD;
        top.reg_request = request;
        top.reg_write = request && bus_access.write;
        top.reg_address = request ? bus_access.address : 0;
        top.reg_write_data = request && bus_access.write ? bus_access.data : 0;
    }

    void step()
    {
        Vtb_subsystem &top = *dut;
        bool in_reset = cycle < reset_until;
        if (!in_reset && origin < 0)
            origin = cycle;

        // Inputs, then outputs as seen at this edge
        top.clk = 0;
        drive_inputs(in_reset);
        top.eval();

        // Flops without reset start from the simulator's initial values, so
        // the comparison starts at the first release of core reset.
        if (hash_file && origin >= 0) {
            const uint32_t *words = top.observed.data();
            int count = (int)top.observed.size();
            if (full_observed) {
                for (int index = count - 1; index >= 0; index--)
                    fprintf(hash_file, "%08x", words[index]);
                fprintf(hash_file, "\n");
            } else
                fprintf(hash_file, "%016llx\n", (unsigned long long)hash_words(words, count));
        }

        uint32_t rx_taken = top.rx_valid & top.rx_ready;
        uint32_t tx_taken = top.tx_valid & top.tx_ready;
        // Records and pre-trigger records go to trace.txt, ring clears do not
        bool trace_taken = top.store_valid && top.store_kind != STORE_CLEAR;
        uint64_t record[2] = {word64(top.store_record, 0), word64(top.store_record, 1)};
        std::vector<Word> tx_words(PORTS);
        for (int port = 0; port < PORTS; port++) {
            tx_words[port].data = word64(top.tx_data, port);
            tx_words[port].last = top.tx_last >> port & 1;
            tx_words[port].bytes = top.tx_bytes >> (3 * port) & 7;
            tx_words[port].error = top.tx_error >> port & 1;
        }
        uint32_t counter_request = top.port_counter_request;
        uint32_t counter_index = top.port_counter_index;
        bool done = top.reg_done;
        uint8_t status = top.reg_status;
        uint32_t read_data = top.reg_read_data;
        uint32_t pause_enable = top.pause_enable;
        if (!in_reset && origin >= 0) {
            watch_gates(top.gate_open, top.gate_enable);
            watch_access(top.reg_request, top.register_phase, top.gate_open);
        } else {
            last_gate_open = (1u << GATES) - 1;
            last_gate_enable = 0;
            request_seen = false;
        }

        // Clock edge
        top.clk = 1;
        top.eval();

        // Stream transfers at this edge
        for (int port = 0; port < PORTS; port++) {
            if (rx_taken >> port & 1) {
                rx[port].fifo.pop_front();
                last_activity = cycle;
            }
            if (tx_taken >> port & 1) {
                Word &word = tx_words[port];
                tx[port].push_word(word.data, word.last, word.bytes, word.error);
                last_activity = cycle;
            }
        }
        if (trace_taken && !in_reset)
            fprintf(trace_file, "%016llx%016llx\n", (unsigned long long)record[1],
                    (unsigned long long)record[0]);

        // Port counter reads, four-phase with one cycle to answer
        for (int port = 0; port < PORTS; port++) {
            bool request = counter_request >> port & 1;
            if (request && !(counter_done >> port & 1)) {
                counter_data[port] = counter_index < COUNTERS ? counters[port][counter_index] : 0;
                counter_done |= 1u << port;
            } else if (!request)
                counter_done &= ~(1u << port);
        }
        if (in_reset)
            counter_done = 0;

        // Lines, channels and host
        for (int port = 0; port < PORTS; port++) {
            if (traffic_start >= 0 && cycle >= traffic_start) {
                if (rx[port].step_cycle())
                    last_activity = cycle;
            }
            if (tx[port].step_cycle())
                last_activity = cycle;
            rx[port].watch_level(pause_enable >> port & 1);
        }
        for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
            channel[tunnel].step();

        step_bus(done, status, read_data);
        apply_events();
        apply_ready_events();
        watch_answer();
        if (reading_back)
            step_readback();
        else {
            step_host(in_reset || origin < 0);
            if (!in_reset && settled() && bus == BUS_IDLE) {
                reading_back = true;
                step_readback();
            }
        }
        cycle++;
    }

    int run()
    {
        while (!finished && cycle < timeout && !Verilated::gotFinish())
            step();
        dut->final();

        for (int port = 0; port < PORTS; port++)
            fclose(tx[port].capture);
        fclose(trace_file);
        int64_t zero = traffic_start < 0 ? cycle : traffic_start;
        for (auto &entry : logged) {
            fprintf(host_log, "@%lld", (long long)(entry.sent - zero));
            for (uint8_t value : entry.command)
                fprintf(host_log, " %02X", value);
            fprintf(host_log, " =");
            for (uint8_t value : entry.answer)
                fprintf(host_log, " %02X", value);
            fprintf(host_log, "\n");
        }
        fclose(host_log);
        fclose(counters_file);
        fclose(access_file);
        write_gates();
        if (hash_file)
            fclose(hash_file);

        FILE *pause = fopen((capture + "/pause.txt").c_str(), "w");
        for (int port = 0; port < PORTS; port++)
            fprintf(pause, "%d %u\n", port, counters[port][PAUSE_SENT]);
        fclose(pause);

        FILE *summary = fopen((capture + "/run.txt").c_str(), "w");
        fprintf(summary, "origin_ps %lld\n", (long long)(std::max<int64_t>(origin, 0) * CORE_PERIOD_PS));
        fprintf(summary, "start %lld\n", (long long)(traffic_start < 0 ? 0 : traffic_start - origin));
        fprintf(summary, "end %lld\n", (long long)(traffic_start < 0 ? 0 : cycle - traffic_start));
        fprintf(summary, "status %s\n", finished ? "complete" : "timeout");
        fclose(summary);

        printf("tb_subsystem: %s after %lld cycles, %d host commands\n",
               finished ? "complete" : "timeout", (long long)cycle, commands_logged);
        return finished ? 0 : 1;
    }
};

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    Bench bench;
    const char *value;
    value = context->commandArgsPlusMatch("stimulus=");
    if (!value || !*value)
        fail("usage: tb_subsystem +stimulus=DIR +capture=DIR [+hash=FILE | +observed=FILE] "
             "[+timeout=CYCLES] [+phase_sweep] [+answer_limit=CYCLES]");
    bench.stimulus = std::string(value).substr(strlen("+stimulus="));
    value = context->commandArgsPlusMatch("capture=");
    if (!value || !*value)
        fail("missing +capture=DIR");
    bench.capture = std::string(value).substr(strlen("+capture="));

    bench.dut = std::make_unique<Vtb_subsystem>(context.get());
    bench.load();

    value = context->commandArgsPlusMatch("hash=");
    if (value && *value) {
        std::string path = std::string(value).substr(strlen("+hash="));
        bench.hash_file = fopen(path.c_str(), "w");
        if (!bench.hash_file)
            fail("cannot write " + path);
    }
    value = context->commandArgsPlusMatch("observed=");
    if (value && *value) {
        std::string path = std::string(value).substr(strlen("+observed="));
        bench.hash_file = fopen(path.c_str(), "w");
        bench.full_observed = true;
        if (!bench.hash_file)
            fail("cannot write " + path);
    }
    value = context->commandArgsPlusMatch("phase_sweep");
    bench.phase_sweep = value && *value;
    value = context->commandArgsPlusMatch("answer_limit=");
    if (value && *value)
        bench.answer_limit = number(std::string(value).substr(strlen("+answer_limit=")), "+answer_limit");
    value = context->commandArgsPlusMatch("timeout=");
    if (value && *value)
        bench.timeout = number(std::string(value).substr(strlen("+timeout=")), "+timeout");

    return bench.run();
}
