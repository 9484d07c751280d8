# ============================================================================
# jtx_top_model.py
# Playback and crossbar reference model
# ============================================================================

MASK32 = (1 << 32) - 1

MACROS = 16
ROWS = 256
PAIRS = 16
LANES = 8

XBAR_SEL0_RESET = 0x76543210
XBAR_SEL1_RESET = 0xFEDCBA98


# ----------------------------------------------------------------------------
# Sample memory
# ----------------------------------------------------------------------------

class SampleMemory:
    def __init__(self):
        self.words = [[0] * ROWS for _ in range(MACROS)]
        self.held_low = 0

    def write(self, macro, address, word):
        self.words[macro][address] = word & ((1 << 64) - 1)

    # APB view: paddr[14:11] macro, [10:3] row, [2] half
    def apb_write(self, paddr, pwdata):
        macro = (paddr >> 11) & 0xF
        address = (paddr >> 3) & 0xFF
        if (paddr >> 2) & 1:
            self.write(macro, address, ((pwdata & MASK32) << 32) | self.held_low)
        else:
            self.held_low = pwdata & MASK32

    def apb_read(self, paddr):
        macro = (paddr >> 11) & 0xF
        address = (paddr >> 3) & 0xFF
        return (self.words[macro][address] >> (32 * ((paddr >> 2) & 1))) & MASK32

    # Pair p of a row is half p % 2 of macro 8R + p / 2
    def row_pairs(self, rank, address):
        pairs = []
        for p in range(PAIRS):
            word = self.words[8 * rank + p // 2][address & 0xFF]
            pairs.append((word >> (32 * (p % 2))) & MASK32)
        return pairs


# ----------------------------------------------------------------------------
# Segment table and playback
# ----------------------------------------------------------------------------

class Segment:
    def __init__(self, start_row=0, rank=0, length=0, repeat=0):
        self.start_row = start_row
        self.rank = rank
        self.length = length
        self.repeat = repeat

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFF, (value >> 8) & 1, (value >> 16) & 0xFF, (value >> 24) & 0xFF)

    def register(self):
        return self.start_row | (self.rank << 8) | (self.length << 16) | (self.repeat << 24)


# Yields (rank, row address, first-row marker) for every row played since
# PLAY rose. An entry is read when its segment starts, so an edit to the
# table applies the next time that segment starts.
class Playback:
    def __init__(self, segments=None, seg_last=0):
        self.segments = segments or [Segment() for _ in range(8)]
        while len(self.segments) < 8:
            self.segments.append(Segment())
        self.seg_last = seg_last

    def rows(self):
        index = 0
        while True:
            entry = self.segments[index]
            rank = entry.rank
            start = entry.start_row
            length = entry.length
            repeat = entry.repeat
            for _ in range(repeat + 1):
                for row in range(length + 1):
                    yield rank, (start + row) & 0xFF, int(row == 0)
            index = 0 if index >= self.seg_last else index + 1


# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------

def selects_from_registers(xbar_sel0=XBAR_SEL0_RESET, xbar_sel1=XBAR_SEL1_RESET):
    selects = [(xbar_sel0 >> (4 * n)) & 0xF for n in range(8)]
    selects += [(xbar_sel1 >> (4 * n)) & 0xF for n in range(8)]
    return selects


def selects_to_registers(selects):
    xbar_sel0 = 0
    xbar_sel1 = 0
    for n in range(8):
        xbar_sel0 |= (selects[n] & 0xF) << (4 * n)
        xbar_sel1 |= (selects[n + 8] & 0xF) << (4 * n)
    return xbar_sel0, xbar_sel1


# With CS_EN[N] the LSB of both samples of output N carries the marker
def crossbar(pairs, selects, cs_en, marker):
    outputs = []
    for n in range(PAIRS):
        value = pairs[selects[n]]
        if (cs_en >> n) & 1:
            value &= ~0x00010001 & MASK32
            value |= 0x00010001 * (marker & 1)
        outputs.append(value)
    return outputs


def lane_words_of(outputs):
    return [outputs[2 * lane] | (outputs[2 * lane + 1] << 32) for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Top:
    def __init__(self, memory=None, playback=None, selects=None, cs_en=0):
        self.memory = memory or SampleMemory()
        self.playback = playback or Playback()
        self.selects = selects or selects_from_registers()
        self.cs_en = cs_en

    # The first `count` words that each lane takes, in lane order
    def lane_words(self, count):
        words = [[] for _ in range(LANES)]
        rows = self.playback.rows()
        for _ in range(count):
            rank, address, marker = next(rows)
            outputs = crossbar(self.memory.row_pairs(rank, address), self.selects, self.cs_en,
                               marker)
            for lane, word in enumerate(lane_words_of(outputs)):
                words[lane].append(word)
        return words
