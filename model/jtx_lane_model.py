# ============================================================================
# jtx_lane_model.py
# Bit-exact lane reference model and receiver
# ============================================================================

MASK32 = (1 << 32) - 1
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1
MASK66 = (1 << 66) - 1

BLOCKS_PER_MULTIBLOCK = 32
LINE_WORDS_PER_MULTIBLOCK = 66
MASK_DEPTH = 21

SH_MODE_CRC = 0
SH_MODE_FEC = 1

CRC_POLY = 0x30D
FEC_POLY = 0x220211


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

# The state holds the last 58 output bits with the latest in bit 57, so after
# a whole word it equals bits 63:6 of that scrambled word.
def scramble_word(word, state, enabled=True):
    out = 0
    for i in range(64):
        bit = (word >> i) & 1
        if enabled:
            bit ^= ((state >> 19) ^ state) & 1
        state = (state >> 1) | (bit << 57)
        out |= bit << i
    return out, state


def descramble_word(word, state):
    out = 0
    for i in range(64):
        bit = (word >> i) & 1
        out |= (bit ^ ((state >> 19) ^ state) & 1) << i
        state = (state >> 1) | (bit << 57)
    return out, state


# ----------------------------------------------------------------------------
# CRC-12 and FEC parity
# ----------------------------------------------------------------------------

def payload_bits(words):
    for word in words:
        for i in range(64):
            yield (word >> i) & 1


def crc12(words):
    crc = 0
    for bit in payload_bits(words):
        feedback = bit ^ (crc >> 11)
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def fec26(words):
    parity = 0
    for bit in payload_bits(words):
        feedback = bit ^ (parity >> 25)
        parity = (parity << 1) & 0x3FFFFFF
        if feedback:
            parity ^= FEC_POLY
    return parity


def multiblock_parity(sh_mode, words):
    if sh_mode == SH_MODE_CRC:
        return crc12(words)
    if sh_mode == SH_MODE_FEC:
        return fec26(words)
    return 0


# ----------------------------------------------------------------------------
# Sync word
# ----------------------------------------------------------------------------

# Bit k of a sync word is the sync bit of block k.
def _put_msb_first(sync, first_bit, value, width):
    for i in range(width):
        sync |= ((value >> (width - 1 - i)) & 1) << (first_bit + i)
    return sync


def _triplet_word(field_18_7, cmd_6_0):
    sync = 0
    for group in range(4):
        sync = _put_msb_first(sync, 4 * group, field_18_7 >> (9 - 3 * group), 3)
        sync |= 1 << (4 * group + 3)
    sync = _put_msb_first(sync, 16, cmd_6_0 >> 4, 3)
    sync |= 1 << 19
    sync = _put_msb_first(sync, 20, cmd_6_0 >> 1, 3)
    sync |= 1 << 23
    sync |= (cmd_6_0 & 1) << 24
    sync |= 1 << 25
    return sync


def sync_word(sh_mode, parity, cmd, eoemb):
    if sh_mode == SH_MODE_CRC:
        sync = _triplet_word(parity & 0xFFF, cmd & 0x7F)
    elif sh_mode == SH_MODE_FEC:
        sync = _put_msb_first(0, 0, parity & 0x3FFFFFF, 26)
    else:
        sync = _triplet_word((cmd >> 7) & 0xFFF, cmd & 0x7F)
    sync |= (eoemb & 1) << 26
    sync |= 1 << 31
    return sync


# Header bits that carry the parity field, for care masks
def parity_positions(sh_mode):
    if sh_mode == SH_MODE_CRC:
        return [k for k in range(16) if k % 4 != 3]
    if sh_mode == SH_MODE_FEC:
        return list(range(26))
    return []


def _get_msb_first(sync, first_bit, width):
    value = 0
    for i in range(width):
        value = (value << 1) | ((sync >> (first_bit + i)) & 1)
    return value


