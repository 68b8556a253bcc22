# -----------------------------------------------------------------------------
# jlte_ref.py  Transaction-level reference model of Jonkoping-LTE
# -----------------------------------------------------------------------------

from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes and constants
# -----------------------------------------------------------------------------

BIN_COUNT       = 32
FORBIDDEN_BIN   = 31
COUNT_MAX       = (1 << 32) - 1
TUPLE_MASK      = (1 << 64) - 1
ADDRESS_MASK    = (1 << 48) - 1

DRAIN_ITERATIONS = 32
DRAIN_DROPPED    = 33
DRAIN_SLIPS      = 34

KIND_LOAD  = 1
KIND_STORE = 2

RUN_START = 1
RUN_STOP  = 2

BANK_COUNT   = 4
BANK_WORDS   = 256
TILE_COUNT   = 8

CFG_BASE_LO  = 0x049
CFG_BASE_HI  = 0x04A
CFG_ITER     = 0x04B
CFG_RUN      = 0x04C
CFG_CAM      = 0x100

AXI_HIST     = 0x08000
AXI_CONFIG   = 0x40000


def saturating_add(a, b):
    return min(a + b, COUNT_MAX)


# -----------------------------------------------------------------------------
# Allowed-set CAM
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class CamEntry:
    value: int
    mask:  int
    bin:   int
    valid: bool = True

    def matches(self, tuple_value):
        return self.valid and ((tuple_value ^ self.value) & self.mask) == 0

    def config_words(self):
        """Field words 0..4 in configuration order."""
        return [self.value & 0xFFFFFFFF,
                (self.value >> 32) & 0xFFFFFFFF,
                self.mask & 0xFFFFFFFF,
                (self.mask >> 32) & 0xFFFFFFFF,
                (int(self.valid) << 5) | (self.bin & 0x1F)]

    @classmethod
    def from_words(cls, words):
        return cls(value=words[0] | (words[1] << 32),
                   mask=words[2] | (words[3] << 32),
                   bin=words[4] & 0x1F,
                   valid=bool((words[4] >> 5) & 1))


def classify(entries, tuple_value):
    """Return (bin, forbidden) for one tuple; the lowest matching entry wins."""
    for entry in entries:
        if entry is not None and entry.matches(tuple_value):
            return entry.bin, False
    return FORBIDDEN_BIN, True


def cam_config_address(entry, field):
    return CFG_CAM + entry * 8 + field


# -----------------------------------------------------------------------------
# Fabric formats
# -----------------------------------------------------------------------------

def encode_tag(generation, thread, op_index):
    return ((generation & 3) << 6) | ((thread & 3) << 4) | (op_index & 0xF)


def decode_tag(tag):
    return (tag >> 6) & 3, (tag >> 4) & 3, tag & 0xF


def pass_number(run_number, wrap):
    return ((run_number & 0xFFF) << 12) | (wrap & 0xFFF)


def request_address(base, iteration, slot):
    offset = ((iteration & 0xFFFF) << 6) | ((slot & 7) << 3)
    return (base + offset) & ADDRESS_MASK


def store_data(pass_value, value):
    return ((pass_value & 0xFFFFFF) << 40) | (value & 0xFF)


def encode_request(kind, tag, address, data=0):
    word = tag & 0xFF
    word |= (kind & 3) << 8
    word |= (address & ADDRESS_MASK) << 16
    if kind == KIND_STORE:
        word |= (data & ((1 << 64) - 1)) << 64
    return word


def decode_request(word):
    return {"tag": word & 0xFF,
            "kind": (word >> 8) & 3,
            "address": (word >> 16) & ADDRESS_MASK,
            "data": (word >> 64) & ((1 << 64) - 1)}


def encode_response(tag, data):
    return ((data & ((1 << 64) - 1)) << 8) | (tag & 0xFF)


def decode_response(word):
    return word & 0xFF, (word >> 8) & ((1 << 64) - 1)


