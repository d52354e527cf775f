"""Transaction-level model of katherine_dtl, written from the Interface chapter.

Readout beats, command words and resets are applied in the order in which the
block sees them. The model has no clock: a COMMIT takes effect at the next
closing or resynchronizing read, and a calibration write at the next read of
its word.
"""

import linearizer

PARTITIONS = 6
READINGS = 8
READING_W = 6
BEATS_PER_READ = 512
PIXELS = 4096
SUM_W = 21
CAL_WORDS = 1024
TRIM_ENTRIES = 16
ALL = (1 << PARTITIONS) - 1

OP_CAL_WRITE = 1
OP_TRIM_WRITE = 2
OP_TEMP_WRITE = 3
OP_COMMIT = 4

FLAG_CHANNEL = 4
FLAG_FRAMING = 5
FLAG_COMMAND = 6
FLAG_CLAMP = 7

USED_BITS = {
    OP_CAL_WRITE: 0x3FF,
    OP_TRIM_WRITE: 0xF,
    OP_TEMP_WRITE: 0xFFFF,
    OP_COMMIT: 0,
}
PAYLOAD = {OP_CAL_WRITE: 2, OP_TRIM_WRITE: 2, OP_TEMP_WRITE: 0, OP_COMMIT: 0}


def header_ok(word):
    opcode = word >> 28
    partition = (word >> 25) & 7
    if opcode not in USED_BITS:
        return False
    if opcode != OP_COMMIT and partition == 6:
        return False
    return (word & 0x1FFFFFF & ~USED_BITS[opcode]) == 0


