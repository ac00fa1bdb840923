from collections import defaultdict

COARSE_MOD = 1 << 17
COARSE_MASK = COARSE_MOD - 1
HALF_TURN = 1 << 16
HIST_BINS = 80
SLOTS = HIST_BINS // 8
SKEW = SLOTS - 2
LATENCY = SKEW + 10
DECISION = SKEW + 5
RING_DEPTH = 512
GUARD = 16
LIVE_DEPTH = RING_DEPTH - GUARD
COLUMNS = 8
COUNTER_MAX = 0xFFFF

ID_VALUE = 0x43545501

ADDR_ID = 0x000
ADDR_THRESHOLD = 0x004
ADDR_WIDTH = 0x008
ADDR_ADMIT_OFFSET = 0x00C
ADDR_LATENCY = 0x010
ADDR_RO_LENGTH = 0x014
ADDR_STATUS = 0x018
ADDR_FLOOR_LO = 0x020
ADDR_FLOOR_HI = 0x024
ADDR_MASK = 0x040
ADDR_COUNT = {
    "dropped": 0x080,
    "early": 0x084,
    "late": 0x088,
    "collided": 0x08C,
    "triggers": 0x090,
    "accept_lost": 0x094,
}

# clock edges in ps, as the testbench generates them
SYS_START_PS = 10000
SYS_HIGH_PS = 6666
SYS_LOW_PS = 6667
SYS_PERIOD_PS = SYS_HIGH_PS + SYS_LOW_PS

# readout status of an event
REQUIRED = 0
OPTIONAL = 1
NEVER_COMPLETE = 2


def hit_word(pixel, coarse, fine, charge):
    return ((pixel & 63) << 26) | ((coarse & COARSE_MASK) << 9) | ((fine & 7) << 6) | (charge & 63)


def hit_coarse(word):
    return (word >> 9) & COARSE_MASK


def hit_fine(word):
    return (word >> 6) & 7


def hit_pixel(word):
    return (word >> 26) & 63


def hit_charge(word):
    return word & 63


def readout_hit(word):
    return (hit_pixel(word) << 24) | (((word >> 6) & 0x3FFFF) << 6) | hit_charge(word)


def event_header(lost, number, start):
    return (0b10 << 30) | ((lost & 1) << 29) | ((number & 0xFFF) << 17) | (start & COARSE_MASK)


def column_header(column, overrun, count):
    return (0b11 << 30) | ((column & 7) << 27) | ((overrun & 1) << 26) | (count & 0x3FF)


def trailer(lost_mask, hits_sent, number):
    return (0b01 << 30) | ((lost_mask & 0xFF) << 22) | ((hits_sent & 0xFFF) << 10) | (number & 0x3FF)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def fill_seed(seed, column):
    state = (seed + (column + 1) * 0x9E3779B9) & 0xFFFFFFFF
    return state if state else 1


