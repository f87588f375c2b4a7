from dataclasses import dataclass, field, replace

TILES = 8
SECTOR_WIDTH = 180
HALO_WIDTH = 90
TURN = 1440
SLOT_DEPTH = 64
STORE_DEPTH = 32
JETS_PER_TILE = 6
FRAME_MAX = 128
FRAME_SPACING = 150
SKEW_MAX = 8
QUIET_CYCLES = 9
IDLE_RECOVERY_CYCLES = 1000
IDLE_RECOVERY_CYCLES_PER_EVENT = 10
RESET_IGNORE_CYCLES = 30
R2_CAP = 8100

STREAMS = ("trk", "cand0", "cand1")

ID_VALUE = 0x564A0100
ADDRESS_ID = 0x000
ADDRESS_SEED_THRESHOLD = 0x010
ADDRESS_R2 = 0x014
ADDRESS_WINDOW = 0x018
ADDRESS_EVENTS = 0x080
ADDRESS_JETS = 0x084
ADDRESS_DROP_SECTOR = 0x088
ADDRESS_DROP_STORE = 0x08C
ADDRESS_DROP_OVERFLOW = 0x090


def address_limit(code):
    return 0x040 + 4 * code


class ContractError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Word:
    pt: int
    eta: int
    phi: int
    time: int
    code: int

    @property
    def null(self):
        return self.pt == 0

    @property
    def timed(self):
        return self.pt != 0 and self.code != 0


def decode(data):
    return Word(
        pt=data & 0xFFFF,
        eta=signed(data >> 16, 12),
        phi=signed(data >> 28, 11),
        time=signed(data >> 39, 12),
        code=(data >> 51) & 0xF,
    )


def encode(pt, eta=0, phi=0, time=0, code=0, reserved=0):
    assert 0 <= pt <= 0xFFFF and -2048 <= eta <= 2047 and -720 <= phi <= 719
    assert -2048 <= time <= 2047 and 0 <= code <= 15 and 0 <= reserved < 512
    return (pt | (eta & 0xFFF) << 16 | (phi & 0x7FF) << 28 | (time & 0xFFF) << 39
            | code << 51 | reserved << 55)


# configuration

@dataclass(frozen=True)
class Config:
    seed_threshold: int = 20
    r2: int = 6400
    window: int = 128
    limits: tuple = tuple(24 * code for code in range(1, 16))

    def limit(self, code):
        return self.limits[code - 1]


COUNTER_ADDRESSES = (ADDRESS_EVENTS, ADDRESS_JETS, ADDRESS_DROP_SECTOR,
                     ADDRESS_DROP_STORE, ADDRESS_DROP_OVERFLOW)


def register_write(config, address, data):
    data &= 0xFFFFFFFF
    if address == ADDRESS_SEED_THRESHOLD:
        return True, replace(config, seed_threshold=data & 0xFFFF)
    if address == ADDRESS_R2:
        return True, replace(config, r2=min(data & 0x3FFF, R2_CAP))
    if address == ADDRESS_WINDOW:
        return True, replace(config, window=data & 0x1FF)
    for code in range(1, 16):
        if address == address_limit(code):
            limits = list(config.limits)
            limits[code - 1] = data & 0xFFF
            return True, replace(config, limits=tuple(limits))
    return False, config


# none for a counter, whose value depends on timing, and for an address that answers error
def register_read(config, address):
    if address == ADDRESS_ID:
        return ID_VALUE
    if address == ADDRESS_SEED_THRESHOLD:
        return config.seed_threshold
    if address == ADDRESS_R2:
        return config.r2
    if address == ADDRESS_WINDOW:
        return config.window
    for code in range(1, 16):
        if address == address_limit(code):
            return config.limit(code)
    return None


# geometry

def sector_of(phi):
    return (phi + 720) // SECTOR_WIDTH


def halo_sector_of(phi):
    place = (phi + 720) % SECTOR_WIDTH
    step = -1 if place < HALO_WIDTH else 1
    return (sector_of(phi) + step) % TILES


def wrap_phi(difference):
    if difference > 719:
        return difference - TURN
    if difference < -720:
        return difference + TURN
    return difference


# vertex-time estimator

def weight(code):
    return 16 - code