def parse_sync_word(sh_mode, sync):
    fields = {"eoemb": (sync >> 26) & 1}
    fixed_ok = ((sync >> 27) & 0xF) == 0 and (sync >> 31) & 1 == 1
    if sh_mode == SH_MODE_FEC:
        fields["parity"] = _get_msb_first(sync, 0, 26)
        fields["cmd"] = None
    else:
        high = 0
        for group in range(4):
            high = (high << 3) | _get_msb_first(sync, 4 * group, 3)
            fixed_ok = fixed_ok and (sync >> (4 * group + 3)) & 1 == 1
        low = (_get_msb_first(sync, 16, 3) << 4) | (_get_msb_first(sync, 20, 3) << 1)
        low |= (sync >> 24) & 1
        fixed_ok = fixed_ok and (sync >> 19) & 1 == 1
        fixed_ok = fixed_ok and (sync >> 23) & 1 == 1
        fixed_ok = fixed_ok and (sync >> 25) & 1 == 1
        if sh_mode == SH_MODE_CRC:
            fields["parity"] = high
            fields["cmd"] = low
        else:
            fields["parity"] = None
            fields["cmd"] = (high << 7) | low
    fields["fixed_ok"] = fixed_ok
    return fields


# ----------------------------------------------------------------------------
# Blocks and gearbox
# ----------------------------------------------------------------------------

def build_block(sync_bit, payload):
    return (sync_bit & 1) | ((~sync_bit & 1) << 1) | ((payload & MASK64) << 2)


def half_blocks(block):
    return block & ((1 << 33) - 1), block >> 33


def gearbox(blocks):
    stream = 0
    for index, block in enumerate(blocks):
        stream |= (block & MASK66) << (66 * index)
    count = (66 * len(blocks)) // 32
    return [(stream >> (32 * j)) & MASK32 for j in range(count)]


def ungearbox(line_words):
    stream = 0
    for index, word in enumerate(line_words):
        stream |= (word & MASK32) << (32 * index)
    count = (32 * len(line_words)) // 66
    return [(stream >> (66 * b)) & MASK66 for b in range(count)]


# ----------------------------------------------------------------------------
# Injector
# ----------------------------------------------------------------------------

class Injector:
    def __init__(self, width, mask_depth=MASK_DEPTH):
        self.width = width
        self.mask_depth = mask_depth
        self.masks = [0] * mask_depth
        self.enable = 0
        self.triggered = 0
        self.last_entry = 0
        self.period = 0
        self.burst = 0
        self.count = 0
        self.running = False
        self.unit = 0
        self.entry = 0
        self.period_left = 0
        self.burst_left = 0
        self.bursts_started = 0
        self.injected = 0
        self.units_seen = 0
        self.log = []

    def write_ctrl(self, value):
        enable = value & 1
        self.triggered = (value >> 1) & 1
        self.last_entry = (value >> 8) & 0x1F
        if enable and not self.enable:
            self.injected = 0
            self.units_seen = 0
            self.log = []
            if not self.triggered:
                self._start()
        if not enable:
            self.running = False
        self.enable = enable

    def read_ctrl(self):
        return self.enable | (self.triggered << 1) | (self.last_entry << 8)

    def read_status(self):
        return int(self.running) | (self.injected << 16)

    def trigger(self):
        if self.enable and self.triggered and not self.running:
            self._start()

    def _start(self):
        self.running = True
        self.unit = 0
        self.entry = 0
        self.period_left = 0
        self.burst_left = 0
        self.bursts_started = 0

    def _last_entry(self):
        return min(self.last_entry, self.mask_depth - 1)

    def _burst_allowed(self):
        return self.count == 0 or self.bursts_started < self.count

    # One unit through the injector; returns the unit and the entry used or None.
    # PERIOD and BURST are taken at a burst start and COUNT at every unit, so
    # a write during a series applies from the next unit that reads it.
    def apply(self, value):
        index = self.units_seen
        self.units_seen += 1
        if not self.running:
            return value, None
        used = None
        if self.period_left == 0:
            self.period_left = self.period + 1
            # A burst that starts while the previous one runs restarts its length
            if self._burst_allowed():
                self.bursts_started += 1
                self.burst_left = self.burst + 1
        self.period_left -= 1
        if self.burst_left:
            self.burst_left -= 1
            used = self.entry
            value ^= self.masks[used]
            self.log.append((index, used))
            self.injected = min(self.injected + 1, 0xFFFF)
            self.entry = 0 if self.entry >= self._last_entry() else self.entry + 1
        if not self.burst_left and not self._burst_allowed():
            self.running = False
        self.unit += 1
        return value, used


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_CTRL_RESET = 0x0000_0010
LANE_CTRL_FIELDS = 0x0000_FF33
LANE_CMD_FIELDS = 0x0007_FFFF