def cal_word_of(pixel):
    return 2 * (pixel // READINGS) + pixel % 2


def cal_field_of(pixel):
    return (pixel % READINGS) // 2


class Config:
    """Trim table and temperature scale of one partition."""

    def __init__(self):
        self.a = [None] * TRIM_ENTRIES
        self.inv_a = [None] * TRIM_ENTRIES
        self.temp_scale = None

    def copy(self):
        other = Config()
        other.a = list(self.a)
        other.inv_a = list(self.inv_a)
        other.temp_scale = self.temp_scale
        return other


class Pixel:
    __slots__ = ("last", "sum", "residue", "fresh")

    def __init__(self):
        self.last = 0
        self.sum = 0
        self.residue = 0
        self.fresh = True


class Block:
    def __init__(self):
        self.flags = [0] * 8
        self.reset_core()

    # resets

    def reset_core(self):
        """Clear sweep, configuration and command parser; readout resynchronizes."""
        self.pixels = [[Pixel() for _ in range(PIXELS)] for _ in range(PARTITIONS)]
        self.cal = [[None] * CAL_WORDS for _ in range(PARTITIONS)]
        self.shadow = [Config() for _ in range(PARTITIONS)]
        self.active = [Config() for _ in range(PARTITIONS)]
        self.commit_pending = False
        self.held = []
        self.packet = []
        self.payload_left = 0
        self._resync_after_reset()

    def reset_readout(self):
        """Configuration, calibration and pixel state are kept."""
        self._resync_after_reset()

    def _resync_after_reset(self):
        self.drop = True
        self.count = 0
        self.kind = "resync"
        self.flags[FLAG_FRAMING] += 1

    # commands

    def command(self, word):
        if self.commit_pending:
            self.held.append(word)
            return
        if self.payload_left == 0:
            if not header_ok(word):
                self.flags[FLAG_COMMAND] += 1
                return
            self.packet = [word]
            self.payload_left = PAYLOAD[word >> 28]
        else:
            self.packet.append(word)
            self.payload_left -= 1
        if self.payload_left == 0:
            self._execute(self.packet)

    def _execute(self, packet):
        opcode = packet[0] >> 28
        target = (packet[0] >> 25) & 7
        if opcode == OP_COMMIT:
            self.commit_pending = True
            return
        for p in range(PARTITIONS):
            if target != 7 and target != p:
                continue
            if opcode == OP_CAL_WRITE:
                self.cal[p][packet[0] & 0x3FF] = packet[1] | (packet[2] << 32)
            elif opcode == OP_TRIM_WRITE:
                self.shadow[p].a[packet[0] & 0xF] = packet[1]
                self.shadow[p].inv_a[packet[0] & 0xF] = packet[2]
            elif opcode == OP_TEMP_WRITE:
                self.shadow[p].temp_scale = packet[0] & 0xFFFF

    def _load(self):
        """Active copies take the shadow ones; commands held behind the COMMIT run."""
        self.active = [config.copy() for config in self.shadow]
        self.commit_pending = False
        held = self.held
        self.held = []
        for word in held:
            self.command(word)

    # readout

    def beat(self, valid, sof, data):
        """One stored readout beat; returns the output beats as (sof, [12 results])."""
        if valid == 0:
            return []
        valid_mismatch = valid != ALL
        sof_mismatch = sof not in (0, ALL)
        if valid_mismatch or sof_mismatch:
            self.flags[FLAG_CHANNEL] += 1
        if sof_mismatch:
            self.drop = True
            return []

        frame_start = sof == ALL
        if self.drop:
            if not frame_start or valid_mismatch:
                return []
            self.drop = False
            self.kind = "resync"
            self.count = 0
            if self.commit_pending:
                self._load()
        elif frame_start:
            if self.count != 0:
                self.flags[FLAG_FRAMING] += 1
                self.drop = True
                return []
            self.kind = "closing"
            if self.commit_pending:
                self._load()
        elif self.count == 0:
            self.kind = "accumulate"

        beat = self.count
        results = [[0] * (2 * PARTITIONS) for _ in range(READINGS // 2)]
        clamps = [False] * (READINGS // 2)
        for p in range(PARTITIONS):
            if not (valid >> p) & 1:
                continue
            for r in range(READINGS):
                reading = (data >> (48 * p + READING_W * r)) & 0x3F
                pixel = READINGS * beat + r
                closed = self._update(self.pixels[p][pixel], reading)
                if closed is not None and self.kind == "closing":
                    result, clamp = self._linearize(p, pixel, closed)
                    results[r // 2][2 * p + r % 2] = result
                    clamps[r // 2] |= bool(clamp)

        self.count = (self.count + 1) % BEATS_PER_READ
        if valid_mismatch:
            self.drop = True
        if self.kind != "closing":
            return []
        out = []
        for i in range(READINGS // 2):
            if clamps[i]:
                self.flags[FLAG_CLAMP] += 1
            out.append((frame_start and i == 0, results[i]))
        return out

    def _update(self, state, reading):
        delta = (reading - state.last) % 64
        state.last = reading
        closed = None
        if state.fresh or self.kind == "resync":
            if self.kind == "closing":
                raise ValueError("fresh pixel in a closing read")
            state.sum = 0
            state.residue = 0
        elif self.kind == "closing":
            closed = (state.sum + delta) % (1 << SUM_W)
            state.sum = 0
            state.residue = 0
        else:
            wrap = state.sum + delta >= 1 << SUM_W
            state.sum = (state.sum + delta) % (1 << SUM_W)
            state.residue = (state.residue + delta + wrap) % 3
        state.fresh = False
        return closed

    def _linearize(self, p, pixel, closed):
        word = self.cal[p][cal_word_of(pixel)]
        config = self.active[p]
        if word is None or config.temp_scale is None:
            raise ValueError("closing read before the configuration was written")
        field = (word >> (16 * cal_field_of(pixel))) & 0xFFFF
        trim = (field >> 11) & 0xF
        if config.a[trim] is None:
            raise ValueError("trim entry never written")
        return linearizer.linearize(closed, config.a[trim], config.inv_a[trim],
                                    field & 0x7FF, config.temp_scale)


def pack_results(results):
    value = 0
    for slot, result in enumerate(results):
        value |= result << (16 * slot)
    return value