def rounded_quotient(s1, s0):
    return (2 * s1 + s0) // (2 * s0)


# a pass that finds no weight in the window counts as a pass
def estimate_vertex(tracks, window):
    timed = [(word.time, weight(word.code)) for word in tracks if word.timed]
    histogram = [0] * 32
    for time, w in timed:
        histogram[(time + 2048) // 128] += w
    assert max(histogram) < 2048
    if not timed:
        return None, 0

    peak = max(range(32), key=lambda b: (histogram[b], -b))
    estimate = 128 * peak - 1984

    passes = 0
    while passes < 4:
        passes += 1
        s0 = 0
        s1 = 0
        for time, w in timed:
            offset = time - estimate
            if abs(offset) <= window:
                s0 += w
                s1 += w * offset
        assert s0 < 2048 and -(1 << 21) <= s1 < (1 << 21)
        if s0 == 0:
            break
        quotient = rounded_quotient(s1, s0)
        assert abs(quotient) <= window
        estimate += quotient
        assert -2048 <= estimate <= 2047
        if quotient == 0:
            break
    return estimate, passes


# tile

@dataclass
class TileResult:
    jets: list = field(default_factory=list)
    stored: int = 0
    survivors: int = 0
    drop_sector: int = 0
    drop_store: int = 0
    arrival_cycles: list = field(default_factory=list)


def keep(word, vertex, config):
    if word.code == 0 or vertex is None:
        return True
    return abs(word.time - vertex) <= config.limit(word.code)


def build_jets(survivors, config):
    available = [True] * len(survivors)
    jets = []
    while len(jets) < JETS_PER_TILE:
        seed = None
        for number, (word, halo) in enumerate(survivors):
            if available[number] and not halo and word.pt > config.seed_threshold:
                if seed is None or word.pt > survivors[seed][0].pt:
                    seed = number
        if seed is None:
            break

        axis = survivors[seed][0]
        total = 0
        members = 0
        for number, (word, halo) in enumerate(survivors):
            if not available[number]:
                continue
            deta = word.eta - axis.eta
            dphi = wrap_phi(word.phi - axis.phi)
            if deta * deta + dphi * dphi <= config.r2:
                available[number] = False
                total += word.pt
                members += 1
        assert not available[seed] and 1 <= members <= STORE_DEPTH
        jets.append((min(total, 0xFFFF), axis.eta, axis.phi, members))
    return jets


def run_tile(arrivals, vertex, config):
    result = TileResult()
    stored = arrivals[:SLOT_DEPTH]
    result.stored = len(stored)
    result.drop_sector = len(arrivals) - len(stored)
    result.arrival_cycles = [cycle for cycle, _, _ in stored]

    passing = [(word, halo) for _, word, halo in stored if keep(word, vertex, config)]
    survivors = passing[:STORE_DEPTH]
    result.survivors = len(survivors)
    result.drop_store = len(passing) - len(survivors)

    result.jets = build_jets(survivors, config)
    return result


# output words

def jet_word(pt, eta, phi, members, tile, rank, event):
    return (pt | (eta & 0xFFF) << 16 | (phi & 0x7FF) << 28 | members << 39
            | tile << 45 | rank << 48 | (event % 16) << 51)


def null_jet_word(event):
    return (event % 16) << 51


def vertex_word(vertex, event):
    none = vertex is None
    time = 0 if none else vertex & 0xFFF
    return int(none) << 16 | time << 4 | (event % 16)


# frames

@dataclass
class Frame:
    first_cycle: int
    last_cycle: int
    words: list


def track_frames(stimulus, ignore_until, check):
    frames = {name: [] for name in STREAMS}
    armed = False
    quiet = 0
    started = [False] * 3
    current = [None] * 3
    for cycle, beats in enumerate(stimulus):
        if cycle <= ignore_until:
            continue
        if not armed:
            quiet = quiet + 1 if not any(beat[0] for beat in beats) else 0
            armed = quiet >= QUIET_CYCLES
            continue
        for index, (valid, first, last, data) in enumerate(beats):
            if not started[index]:
                if not (valid and first):
                    continue
                started[index] = True
            if current[index] is None:
                if not valid:
                    continue
                if not first:
                    if check:
                        raise ContractError(f"cycle {cycle}: {STREAMS[index]} word outside a frame")
                    continue
                current[index] = Frame(cycle, None, [])
            elif check and (not valid or first):
                raise ContractError(f"cycle {cycle}: {STREAMS[index]} frame broken")
            if not valid:
                continue
            current[index].words.append((cycle, data))
            if last:
                current[index].last_cycle = cycle
                frames[STREAMS[index]].append(current[index])
                current[index] = None
    if check and any(frame is not None for frame in current):
        raise ContractError("frame still open at the end of the stimulus")
    return frames


# outside the contract, frames closer than the spacing or skewed beyond the limit are accepted and
# reported instead, one flag for each event
def check_contract(frames, outside=False):
    for name in STREAMS:
        for frame in frames[name]:
            if not 1 <= len(frame.words) <= FRAME_MAX:
                raise ContractError(f"{name} frame at {frame.first_cycle} has {len(frame.words)} words")
        for before, after in zip(frames[name], frames[name][1:]):
            if after.first_cycle - before.first_cycle < FRAME_SPACING and not outside:
                raise ContractError(f"{name} frames at {before.first_cycle} and {after.first_cycle}")
    counts = {len(frames[name]) for name in STREAMS}
    if len(counts) != 1:
        raise ContractError(f"streams carry different frame counts {counts}")
    triples = list(zip(*(frames[name] for name in STREAMS)))
    aligned = True
    close = [False] * len(triples)
    skewed = []
    for index, triple in enumerate(triples):
        starts = [frame.first_cycle for frame in triple]
        ends = [frame.last_cycle for frame in triple]
        skewed.append(max(starts) - min(starts) > SKEW_MAX or max(ends) - min(ends) > SKEW_MAX)
        if skewed[-1] and not outside:
            raise ContractError(f"skew beyond {SKEW_MAX} at cycle {min(starts)}")
        if index > 0 and any(frame.first_cycle - before.first_cycle < FRAME_SPACING
                             for before, frame in zip(triples[index - 1], triple)):
            close[index - 1] = close[index] = True
        aligned &= len(set(starts)) == 1 and len(set(ends)) == 1
    breaks = [near or skew for near, skew in zip(close, skewed)]
    return aligned and not any(breaks), breaks


# held-back events leave at a fixed rate after a burst, so the idle time grows with their count
def recovery_cycles(events):
    return IDLE_RECOVERY_CYCLES + IDLE_RECOVERY_CYCLES_PER_EVENT * events


# after a break of the contract, events keep no guarantee until the inputs have been idle long enough
def guaranteed_events(frames, breaks):
    guaranteed = []
    broken = False
    unsettled = 0
    last_word = None
    for triple, breaking in zip(zip(*(frames[name] for name in STREAMS)), breaks):
        start = min(frame.first_cycle for frame in triple)
        if broken and start - last_word - 1 >= recovery_cycles(unsettled):
            broken = False
            unsettled = 0
        broken |= breaking
        if broken:
            unsettled += 1
        guaranteed.append(not broken)
        end = max(frame.last_cycle for frame in triple)
        last_word = end if last_word is None else max(last_word, end)
    return guaranteed


# whole block

@dataclass
class AhbOperation:
    cycle: int
    kind: int
    address: int
    data: int = 0
    expected_response: int = 0
    expected_data: int = 0


AHB_WRITE = 1
AHB_READ = 2
AHB_READ_ANY = 3


@dataclass
class Event:
    number: int
    first_cycle: int
    track_last_cycle: int
    candidate_last_cycle: int
    config: Config
    vertex: object
    passes: int
    tiles: list
    lane_first: tuple = ()
    lane_last: tuple = ()
    vertex_word: int = 0
    jet_words: list = field(default_factory=list)
    guaranteed: bool = True


@dataclass
class Result:
    events: list
    operations: list
    counters: tuple
    aligned: bool
    fixed_counters: tuple = (True,) * 5

    @property
    def vertex_words(self):
        return [event.vertex_word for event in self.events]

    @property
    def jet_words(self):
        return [pair for event in self.events for pair in event.jet_words]


# history holds (start cycle, configuration after the operation)
def run_operations(operations, reset_cycle):
    config = Config()
    history = [(None, config)]
    resolved = []
    reset_done = reset_cycle is None
    for operation in operations:
        if not reset_done and operation.cycle >= reset_cycle:
            config = Config()
            history.append((reset_cycle, config))
            reset_done = True
        if operation.kind == AHB_WRITE:
            accepted, config = register_write(config, operation.address, operation.data)
            history.append((operation.cycle, config))
            resolved.append(replace(operation, expected_response=0 if accepted else 1))
        else:
            value = register_read(config, operation.address)
            if value is None and operation.address not in COUNTER_ADDRESSES:
                resolved.append(replace(operation, expected_response=1, expected_data=0))
            else:
                resolved.append(replace(operation, expected_response=0,
                                        expected_data=value or 0))
    if not reset_done:
        history.append((reset_cycle, Config()))
    return history, resolved


def config_for(history, first_cycle, reset_cycle):
    config = Config()
    for cycle, value in history:
        if cycle is None:
            continue
        if reset_cycle is not None and cycle < reset_cycle:
            continue
        if cycle < first_cycle:
            config = value
    return config


def run(stimulus, operations=(), reset_cycle=None, reset_ignore=RESET_IGNORE_CYCLES,
        start_ignore=-1, outside=False):
    # stimulus holds one (trk, cand0, cand1) per cycle, each (valid, first, last, data)
    ignore_until = start_ignore if reset_cycle is None else reset_cycle + reset_ignore
    frames = track_frames(stimulus, ignore_until, check=True)
    aligned, breaks = check_contract(frames, outside)
    guaranteed = guaranteed_events(frames, breaks)
    history, resolved = run_operations(list(operations), reset_cycle)

    events = []
    for number, (track, cand0, cand1) in enumerate(zip(*(frames[name] for name in STREAMS))):
        first_cycle = min(track.first_cycle, cand0.first_cycle, cand1.first_cycle)
        config = config_for(history, first_cycle, reset_cycle)
        tracks = [decode(data) for _, data in track.words]
        vertex, passes = estimate_vertex(tracks, config.window)

        lanes = []
        for lane, frame in enumerate((cand0, cand1)):
            lanes.extend((cycle, lane, decode(data)) for cycle, data in frame.words)
        lanes.sort(key=lambda item: (item[0], item[1]))
        arrivals = [[] for _ in range(TILES)]
        for cycle, _, word in lanes:
            if word.null:
                continue
            arrivals[sector_of(word.phi)].append((cycle, word, False))
            arrivals[halo_sector_of(word.phi)].append((cycle, word, True))
        tiles = [run_tile(arrivals[tile], vertex, config) for tile in range(TILES)]

        event = Event(number, first_cycle, track.last_cycle,
                      max(cand0.last_cycle, cand1.last_cycle), config, vertex, passes, tiles,
                      (cand0.first_cycle, cand1.first_cycle), (cand0.last_cycle, cand1.last_cycle))
        event.vertex_word = vertex_word(vertex, number)
        words = []
        for rank in range(JETS_PER_TILE):
            for tile, result in enumerate(tiles):
                if rank < len(result.jets):
                    words.append(jet_word(*result.jets[rank], tile, rank, number))
        if not words:
            words = [null_jet_word(number)]
        event.jet_words = [(word, index == len(words) - 1) for index, word in enumerate(words)]
        event.guaranteed = guaranteed[number]
        events.append(event)

    counters = (
        len(events) & 0xFFFFFFFF,
        sum(len(tile.jets) for event in events for tile in event.tiles),
        sum(tile.drop_sector for event in events for tile in event.tiles),
        sum(tile.drop_store for event in events for tile in event.tiles),
        0,
    )
    return Result(events, resolved, counters, aligned, fixed_counters(events))


# EVENTS counts the vtx_ words, one an event. An event without guarantee moves JETS and DROP_OVERFLOW
# as it may, but DROP_SECTOR and DROP_STORE only if it brings a tile more than 64 or 32 candidates.
def fixed_counters(events):
    free = [event for event in events if not event.guaranteed]
    most = max((tile.stored + tile.drop_sector for event in free for tile in event.tiles), default=0)
    return (True, not free, most <= SLOT_DEPTH, most <= STORE_DEPTH, not free)
