from dataclasses import dataclass, field

STUB_DEPTH = 8
BUDGET = 448
SKEW_WINDOW = 16
HALF_PERIOD = 243
TILES = 12
LINKS = 4
LAYERS = 3

# enumerator timing used to decide whether a bank is still held
START_CYCLES = 3
OPERAND_CYCLES = 2
TIMING_MARGIN = 4

# cycles from the start of an APB write to the latest possible landing
APB_EARLY = 32
APB_LATE = 150

PROJECTION_RADII = (23, 88, 108)
SECTOR_EDGES = tuple(s * 16384 // 12 for s in range(13))
RECIP = tuple([0] + [65535 // n for n in range(1, 128)])

WINDOW_RESET = 0xFF7FF800
CUT_CURVATURE_RESET = 0x3FFF
CUT_IMPACT_RESET = 0xFFF
OVERLAP_RESET = 0x040

ADDR_CUT_CURVATURE = 0x0008
ADDR_CUT_IMPACT = 0x000C
ADDR_OVERLAP = 0x0010
ADDR_TILE_BASE = 0x1000
CFG_CUT_CURVATURE = 40
CFG_CUT_IMPACT = 41

TILE_COUNTERS = ("DROP_L2", "DROP_L3", "DROP_L4", "TRUNCATED", "ABORTED", "TRIPLETS_LAST")
COUNTER_MAX = 0xFFFF

INFINITY = float("inf")


class TimingError(Exception):
    """The outcome depends on cycle timing that the specification leaves open."""


# fixed point

def sat(bits, value):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def recip(n):
    return RECIP[n & 127]


def count_up(value):
    return min(value + 1, COUNTER_MAX)


# stub words

@dataclass(frozen=True)
class Stub:
    r: int
    phi: int
    z: int
    bend: int


@dataclass(frozen=True)
class StubWord:
    valid: bool
    start: bool
    layer: int
    stub: Stub


def decode_stub_word(word):
    stub = Stub(r=word >> 6 & 127, phi=signed(word >> 13, 14), z=signed(word >> 27, 8), bend=signed(word >> 35, 7))
    return StubWord(valid=bool(word & 1), start=bool(word >> 1 & 1), layer=word >> 2 & 15, stub=stub)


def encode_stub_word(valid, start, layer, stub):
    word = int(valid) | int(start) << 1 | (layer & 15) << 2 | (stub.r & 127) << 6
    return word | (stub.phi & 0x3FFF) << 13 | (stub.z & 255) << 27 | (stub.bend & 127) << 35


def encode_tile_stub(layer, bank, stub):
    word = (stub.r & 127) | (stub.phi & 0x3FFF) << 7 | (stub.z & 255) << 21 | (stub.bend & 127) << 29
    return word | (layer & 3) << 36 | (bank & 1) << 38


def decode_tile_stub(word):
    stub = Stub(r=word & 127, phi=signed(word >> 7, 14), z=signed(word >> 21, 8), bend=signed(word >> 29, 7))
    return word >> 36 & 3, word >> 38 & 1, stub


# sector decode

def home_sector(phi):
    u = phi + 8192
    for sector in range(TILES):
        if SECTOR_EDGES[sector] <= u < SECTOR_EDGES[sector + 1]:
            return sector
    raise ValueError(f"phi {phi} outside the nonant")


def sectors_of(phi, overlap):
    u = phi + 8192
    sector = home_sector(phi)
    result = [sector]
    if sector >= 1 and u < SECTOR_EDGES[sector] + overlap:
        result.insert(0, sector - 1)
    if sector <= TILES - 2 and u >= SECTOR_EDGES[sector + 1] - overlap:
        result.append(sector + 1)
    return result


# window table and enumerator

def window_fields(entry):
    return signed(entry, 12), signed(entry >> 12, 12), entry >> 24 & 255


def window_entry(pair_lo, pair_hi, third_half):
    return (pair_lo & 0xFFF) | (pair_hi & 0xFFF) << 12 | (third_half & 255) << 24


def window_index(bend):
    return (bend & 127) >> 2


def enumerate_triplets(inner, middle, outer, windows, budget=BUDGET):
    triplets = []
    for i, a in enumerate(inner):
        pair_lo, pair_hi, third_half = window_fields(windows[window_index(a.bend)])
        for j, b in enumerate(middle):
            if not pair_lo <= b.phi - a.phi <= pair_hi:
                continue
            for k, c in enumerate(outer):
                if abs(c.phi + a.phi - 2 * b.phi) <= third_half:
                    if len(triplets) == budget:
                        return triplets, True
                    triplets.append((i, j, k))
    return triplets, False


# triplet calculator and projector

@dataclass(frozen=True)
class Fit:
    geometry_ok: bool
    curvature: int
    phi0: int
    impact: int
    tan_lambda: int
    z0: int
    projections: tuple
    saturated: int


def fit_triplet(inner, middle, outer, table=RECIP):
    # table stands for the reciprocal table of the three divisions by radius differences; a test
    # passes a changed copy to see which seeds an error in one entry would change. The projection
    # radii are constants and keep RECIP.
    r1, r2, r3 = inner.r, middle.r, outer.r
    p1, p2, p3 = inner.phi, middle.phi, outer.phi
    z1, z3 = inner.z, outer.z

    dr12 = r2 - r1
    dr23 = r3 - r2
    dr13 = r3 - r1
    geometry_ok = dr12 > 0 and dr23 > 0

    dp12 = p2 - p1
    dp23 = p3 - p2
    dz13 = z3 - z1

    d12 = sat(18, (dp12 * table[dr12 & 127]) >> 8)
    d23 = sat(18, (dp23 * table[dr23 & 127]) >> 8)
    t = sat(14, (dz13 * table[dr13 & 127]) >> 8)
    e = sat(16, ((d12 - d23) * table[dr13 & 127]) >> 16)
    b2 = e * r3 - d12
    curvature = sat(14, b2 >> 2)
    c8 = e * (r1 * r2 * r3)
    impact = sat(12, c8 >> 16)
    c = sat(24, c8 >> 8)
    phi0f = (p1 << 8) + b2 * r1 + e * (r2 * r3)
    phi0 = sat(14, phi0f >> 8)
    z0f = (z1 << 8) - t * r1
    z0 = sat(12, z0f >> 6)

    projections, saturated = project(phi0f, b2, c, z0f, t)
    return Fit(geometry_ok, curvature, phi0, impact, t, z0, projections, saturated)


def project(phi0f, b2, c, z0f, t):
    projections = []
    saturated = 0
    for bit, radius in enumerate(PROJECTION_RADII):
        pf = phi0f - b2 * radius - ((c * recip(radius)) >> 8)
        zf = z0f + t * radius
        phi = sat(14, pf >> 8)
        z = sat(8, zf >> 8)
        if phi != pf >> 8 or z != zf >> 8:
            saturated |= 1 << bit
        projections.append((phi, z))
    return tuple(projections), saturated


def passes_cuts(fit, cut_curvature, cut_impact):
    return fit.geometry_ok and abs(fit.curvature) <= cut_curvature and abs(fit.impact) <= cut_impact


# seed word

SEED_FIELDS = (
    ("event", 0, 4),
    ("sector", 4, 4),
    ("curvature", 8, 14),
    ("phi0", 22, 14),
    ("impact", 36, 12),
    ("tan_lambda", 48, 14),
    ("z0", 62, 12),
    ("phi_l1", 74, 14),
    ("z_l1", 88, 8),
    ("phi_l5", 96, 14),
    ("z_l5", 110, 8),
    ("phi_l6", 118, 14),
    ("z_l6", 132, 8),
    ("saturated", 140, 3),
    ("index_l2", 143, 4),
    ("index_l3", 147, 4),
    ("index_l4", 151, 4),
    ("inner_bend", 155, 7),
)
SIGNED_SEED_FIELDS = {"curvature", "phi0", "impact", "tan_lambda", "z0", "phi_l1", "z_l1", "phi_l5", "z_l5",
                      "phi_l6", "z_l6", "inner_bend"}


def pack_seed(values):
    word = 0
    for name, low, width in SEED_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def unpack_seed(word):
    values = {}
    for name, low, width in SEED_FIELDS:
        raw = word >> low & ((1 << width) - 1)
        values[name] = signed(raw, width) if name in SIGNED_SEED_FIELDS else raw
    return values


def make_seed(event_number, sector, indices, inner, fit):
    (phi_l1, z_l1), (phi_l5, z_l5), (phi_l6, z_l6) = fit.projections
    return pack_seed({
        "event": event_number, "sector": sector, "curvature": fit.curvature, "phi0": fit.phi0,
        "impact": fit.impact, "tan_lambda": fit.tan_lambda, "z0": fit.z0,
        "phi_l1": phi_l1, "z_l1": z_l1, "phi_l5": phi_l5, "z_l5": z_l5, "phi_l6": phi_l6, "z_l6": z_l6,
        "saturated": fit.saturated, "index_l2": indices[0], "index_l3": indices[1], "index_l4": indices[2],
        "inner_bend": inner.bend,
    })


def tile_seed(seed):
    return (seed >> 8) << 4 | (seed & 15)


def top_seed(tile_word, sector):
    return (tile_word >> 4) << 8 | sector << 4 | (tile_word & 15)


# router

@dataclass
class TileInput:
    open: tuple = None
    close: int = None
    valid: list = field(default_factory=lambda: [False] * LINKS)
    words: list = field(default_factory=lambda: [0] * LINKS)


class Router:
    def __init__(self, overlap_writes=()):
        self.overlap = OVERLAP_RESET
        self.overlap_writes = sorted(overlap_writes)
        self.window_open = False
        self.window_start = None
        self.last_open = None
        self.joined = []
        self.link_event = [None] * LINKS
        self.link_started = [False] * LINKS
        self.event_count = 0
        self.pending_close = None
        self.open_cycles = []
        self.missing = [0] * LINKS
        self.discarded = [0] * LINKS
        self.late_starts = []
        self.tile_inputs = [dict() for _ in range(TILES)]

    def tile_input(self, sector, cycle):
        return self.tile_inputs[sector].setdefault(cycle, TileInput())

    def step(self, cycle, words):
        while self.overlap_writes and self.overlap_writes[0][0] <= cycle:
            self.overlap = self.overlap_writes.pop(0)[1] & 0x1FF

        if self.pending_close is not None:
            for sector in range(TILES):
                self.tile_input(sector, cycle).close = self.pending_close
            self.pending_close = None

        decoded = [decode_stub_word(word) for word in words]
        self.take_starts(cycle, decoded)
        self.route(cycle, decoded)
        self.close_window(cycle)

    def take_starts(self, cycle, decoded):
        starting = [link for link in range(LINKS) if decoded[link].start]
        if not starting:
            return

        if not self.window_open and (self.last_open is None or cycle - self.last_open >= HALF_PERIOD):
            self.window_open = True
            self.window_start = cycle
            self.last_open = cycle
            self.joined = []
            event = self.event_count
            self.event_count += 1
            self.open_cycles.append(cycle)
            for sector in range(TILES):
                self.tile_input(sector, cycle).open = (event & 1, event & 15)

        for link in starting:
            self.link_started[link] = True
            if self.window_open:
                if link not in self.joined:
                    self.joined.append(link)
                    self.link_event[link] = self.event_count - 1
            else:
                # a late start joins no event; a link already aligned keeps its event
                self.late_starts.append((cycle, link))

    def route(self, cycle, decoded):
        for link, word in enumerate(decoded):
            if not word.valid:
                continue
            event = self.link_event[link]
            if event is None:
                if self.link_started[link]:
                    self.discarded[link] = count_up(self.discarded[link])
                continue
            if word.layer not in (2, 3, 4):
                continue
            tile_word = encode_tile_stub(word.layer - 2, event & 1, word.stub)
            for sector in range(TILES):
                lane = self.tile_input(sector, cycle)
                lane.words[link] = tile_word
            for sector in sectors_of(word.stub.phi, self.overlap):
                self.tile_input(sector, cycle).valid[link] = True

    def close_window(self, cycle):
        if not self.window_open:
            return
        if len(self.joined) < LINKS and cycle - self.window_start < SKEW_WINDOW - 1:
            return
        self.window_open = False
        for link in range(LINKS):
            if link not in self.joined:
                self.link_event[link] = None
                self.missing[link] = count_up(self.missing[link])
        if self.event_count >= 2:
            self.pending_close = (self.event_count - 2) & 1


# tile

@dataclass
class TileConfig:
    windows: tuple = (WINDOW_RESET,) * 32
    cut_curvature: int = CUT_CURVATURE_RESET
    cut_impact: int = CUT_IMPACT_RESET

    def apply(self, index, value):
        if index < 32:
            windows = list(self.windows)
            windows[index] = value & 0xFFFFFFFF
            return TileConfig(tuple(windows), self.cut_curvature, self.cut_impact)
        if index == CFG_CUT_CURVATURE:
            return TileConfig(self.windows, value & 0x3FFF, self.cut_impact)
        if index == CFG_CUT_IMPACT:
            return TileConfig(self.windows, self.cut_curvature, value & 0xFFF)
        raise ValueError(f"configuration index {index} is not modelled")


@dataclass
class ConfigWrite:
    index: int
    value: int
    cycle: int = None
    event: int = None


@dataclass
class Event:
    index: int
    number: int
    bank: int
    opened: int
    buffers: list = field(default_factory=lambda: [[] for _ in range(LAYERS)])
    closed: int = None
    start: tuple = None
    end: tuple = None
    config: TileConfig = None
    triplets: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    seeds: list = field(default_factory=list)
    truncated: bool = False
    forced: bool = False
    aborted: str = None

    @property
    def count(self):
        if self.aborted == "enumerating":
            return None
        if self.aborted:
            return 0
        return len(self.triplets)

    @property
    def prefix(self):
        return self.aborted == "enumerating"


class Tile:
    def __init__(self, sector=0, stub_depth=STUB_DEPTH, config_writes=(), forced_aborts=(), report_empty=True):
        self.sector = sector
        self.stub_depth = stub_depth
        self.config_writes = list(config_writes)
        self.forced_aborts = set(forced_aborts)
        self.report_empty = report_empty
        self.banks = [None, None]
        self.events = []
        self.queue = []
        self.drops = [0] * LAYERS
        self.aborted = 0

    def run(self, inputs):
        for cycle in sorted(inputs):
            step = inputs[cycle]
            if step.open is not None:
                self.open_bank(cycle, *step.open)
            self.write_stubs(cycle, step)
            if step.close is not None:
                self.close_bank(cycle, step.close)
        return self

    def open_bank(self, cycle, bank, number):
        held = self.banks[bank]
        if held is not None:
            state = self.state_at(held, cycle)
            if state != "done":
                self.abort(held, cycle, state)
        event = Event(index=len(self.events), number=number, bank=bank, opened=cycle)
        event.forced = event.index in self.forced_aborts
        self.events.append(event)
        self.banks[bank] = event

    def state_at(self, event, cycle):
        if event.closed is None:
            return "filling"
        if event.forced:
            return "enumerating"
        if cycle > event.end[1] + TIMING_MARGIN:
            return "done"
        if cycle + TIMING_MARGIN < event.start[0]:
            return "waiting"
        if cycle + TIMING_MARGIN < event.end[0]:
            return "enumerating"
        raise TimingError(f"tile {self.sector}: open at cycle {cycle} meets the end of event {event.index}")

    def abort(self, event, cycle, state):
        self.aborted = count_up(self.aborted)
        event.aborted = state
        event.end = (cycle, cycle)
        if state != "enumerating":
            event.triplets, event.kept, event.seeds, event.truncated = [], [], [], False
        if event not in self.queue:
            return
        position = self.queue.index(event)
        if state == "waiting":
            self.queue.remove(event)
        else:
            position += 1
        for later in self.queue[position:]:
            self.schedule(later)

    def write_stubs(self, cycle, step):
        for link in range(LINKS):
            if not step.valid[link]:
                continue
            layer, bank, stub = decode_tile_stub(step.words[link])
            if layer == 3:
                raise ValueError(f"tile {self.sector}: layer code 3 at cycle {cycle}")
            if step.close == bank:
                raise TimingError(f"tile {self.sector}: stub for bank {bank} in its close cycle {cycle}")
            event = self.banks[bank]
            if event is None or event.closed is not None or len(event.buffers[layer]) >= self.stub_depth:
                self.drops[layer] = count_up(self.drops[layer])
            else:
                event.buffers[layer].append(stub)

    def close_bank(self, cycle, bank):
        event = self.banks[bank]
        if event is None or event.closed is not None:
            return
        if event.opened == cycle:
            raise TimingError(f"tile {self.sector}: bank {bank} opened and closed in cycle {cycle}")
        event.closed = cycle
        self.queue.append(event)
        self.schedule(event)

    def schedule(self, event):
        position = self.queue.index(event)
        if position == 0:
            event.start = (event.closed, event.closed)
        else:
            before = self.queue[position - 1].end
            event.start = (max(event.closed, before[0]), max(event.closed, before[1]))
        event.config = self.config_at(event)
        self.evaluate(event)
        if event.forced or event.start[0] == INFINITY:
            event.end = (INFINITY, INFINITY)
        else:
            issued = len(event.triplets)
            inner = len(event.buffers[0])
            event.end = (event.start[0] + issued, event.start[1] + START_CYCLES + issued + inner + OPERAND_CYCLES)

    def config_at(self, event):
        config = TileConfig()
        for write in self.config_writes:
            if write.event is not None:
                applies = write.event <= event.index
            elif write.cycle + TIMING_MARGIN < event.start[0]:
                applies = True
            elif write.cycle > event.start[1] + TIMING_MARGIN:
                applies = False
            else:
                raise TimingError(f"tile {self.sector}: write at cycle {write.cycle} meets the start of event "
                                  f"{event.index}")
            if applies:
                config = config.apply(write.index, write.value)
        return config

    def evaluate(self, event):
        inner, middle, outer = event.buffers
        event.triplets, event.truncated = enumerate_triplets(inner, middle, outer, event.config.windows)
        event.kept, event.seeds = [], []
        for position, (i, j, k) in enumerate(event.triplets):
            fit = fit_triplet(inner[i], middle[j], outer[k])
            if passes_cuts(fit, event.config.cut_curvature, event.config.cut_impact):
                event.kept.append(position)
                event.seeds.append(make_seed(event.number, self.sector, (i, j, k), inner[i], fit))

    def enumerated(self):
        return [event for event in self.queue if event.aborted != "waiting"]

    def triplets_last(self):
        ended = []
        for event in self.events:
            if event.aborted:
                ended.append((event.end, event.count))
            elif event.closed is not None and (event.count or self.report_empty):
                ended.append((event.end, event.count))
        if not ended:
            return 0
        last = max(ended, key=lambda item: item[0][1])
        rivals = [count for end, count in ended if end[1] >= last[0][0]]
        if last[0][1] == INFINITY or any(count != last[1] for count in rivals):
            return None
        return last[1]

    def counters(self):
        truncated = 0
        for event in self.events:
            if event.truncated and not event.aborted:
                truncated = count_up(truncated)
            elif event.truncated and event.prefix:
                truncated = None
                break
        return {
            "DROP_L2": self.drops[0], "DROP_L3": self.drops[1], "DROP_L4": self.drops[2],
            "TRUNCATED": truncated, "ABORTED": self.aborted, "TRIPLETS_LAST": self.triplets_last(),
        }

    def seeds(self):
        result = []
        for event in self.enumerated():
            for seed in event.seeds:
                result.append((seed, event))
        return result


# top level

@dataclass
class TopResult:
    router: Router
    tiles: list
    apb_events: list

    def seeds(self, sector):
        return self.tiles[sector].seeds()

    def counters(self):
        values = []
        for tile in self.tiles:
            counters = tile.counters()
            values.extend(counters[name] for name in TILE_COUNTERS)
        values.extend(self.router.missing)
        values.extend(self.router.discarded)
        values.append(min(self.router.event_count, COUNTER_MAX))
        return values


def split_links(line):
    return [line >> (42 * link) & ((1 << 42) - 1) for link in range(LINKS)]


def apb_event(cycle, open_cycles):
    if cycle == 0:
        return 0
    opened = [index for index, start in enumerate(open_cycles) if start + APB_EARLY <= cycle]
    if not opened:
        raise TimingError(f"APB write at cycle {cycle} lands before the first event is 32 cycles old")
    event = opened[-1]
    if event + 1 < len(open_cycles) and cycle + APB_LATE > open_cycles[event + 1]:
        raise TimingError(f"APB write at cycle {cycle} may land after event {event + 1} starts")
    return event


def run_top(lines, apb_writes=(), stub_depth=STUB_DEPTH, forced_aborts=(), report_empty=True):
    words = [split_links(line) for line in lines]

    overlap_writes = []
    for cycle, address, data in apb_writes:
        if address == ADDR_OVERLAP:
            busy = [c for c in range(cycle, min(cycle + APB_LATE, len(words)))
                    if any(decode_stub_word(word).valid for word in words[c])]
            if busy and cycle != 0:
                raise TimingError(f"OVERLAP write at cycle {cycle} meets a stub at cycle {busy[0]}")
            overlap_writes.append((cycle, data))

    router = Router(overlap_writes)
    for cycle in range(len(words) + SKEW_WINDOW + 2):
        router.step(cycle, words[cycle] if cycle < len(words) else [0] * LINKS)

    config_writes = [[] for _ in range(TILES)]
    apb_events = []
    for cycle, address, data in apb_writes:
        if address == ADDR_OVERLAP:
            apb_events.append(None)
            continue
        event = apb_event(cycle, router.open_cycles)
        apb_events.append(event)
        if address in (ADDR_CUT_CURVATURE, ADDR_CUT_IMPACT):
            index = CFG_CUT_CURVATURE if address == ADDR_CUT_CURVATURE else CFG_CUT_IMPACT
            for sector in range(TILES):
                config_writes[sector].append(ConfigWrite(index, data, event=event))
        elif ADDR_TILE_BASE <= address < ADDR_TILE_BASE + 0x100 * TILES and address & 0xFF < 0x80:
            sector = (address - ADDR_TILE_BASE) >> 8
            config_writes[sector].append(ConfigWrite((address & 0xFF) >> 2, data, event=event))
        else:
            raise ValueError(f"APB write to {address:#06x} is not modelled")

    tiles = []
    for sector in range(TILES):
        forced = [event for tile, event in forced_aborts if tile == sector]
        tile = Tile(sector, stub_depth, config_writes[sector], forced, report_empty)
        tiles.append(tile.run(router.tile_inputs[sector]))
    return TopResult(router, tiles, apb_events)


# tile level

def split_tile_line(line):
    step = TileInput()
    for link in range(LINKS):
        step.words[link] = line >> (39 * link) & ((1 << 39) - 1)
        step.valid[link] = bool(line >> (156 + link) & 1)
    if line >> 160 & 1:
        step.open = (line >> 161 & 1, line >> 162 & 15)
    if line >> 166 & 1:
        step.close = line >> 167 & 1
    return step


def join_tile_line(step):
    line = 0
    for link in range(LINKS):
        line |= (step.words[link] & ((1 << 39) - 1)) << (39 * link)
        line |= int(step.valid[link]) << (156 + link)
    if step.open is not None:
        line |= 1 << 160 | step.open[0] << 161 | step.open[1] << 162
    if step.close is not None:
        line |= 1 << 166 | step.close << 167
    return line


def run_tile(lines, cfg_writes=(), stub_depth=STUB_DEPTH, forced_aborts=(), report_empty=True):
    inputs = {cycle: split_tile_line(line) for cycle, line in enumerate(lines) if line}
    writes = [ConfigWrite(index, data, cycle=cycle) for cycle, index, data in cfg_writes]
    return Tile(0, stub_depth, writes, forced_aborts, report_empty).run(inputs)