class Registers:
    """Register bank image as AHB reads it back."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.threshold = 8
        self.width = 4
        self.admit_offset = 0
        self.latency = 64
        self.ro_length = 3
        self.floor = [0] * COLUMNS
        self.mask = [0] * 16

    def copy(self):
        other = Registers()
        other.__dict__.update({key: (list(value) if isinstance(value, list) else value)
                               for key, value in self.__dict__.items()})
        return other

    def is_rw(self, addr):
        return addr in (ADDR_THRESHOLD, ADDR_WIDTH, ADDR_ADMIT_OFFSET, ADDR_LATENCY, ADDR_RO_LENGTH,
                        ADDR_FLOOR_LO, ADDR_FLOOR_HI) or ADDR_MASK <= addr < ADDR_MASK + 64 and addr % 4 == 0

    def write(self, addr, data):
        if addr == ADDR_THRESHOLD:
            self.threshold = (data & 0xFF) or 1
        elif addr == ADDR_WIDTH:
            self.width = min(max(data & 0x1F, 2), 16)
        elif addr == ADDR_ADMIT_OFFSET:
            self.admit_offset = data & 0xFF
        elif addr == ADDR_LATENCY:
            self.latency = data & 0xFFF
        elif addr == ADDR_RO_LENGTH:
            self.ro_length = data & 0xF
        elif addr in (ADDR_FLOOR_LO, ADDR_FLOOR_HI):
            base = 0 if addr == ADDR_FLOOR_LO else 4
            for i in range(4):
                self.floor[base + i] = (data >> (8 * i)) & 0x3F
        elif ADDR_MASK <= addr < ADDR_MASK + 64 and addr % 4 == 0:
            self.mask[(addr - ADDR_MASK) // 4] = data & 0xFFFFFFFF
        else:
            return False
        return True

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_THRESHOLD:
            return self.threshold
        if addr == ADDR_WIDTH:
            return self.width
        if addr == ADDR_ADMIT_OFFSET:
            return self.admit_offset
        if addr == ADDR_LATENCY:
            return self.latency
        if addr == ADDR_RO_LENGTH:
            return self.ro_length
        if addr in (ADDR_FLOOR_LO, ADDR_FLOOR_HI):
            base = 0 if addr == ADDR_FLOOR_LO else 4
            return sum(self.floor[base + i] << (8 * i) for i in range(4))
        if ADDR_MASK <= addr < ADDR_MASK + 64 and addr % 4 == 0:
            return self.mask[(addr - ADDR_MASK) // 4]
        return 0

    def masked(self, column, pixel):
        bit = 64 * column + pixel
        return (self.mask[bit // 32] >> (bit % 32)) & 1

    def dropped(self, column, word):
        return self.masked(column, hit_pixel(word)) or hit_charge(word) < self.floor[column]

    @property
    def window_length(self):
        return self.ro_length + 1


class Epoch:
    """Histogram contents between one realignment and the next reset or realignment."""

    def __init__(self, sync_edge, offset):
        self.sync_edge = sync_edge
        self.offset = offset
        self.first_slice = (-offset) % COARSE_MOD
        self.end_edge = None
        self.counts = defaultdict(lambda: [0] * 8)

    # slices are keyed by their zero-skew edge counted from the realigning edge, because a run longer than one turn
    # of the coarse time would otherwise add the hits of both turns into one slice
    def position(self, edge, coarse):
        elapsed = edge - self.sync_edge
        behind = (elapsed - coarse - self.offset + HALF_TURN) % COARSE_MOD - HALF_TURN
        return elapsed - behind

    def coarse(self, position):
        return (position + self.first_slice) % COARSE_MOD

    def zero_skew_edge(self, position):
        return self.sync_edge + position

    def bin(self, position, index):
        position += index // 8
        if position not in self.counts:
            return 0
        return self.counts[position][index % 8]

    def window_sum(self, position, index, width):
        return sum(self.bin(position, index + j) for j in range(width))


class Ctu:
    """Cycle model over clk_sys edges, with the inputs of each edge taken from a case."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.words = []
        self.collisions = []
        self.counter_events = defaultdict(list)
        self.events = []
        self.sys_reset_edges = []
        self.epochs = []
        self.hit_log = defaultdict(list)

    def clear_sys(self):
        self.synced = False
        self.epoch = None
        self.write_pointer = [0] * COLUMNS
        self.ring = [[] for _ in range(COLUMNS)]
        self.mark_current = [0] * COLUMNS
        self.mark_previous = [0] * COLUMNS
        self.mark_edge = -(1 << 30)
        self.event_number = 0
        self.lost_pending = False
        self.now = 0

    def close_epoch(self, edge):
        if self.epoch is not None:
            self.epoch.end_edge = edge
            self.epochs.append(self.epoch)
            self.epoch = None

    def run(self):
        stim = self.stimulus
        self.clear_sys()
        in_reset = True
        for edge in range(stim.end_edge + 1):
            sys_active = stim.sys_since(edge) >= 3
            if not sys_active:
                if not in_reset:
                    self.close_epoch(edge)
                    self.sys_reset_edges.append(edge)
                in_reset = True
                self.clear_sys()
                continue
            if in_reset:
                self.sys_reset_edges.append(edge)
            in_reset = False
            self.step(edge)
        self.close_epoch(stim.end_edge + 1)
        for epoch in self.epochs:
            self.decide(epoch)

    def step(self, edge):
        stim = self.stimulus
        config = stim.active_config(edge)
        inputs = stim.inputs(edge)

        if inputs.sync:
            wraps = self.synced and (self.now + 1) % COARSE_MOD == 0
            self.now = 0
            if not wraps:
                self.close_epoch(edge)
                self.synced = True
                self.epoch = Epoch(edge, config.admit_offset)
                self.mark_current = list(self.write_pointer)
                self.mark_previous = list(self.write_pointer)
                self.mark_edge = edge + 1
        else:
            self.now = (self.now + 1) % COARSE_MOD
            if self.synced and self.now % HALF_TURN == 0:
                self.mark_previous = self.mark_current
                self.mark_current = list(self.write_pointer)
                self.mark_edge = edge

        # west ports
        hits_ready = stim.sys_since(edge) >= 4
        for column, word in inputs.hits:
            if not hits_ready:
                continue
            if config.dropped(column, word):
                self.counter_events["dropped"].append(edge)
                continue
            self.ring[column].append((word, edge))
            self.write_pointer[column] += 1
            self.hit_log[column].append(edge)
            if not self.synced:
                continue
            age = (self.now - config.admit_offset - hit_coarse(word)) % COARSE_MOD
            if age < SKEW:
                position = self.epoch.position(edge, hit_coarse(word))
                self.epoch.counts[position][hit_fine(word)] += 1
            elif age < HALF_TURN:
                self.counter_events["late"].append(edge)
            else:
                self.counter_events["early"].append(edge)

        # accept unit
        if inputs.accept:
            self.accept(edge, config)

    def accept(self, edge, config):
        stim = self.stimulus
        number = self.event_number
        self.event_number = (self.event_number + 1) % 4096
        if stim.joint_since(edge) < 3 or stim.queue_full(edge):
            self.lost_pending = True
            self.counter_events["accept_lost"].append(edge)
            return
        assert self.synced, "accept before the first time_sync at edge %d" % edge
        start = (self.now - config.latency) % COARSE_MOD
        length = config.window_length
        lost = self.lost_pending
        self.lost_pending = False
        use_current = self.mark_edge <= edge - config.latency - SKEW
        columns = []
        for column in range(COLUMNS):
            upper = self.write_pointer[column]
            lower = self.mark_current[column] if use_current else self.mark_previous[column]
            found = []
            older = None
            index = upper - 1
            while index >= lower:
                word = self.ring[column][index][0]
                distance = (hit_coarse(word) - start) % COARSE_MOD
                if distance < length:
                    found.append(index)
                elif distance >= HALF_TURN:
                    older = index
                    break
                index -= 1
            found.reverse()
            if found:
                assert found == list(range(found[0], found[0] + len(found))), "in-window entries not contiguous"
            oldest_needed = older if older is not None else (found[0] if found else upper)
            columns.append({
                "upper": upper,
                "first": found[0] if found else upper,
                "hits": [readout_hit(self.ring[column][i][0]) for i in found],
                "oldest_needed": oldest_needed,
            })
        self.events.append({
            "edge": edge,
            "number": number,
            "header": event_header(lost, number, start),
            "columns": columns,
            "status": REQUIRED,
            "lossy": 0,
        })

    def decide(self, epoch):
        stim = self.stimulus
        decided = set()
        for position, bins in epoch.counts.items():
            if any(bins):
                for back in range(3):
                    if position - back >= 0:
                        decided.add(position - back)

        crossings = defaultdict(list)
        for position in sorted(decided):
            edge = epoch.zero_skew_edge(position) + DECISION
            if edge >= epoch.end_edge:
                continue
            config = stim.active_config(edge)
            width = config.width
            threshold = config.threshold
            over = [epoch.window_sum(position, i, width) >= threshold for i in range(8)]
            if position == 0:
                before = False
            else:
                before = epoch.window_sum(position - 1, 7, width) >= threshold
            for i in range(8):
                if over[i] and not before:
                    leading = next(j for j in range(i, i + width) if epoch.bin(position, j))
                    slice_offset = leading // 8
                    crossings[position + slice_offset].append({
                        "offset": slice_offset,
                        "fine": leading % 8,
                        "sum": epoch.window_sum(position, i, width),
                    })
                before = over[i]

        for leading_slice, found in crossings.items():
            out_edge = epoch.zero_skew_edge(leading_slice) + LATENCY
            found.sort(key=lambda c: c["fine"])
            first = found[0]
            collided = len(found) > 1
            for _ in found[1:]:
                self.collisions.append(epoch.zero_skew_edge(leading_slice) + DECISION)
            if out_edge >= epoch.end_edge - 1:
                continue
            timestamp = (epoch.coarse(leading_slice) << 3) | first["fine"]
            word = (timestamp << 12) | (min(first["sum"], 255) << 4) | ((first["sum"] > 255) << 3)
            word |= (collided << 2) | first["offset"]
            self.words.append((out_edge, word))
        self.words.sort()

    def counter(self, name, edge):
        """Counter value as the bank reads it at a quiet edge."""
        last_reset = max([e for e in self.sys_reset_edges if e <= edge], default=0)
        if name == "triggers":
            stamps = [e for e, _ in self.words]
        elif name == "collided":
            stamps = self.collisions
        else:
            stamps = self.counter_events[name]
        return min(sum(1 for e in stamps if last_reset <= e < edge), COUNTER_MAX)

    def counter_changes_near(self, edge, before, after):
        stamps = [e for e, _ in self.words] + self.collisions
        for name in ("dropped", "early", "late", "accept_lost"):
            stamps += self.counter_events[name]
        return [e for e in stamps if edge - before <= e <= edge + after]


class Inputs:
    def __init__(self):
        self.hits = []
        self.sync = False
        self.accept = False