class LaneConfig:
    def __init__(self, sh_mode=0, scr_en=1, emb_len=0, cmd=0, invert=0):
        self.sh_mode = sh_mode
        self.scr_en = scr_en
        self.emb_len = emb_len
        self.cmd = cmd
        self.invert = invert

    @classmethod
    def from_registers(cls, lane_ctrl, lane_cmd):
        return cls(lane_ctrl & 3, (lane_ctrl >> 4) & 1, (lane_ctrl >> 8) & 0xFF, lane_cmd & 0x7FFFF,
                   (lane_ctrl >> 5) & 1)

    def lane_ctrl(self):
        return ((self.sh_mode & 3) | ((self.scr_en & 1) << 4) | ((self.invert & 1) << 5)
                | ((self.emb_len & 0xFF) << 8))


# LANE_CTRL and LANE_CMD as software sees them. Only the link reset clears
# them; the serializer reset leaves INVERT set.
class LaneRegisters:
    def __init__(self):
        self.link_reset()

    def link_reset(self):
        self.ctrl = LANE_CTRL_RESET
        self.cmd = 0

    def serializer_reset(self):
        pass

    def write_ctrl(self, value):
        self.ctrl = value & LANE_CTRL_FIELDS

    def write_cmd(self, value):
        self.cmd = value & LANE_CMD_FIELDS

    def read_ctrl(self):
        return self.ctrl

    def read_cmd(self):
        return self.cmd

    def config(self):
        return LaneConfig.from_registers(self.ctrl, self.cmd)


# Word on ser_data while the phase FIFO read side is in reset, waits for its
# start level or has run empty
def idle_line_word(invert=0):
    return MASK32 if invert else 0


# INVERT complements every line bit behind the gearbox and nothing ahead of it
def polarity(line_words, invert):
    if not invert:
        return list(line_words)
    return [word ^ MASK32 for word in line_words]


class LineMultiblock:
    def __init__(self, index, words, care, sync, payload):
        self.index = index
        self.words = words
        self.care = care
        self.sync = sync
        self.payload = payload