def observed_value(data, current_pass):
    """A load that carries another pass number reads the initial value 0."""
    if (data >> 40) & 0xFFFFFF == current_pass & 0xFFFFFF:
        return data & 0xFF
    return 0


def run_word(command, generation, run_number):
    return (command & 3) | ((generation & 3) << 2) | ((run_number & 0xFFF) << 16)


def program_word(kind, slot=0, tuple_byte=0, value=0, skew_mask=0):
    return ((kind & 3) | ((slot & 7) << 2) | ((tuple_byte & 7) << 5)
            | ((value & 0xFF) << 8) | ((skew_mask & 0x3F) << 16))


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Tile:
    def __init__(self, tile_id=0, entry_count=32):
        self.tile_id = tile_id
        self.entry_count = entry_count
        self.reset()

    def reset(self):
        self.cam_words = [[0, 0, 0, 0, 0] for _ in range(self.entry_count)]
        self.base = 0
        self.iteration_limit = 0
        self.counters = [0] * (DRAIN_SLIPS + 1)
        self.generation = 0
        self.run_number = 0
        self.running = False
        self.forbidden_seen = False
        self.dropped_seen = False
        self.iteration = 0
        self.completed = 0
        self.wrap = 0
        self.tuple = 0

    # configuration
    def write_config(self, address, data):
        if CFG_CAM <= address < CFG_CAM + 8 * self.entry_count:
            entry, field = divmod(address - CFG_CAM, 8)
            if field < 5:
                self.cam_words[entry][field] = data & 0xFFFFFFFF
        elif address == CFG_BASE_LO:
            self.base = (self.base & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif address == CFG_BASE_HI:
            self.base = (self.base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == CFG_ITER:
            self.iteration_limit = data & 0xFFFFFFFF
        elif address == CFG_RUN:
            command = data & 3
            if command == RUN_START:
                self.start((data >> 2) & 3, (data >> 16) & 0xFFF)
            elif command == RUN_STOP:
                self.running = False

    @property
    def entries(self):
        return [CamEntry.from_words(words) for words in self.cam_words]

    def start(self, generation, run_number):
        self.generation = generation
        self.run_number = run_number
        self.running = True
        self.forbidden_seen = False
        self.dropped_seen = False
        self.iteration = 0
        self.completed = 0
        self.wrap = 0
        self.tuple = 0

    @property
    def current_pass(self):
        return pass_number(self.run_number, self.wrap)

    def address(self, slot):
        return request_address(self.base, self.iteration, slot)

    # capture and classification
    def capture(self, tuple_byte, data):
        shift = 8 * (tuple_byte & 7)
        byte = observed_value(data, self.current_pass)
        self.tuple = (self.tuple & ~(0xFF << shift)) | (byte << shift)

    def end_iteration(self):
        bin_index, forbidden = classify(self.entries, self.tuple)
        self.counters[bin_index] = saturating_add(self.counters[bin_index], 1)
        self.forbidden_seen |= forbidden
        self.counters[DRAIN_ITERATIONS] = saturating_add(self.counters[DRAIN_ITERATIONS], 1)
        self.iteration = (self.iteration + 1) & 0xFFFF
        if self.iteration == 0:
            self.wrap = (self.wrap + 1) & 0xFFF
        self.tuple = 0
        self.completed = saturating_add(self.completed, 1)
        if self.iteration_limit and self.completed >= self.iteration_limit:
            self.running = False
        return bin_index, forbidden

    def classify_tuple(self, tuple_value):
        self.tuple = tuple_value & TUPLE_MASK
        return self.end_iteration()

    def drop_response(self):
        self.counters[DRAIN_DROPPED] = saturating_add(self.counters[DRAIN_DROPPED], 1)
        self.dropped_seen = True

    def drain(self, index, increment_bin=None):
        """Read and clear one counter; an increment of the same counter in that cycle is kept."""
        if index > DRAIN_SLIPS:
            return 0
        value = self.counters[index]
        self.counters[index] = 1 if increment_bin == index else 0
        if increment_bin is not None and increment_bin != index:
            self.counters[increment_bin] = saturating_add(self.counters[increment_bin], 1)
        return value


# -----------------------------------------------------------------------------
# Histogram accumulator
# -----------------------------------------------------------------------------

def sram_location(test, bin_index):
    """Return (bank, word, half) of one histogram count."""
    bank = (bin_index >> 1) & 3
    word = ((test & 0x3F) << 2) | ((bin_index >> 3) & 3)
    return bank, word, bin_index & 1


def hist_axi_address(test, bin_index):
    return AXI_HIST + 128 * test + 4 * bin_index


def config_axi_address(select, cfg_address):
    return AXI_CONFIG + (select << 14) + (cfg_address << 2)


class Histogram:
    def __init__(self, fill=0):
        self.banks = [[fill] * BANK_WORDS for _ in range(BANK_COUNT)]
        self.tile_iterations = [0] * TILE_COUNT
        self.tile_dropped = [0] * TILE_COUNT
        self.tile_slips = [0] * TILE_COUNT

    def read(self, test, bin_index):
        bank, word, half = sram_location(test, bin_index)
        return (self.banks[bank][word] >> (32 * half)) & COUNT_MAX

    def row(self, test):
        return [self.read(test, b) for b in range(BIN_COUNT)]

    def clear(self, test):
        for bin_index in range(0, BIN_COUNT, 2):
            bank, word, _ = sram_location(test, bin_index)
            self.banks[bank][word] = 0

    def drain(self, test, tile_counts, first):
        """Accumulate one drain of every tile (tile_counts[tile][index], indices 0..34)."""
        sums = [0] * BIN_COUNT
        for counts in tile_counts:
            for bin_index in range(BIN_COUNT):
                sums[bin_index] = saturating_add(sums[bin_index], counts[bin_index])

        # one read and one write per word
        for even in range(0, BIN_COUNT, 2):
            bank, word, _ = sram_location(test, even)
            old = self.banks[bank][word]
            if first:
                low, high = sums[even], sums[even + 1]
            else:
                low = saturating_add(old & COUNT_MAX, sums[even])
                high = saturating_add(old >> 32, sums[even + 1])
            self.banks[bank][word] = (high << 32) | low

        for tile, counts in enumerate(tile_counts):
            if first:
                self.tile_iterations[tile] = 0
                self.tile_dropped[tile] = 0
                self.tile_slips[tile] = 0
            self.tile_iterations[tile] = saturating_add(self.tile_iterations[tile],
                                                        counts[DRAIN_ITERATIONS])
            self.tile_dropped[tile] = saturating_add(self.tile_dropped[tile], counts[DRAIN_DROPPED])
            self.tile_slips[tile] = saturating_add(self.tile_slips[tile], counts[DRAIN_SLIPS])
        return sums


def drain_tiles(tiles):
    return [[tile.drain(index) for index in range(DRAIN_SLIPS + 1)] for tile in tiles]


# -----------------------------------------------------------------------------
# Skew feedback
# -----------------------------------------------------------------------------

def feedback_bin(counts, mask):
    """Least count among the bins of mask, lowest bin on a tie, None for an empty mask."""
    best = None
    for bin_index in range(BIN_COUNT):
        if (mask >> bin_index) & 1:
            if best is None or counts[bin_index] < counts[best]:
                best = bin_index
    return best


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def expected_counts(entries, tuples):
    tile = Tile(entry_count=max(len(entries), 1))
    for index, entry in enumerate(entries):
        for field, word in enumerate(entry.config_words()):
            tile.write_config(cam_config_address(index, field), word)
    tile.start(generation=1, run_number=0)
    forbidden = 0
    for tuple_value in tuples:
        _, is_forbidden = tile.classify_tuple(tuple_value)
        forbidden += int(is_forbidden)
    return tile.counters[:BIN_COUNT], forbidden