# Words enter at block `block` of multiblock `multiblock`, counted from the
# last alignment. Line words come out for every multiblock seen from its
# block 0; a parity field whose multiblock was not seen whole is left out of
# the care mask.
class Lane:
    def __init__(self, config, mask_depth=MASK_DEPTH, scrambler_state=0, block=0, multiblock=0,
                 previous_payload=None):
        self.config = config
        self.scrambler_state = scrambler_state & MASK58
        self.block = block
        self.multiblock = multiblock
        self.data_injector = Injector(64, mask_depth)
        self.block_injector = Injector(66, mask_depth)
        self.previous_payload = previous_payload
        self.payload = []
        self.blocks = []
        self.complete = block == 0
        self.output = []

    def _sync_word(self):
        config = self.config
        emb = config.emb_len + 1
        eoemb = int(self.multiblock % emb == emb - 1)
        parity = 0
        if self.previous_payload is not None:
            parity = multiblock_parity(config.sh_mode, self.previous_payload)
        return sync_word(config.sh_mode, parity, config.cmd, eoemb)

    def _care_mask(self):
        care = [MASK32] * LINE_WORDS_PER_MULTIBLOCK
        if self.previous_payload is None:
            for k in parity_positions(self.config.sh_mode):
                for bit in (66 * k, 66 * k + 1):
                    care[bit // 32] &= ~(1 << (bit % 32)) & MASK32
        return care

    def process_word(self, word):
        scrambled, self.scrambler_state = scramble_word(word & MASK64, self.scrambler_state,
                                                        self.config.scr_en)
        payload, _ = self.data_injector.apply(scrambled)
        sync = self._sync_word()
        block = build_block((sync >> self.block) & 1, payload)
        block, _ = self.block_injector.apply(block)
        self.payload.append(payload)
        self.blocks.append(block)
        self.block += 1

        if self.block == BLOCKS_PER_MULTIBLOCK:
            if self.complete:
                line = polarity(gearbox(self.blocks), self.config.invert)
                self.output.append(LineMultiblock(self.multiblock, line, self._care_mask(),
                                                  sync, list(self.payload)))
                self.previous_payload = list(self.payload)
            else:
                self.previous_payload = None
            self.payload = []
            self.blocks = []
            self.block = 0
            self.multiblock += 1
            self.complete = True

    def process(self, words):
        for word in words:
            self.process_word(word)
        return self.output

    def line_words(self):
        return [word for multiblock in self.output for word in multiblock.words]


def line_stream(words, config, scrambler_state=0, block=0, multiblock=0, previous_payload=None):
    lane = Lane(config, scrambler_state=scrambler_state, block=block, multiblock=multiblock,
                previous_payload=previous_payload)
    return lane.process(words)


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class MultiblockReport:
    def __init__(self, index):
        self.index = index
        self.header_errors = []
        self.sync = 0
        self.fields = {}
        self.expected_parity = None
        self.parity_ok = None
        self.eoemb_ok = True
        self.received = []
        self.data = []

    def errors(self):
        found = []
        if self.header_errors:
            found.append("header")
        if not self.fields["fixed_ok"]:
            found.append("sync_fixed")
        if self.parity_ok is False:
            found.append("parity")
        if not self.eoemb_ok:
            found.append("eoemb")
        return found


# Line words must begin at a multiblock boundary; `multiblock` is the index
# of that first multiblock counted from the alignment. Without a known
# descrambler state the first 58 data bits are not reliable. With INVERT in
# the configuration the receiver complements the line first, as one with its
# own polarity inversion does.
class Receiver:
    def __init__(self, config, descrambler_state=0, multiblock=0):
        self.config = config
        self.descrambler_state = descrambler_state & MASK58
        self.multiblock = multiblock
        self.previous = None

    def receive(self, line_words):
        reports = []
        config = self.config
        emb = config.emb_len + 1
        for start in range(0, len(line_words) - LINE_WORDS_PER_MULTIBLOCK + 1,
                           LINE_WORDS_PER_MULTIBLOCK):
            report = MultiblockReport(self.multiblock)
            words = polarity(line_words[start:start + LINE_WORDS_PER_MULTIBLOCK],
                             config.invert)
            blocks = ungearbox(words)
            for k, block in enumerate(blocks):
                if (block & 1) == ((block >> 1) & 1):
                    report.header_errors.append(k)
                report.sync |= (block & 1) << k
                payload = block >> 2
                report.received.append(payload)
                if config.scr_en:
                    data, self.descrambler_state = descramble_word(payload,
                                                                   self.descrambler_state)
                else:
                    data = payload
                report.data.append(data)

            report.fields = parse_sync_word(config.sh_mode, report.sync)
            if self.previous is not None and config.sh_mode in (SH_MODE_CRC, SH_MODE_FEC):
                report.expected_parity = multiblock_parity(config.sh_mode, self.previous)
                report.parity_ok = report.expected_parity == report.fields["parity"]
            report.eoemb_ok = report.fields["eoemb"] == int(self.multiblock % emb == emb - 1)

            self.previous = report.received
            self.multiblock += 1
            reports.append(report)
        return reports


# Lowest bit offset at which every header is valid and the sync word has its
# fixed bits, for a stream not known to start on a multiblock
def find_multiblock_start(line_words, sh_mode):
    total_bits = 32 * len(line_words)
    stream = 0
    for index, word in enumerate(line_words):
        stream |= (word & MASK32) << (32 * index)
    for offset in range(66 * BLOCKS_PER_MULTIBLOCK):
        if offset + 66 * BLOCKS_PER_MULTIBLOCK > total_bits:
            break
        sync = 0
        valid = True
        for k in range(BLOCKS_PER_MULTIBLOCK):
            header = (stream >> (offset + 66 * k)) & 3
            if header in (0, 3):
                valid = False
                break
            sync |= (header & 1) << k
        if valid and parse_sync_word(sh_mode, sync)["fixed_ok"]:
            return offset
    return None
