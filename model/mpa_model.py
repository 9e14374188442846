"""Bit-exact model of mpa_top as seen at its ports.

A cycle number is the edge at which an input register captures its input.
The correlator is evaluated for every latency in LATENCIES at once, because
the testbench measures the design's latency and picks the matching sums.

A sample whose rounded gain sum lies outside the drive clamp's range sets its
partition's PCLIP bit at the sample's own cycle. The design sets the bit when
the sample reaches the drive clamp, about fourteen cycles later, and an APB
access meets it only after the bridge's crossing, so a read or a clearing
write that meets a sample in flight may come before or after its clip. The generator reads
and clears PCLIP only while no sample is in flight, or where every sample of
the stream clips, and masks bits 1:0 of other reads during traffic.
"""

import copy
import os
import re

import numpy as np

LATENCIES = list(range(10, 21))

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ID_BASE = 0x4D504100
TOP_ID = 0x00
TOP_CONTROL = 0x04
TOP_OVERRUN = 0x08
TOP_DWELL_STATUS = 0x0C
TOP_DWELL_IGNORED = 0x10
PART_BASE = 0x8000
PART_STRIDE = 0x2000
PART_TAP1 = 0x0800
PART_ACC = 0x1000
PART_PCONTROL = 0x1800
PART_PSTATUS = 0x1804
PART_WINDOWS0 = 0x1808
PART_WINDOWS1 = 0x180C
PART_PCLIP = 0x1810

SWITCH_DELAY = 8
IGNORE_SPAN = 16
WINDOW_SAMPLES = 64

# drive I and Q are symmetric about zero, so -2048 is never driven
DRIVE_LIMIT = 2047


def read_taps(path=None):
    path = path or os.path.join(ROOT, "rtl", "mpa_pkg.sv")
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError("no TAPS parameter in " + path)
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp_drive(value):
    return max(-DRIVE_LIMIT, min(DRIVE_LIMIT, value))


def round_w(value):
    return (23170 * value + 16384) >> 15


def field16(word, index):
    return signed(word >> (16 * index), 16)


# mixer

def mix(beams):
    """beams: eight (I, Q) pairs of 12-bit values; returns paths 0 to 7."""
    stage1 = [None] * 8
    for n in range(4):
        xi, xq = beams[n]
        yi, yq = beams[n + 4]
        stage1[n] = (xi + yi, xq + yq)
        di, dq = xi - yi, xq - yq
        if n == 0:
            stage1[4] = (di, dq)
        elif n == 1:
            stage1[5] = (round_w(di + dq), round_w(dq - di))
        elif n == 2:
            stage1[6] = (dq, -di)
        else:
            stage1[7] = (round_w(dq - di), round_w(-di - dq))
    for word in stage1:
        assert all(-(1 << 13) <= v < (1 << 13) for v in word)

    stage2 = [None] * 8
    for half in (0, 4):
        g0, g1, g2, g3 = stage1[half:half + 4]
        stage2[half] = (g0[0] + g2[0], g0[1] + g2[1])
        stage2[half + 1] = (g1[0] + g3[0], g1[1] + g3[1])
        stage2[half + 2] = (g0[0] - g2[0], g0[1] - g2[1])
        di, dq = g1[0] - g3[0], g1[1] - g3[1]
        stage2[half + 3] = (dq, -di)
    for word in stage2:
        assert all(-(1 << 14) <= v < (1 << 14) for v in word)

    paths = [None] * 8
    for pair in range(0, 8, 2):
        h0, h1 = stage2[pair], stage2[pair + 1]
        paths[pair] = (h0[0] + h1[0], h0[1] + h1[1])
        paths[pair + 1] = (h0[0] - h1[0], h0[1] - h1[1])
    for word in paths:
        assert all(-(1 << 15) <= v < (1 << 15) for v in word)
    return paths


# equalizer

class Config:
    def __init__(self, taps=None, gain_i=0, gain_q=0, index=0):
        self.taps = list(taps) if taps else []
        self.gain_i = gain_i
        self.gain_q = gain_q
        self.index = index

    @classmethod
    def from_words(cls, word0, word1, taps, index):
        fields = [field16(word0, k) for k in range(4)]
        fields += [field16(word1, 2), field16(word1, 3)]
        return cls(fields[:taps], field16(word1, 0), field16(word1, 1), index)


def gain_sums(history, config, taps):
    """Rounded I and Q before the drive clamp; history: newest first, complex 16-bit samples of the path."""
    acc_i = acc_q = 0
    for k in range(taps):
        h = config.taps[k] if k < len(config.taps) else 0
        acc_i += h * history[k][0]
        acc_q += h * history[k][1]
    y_i = saturate((acc_i + 8192) >> 14, 16)
    y_q = saturate((acc_q + 8192) >> 14, 16)
    z_i = y_i * config.gain_i - y_q * config.gain_q
    z_q = y_i * config.gain_q + y_q * config.gain_i
    return (z_i + 8192) >> 14, (z_q + 8192) >> 14


def clipped(sums):
    return any(abs(value) > DRIVE_LIMIT for value in sums)


def pack_drive(outputs):
    word = 0
    for path, (i, q) in enumerate(outputs):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * path)
    return word


def sign(value):
    return 1 if value >= 0 else -1


# accumulator banks, one copy per candidate history

class Banks:
    def __init__(self, nlat):
        self.nlat = nlat
        self.mem = np.zeros((nlat, 4, 64), dtype=np.int64)
        self.known = np.zeros((4, 64), dtype=bool)
        self.integrating = [0] * 4
        self.windows = [[0, 0] for _ in range(4)]
        self.armed = np.ones((4, 64), dtype=bool)
        self.swap_pending = [False] * 4
        self.swap_at = None
        self.closed = [0] * 4

    def reset(self):
        self.integrating = [0] * 4
        self.windows = [[0, 0] for _ in range(4)]
        self.armed[:] = True
        self.swap_pending = [False] * 4
        self.swap_at = None

    def view(self, q, word):
        """(known, values over latency) of a read; a word armed to store reads zero, in either bank."""
        if self.armed[q, word]:
            return True, np.zeros(self.nlat, dtype=np.int64)
        return bool(self.known[q, word]), self.mem[:, q, word]

    def swap(self, q):
        new = 1 - self.integrating[q]
        self.integrating[q] = new
        self.windows[q][new] = 0
        self.armed[q, 32 * new:32 * new + 32] = True
        self.swap_pending[q] = False

    def dump(self, q, partial):
        """partial: (nlat, 32) window sums of partition q."""
        bank = self.integrating[q]
        words = slice(32 * bank, 32 * bank + 32)
        armed = self.armed[q, words]
        self.mem[:, q, words] = np.where(armed, partial, self.mem[:, q, words] + partial)
        self.known[q, words] |= armed
        self.armed[q, words] = False
        self.windows[q][bank] += 1
        if self.swap_pending[q]:
            self.swap(q)


class Model:
    def __init__(self, taps=None, latencies=None):
        self.taps = taps if taps is not None else read_taps()
        self.latencies = list(latencies or LATENCIES)
        self.nlat = len(self.latencies)
        self.lat = np.array(self.latencies)
        self.time = 0
        self.tap_mem = [[[None] * 256 for _ in range(2)] for _ in range(4)]
        self.tap_hold = [[None, None] for _ in range(4)]
        self.acc_hold = [None] * 4
        self.acc_latch = [None] * 4
        self.drives = []
        self.sign_i = np.zeros((1 << 16, 8), dtype=np.int8)
        self.sign_q = np.zeros((1 << 16, 8), dtype=np.int8)
        self.candidates = [Banks(self.nlat)]
        self.core_reset()

    # resets

    def core_reset(self, forget_acc=False):
        """forget_acc: the reset lands during traffic, so dumps in flight are unknown."""
        self.time += 64
        self.last_beam = None
        self.last_monitor = None
        self.last_strobe = None
        self.overrun = 0
        self.ignored = 0
        self.last_index = 0
        self.waiting = None
        self.marked = None
        self.control = 0
        self.corr_en = [0] * 4
        self.history = [[(0, 0)] * 6 for _ in range(8)]
        zero = Config()
        self.pending = [zero] * 8
        self.active = [zero] * 8
        self.integ = np.zeros((self.nlat, 4, 32), dtype=np.int64)
        self.count = [0] * 4
        self.clips = [0] * 4
        self.tap_hold = [[None, None] for _ in range(4)]
        self.acc_hold = [None] * 4
        self.acc_latch = [None] * 4
        for banks in self.candidates:
            banks.reset()
            if forget_acc:
                banks.known[:] = False

    def gap(self, cycles=1000):
        self.time += cycles

    # core traffic

    def _grow(self, upto):
        while upto >= self.sign_i.shape[0]:
            self.sign_i = np.concatenate([self.sign_i, np.zeros_like(self.sign_i)])
            self.sign_q = np.concatenate([self.sign_q, np.zeros_like(self.sign_q)])

    def _load_pending(self, index):
        for path in range(8):
            q, mem = divmod(path, 2)
            word0 = self.tap_mem[q][mem][2 * index]
            word1 = self.tap_mem[q][mem][2 * index + 1]
            if word0 is None or word1 is None:
                raise ValueError("dwell %d of path %d was never written" % (index, path))
            self.pending[path] = Config.from_words(word0, word1, self.taps, index)

    def cycle(self, beam_valid, beams, monitor_valid, monitor, strobe, index):
        """One input-register cycle; returns (beam accepted, monitor accepted)."""
        t = self.time
        self._grow(t + 1)

        if self.marked is not None and t > self.marked + IGNORE_SPAN - 1:
            self.marked = None
        strobe_taken = False
        if strobe:
            if self.last_strobe == t - 1:
                self.overrun |= 4
            elif self.marked is not None:
                self.ignored = min(self.ignored + 1, 0xFFFF)
            else:
                strobe_taken = True
                self.last_strobe = t
                self.last_index = index
                self.waiting = t
                self._load_pending(index)

        beam_taken = False
        if beam_valid:
            if self.last_beam == t - 1:
                self.overrun |= 1
            else:
                beam_taken = True
                self.last_beam = t
                if (self.waiting is not None and not strobe_taken
                        and t >= self.waiting + SWITCH_DELAY):
                    self.active = list(self.pending)
                    self.marked = t
                    self.waiting = None
                paths = mix(beams)
                outputs = []
                for path in range(8):
                    self.history[path] = [paths[path]] + self.history[path][:5]
                    sums = gain_sums(self.history[path], self.active[path], self.taps)
                    if clipped(sums):
                        self.clips[path // 2] |= 1 << (path % 2)
                    outputs.append(tuple(clamp_drive(value) for value in sums))
                self.drives.append((t, pack_drive(outputs), self.active[0].index))
                self.sign_i[t] = [sign(v[0]) for v in outputs]
                self.sign_q[t] = [sign(v[1]) for v in outputs]

        monitor_taken = False
        if monitor_valid:
            if self.last_monitor == t - 1:
                self.overrun |= 2
            else:
                monitor_taken = True
                self.last_monitor = t
                self._correlate(t, monitor)

        self.time += 1
        return beam_taken, monitor_taken

    def _correlate(self, t, monitor):
        if not any(self.corr_en):
            return
        m_i, m_q = monitor
        lags = np.arange(8)
        index = t - self.lat[:, None] - 2 * lags[None, :]
        r_i = self.sign_i[index] + self.sign_i[index - 1]
        r_q = self.sign_q[index] + self.sign_q[index - 1]
        r_i = r_i.astype(np.int64)
        r_q = r_q.astype(np.int64)
        c_i = m_i * r_i + m_q * r_q
        c_q = m_q * r_i - m_i * r_q
        words = np.stack([c_i, c_q], axis=-1)
        words = words.transpose(0, 2, 1, 3).reshape(self.nlat, 4, 2, 8, 2)
        words = words.reshape(self.nlat, 4, 32)
        for q in range(4):
            if not self.corr_en[q]:
                continue
            self.integ[:, q, :] += words[:, q, :]
            self.count[q] += 1
            if self.count[q] == WINDOW_SAMPLES:
                self._close_window(q)

    def _close_window(self, q):
        partial = self.integ[:, q, :].copy()
        assert np.all(np.abs(partial) < (1 << 19))
        self.integ[:, q, :] = 0
        self.count[q] = 0
        for banks in self.candidates:
            banks.closed[q] += 1
            if banks.swap_at is not None and banks.closed[q] == banks.swap_at[q]:
                banks.swap_pending[q] = True
            banks.dump(q, partial)

    def background_swap(self, first, last):
        """A swap written while the monitor streams: taken at window first to last."""
        base = self.candidates
        assert len(base) == 1
        self.candidates = []
        for window in range(first, last + 1):
            banks = copy.deepcopy(base[0])
            banks.swap_at = [closed + window + 1 for closed in banks.closed]
            self.candidates.append(banks)

    def collapse(self):
        """Keep one candidate once they differ only in the free bank, which becomes unknown."""
        keep = self.candidates[0]
        for banks in self.candidates:
            for q in range(4):
                bank = banks.integrating[q]
                assert bank == keep.integrating[q]
                assert banks.windows[q][bank] == keep.windows[q][bank]
                words = slice(32 * bank, 32 * bank + 32)
                if not keep.armed[q, words].any():
                    assert np.array_equal(banks.mem[:, q, words], keep.mem[:, q, words])
        for q in range(4):
            bank = keep.integrating[q]
            keep.known[q, 32 * (1 - bank):32 * (2 - bank)] = False
            keep.known[q, 32 * bank:32 * bank + 32] &= ~keep.armed[q, 32 * bank:32 * bank + 32]
        self.candidates = [keep]

    def settle(self):
        """Check that every candidate swap has been taken."""
        for banks in self.candidates:
            if banks.swap_at is not None:
                assert all(c >= s for c, s in zip(banks.closed, banks.swap_at))
                banks.swap_at = None

    # register access

    def _set_corr_en(self, q, enable):
        if self.corr_en[q] and not enable:
            self.integ[:, q, :] = 0
            self.count[q] = 0
        self.corr_en[q] = enable

    def _swap_request(self, q):
        for banks in self.candidates:
            if self.corr_en[q]:
                banks.swap_pending[q] = True
            else:
                banks.swap(q)

    def _pcontrol_write(self, q, data):
        self._set_corr_en(q, data & 1)
        if data & 2:
            self._swap_request(q)

    def apb(self, write, addr, data=0):
        """A quiescent access; returns (read data or candidate list, error)."""
        if addr & 3:
            return 0, True
        if addr < 0x100:
            return self._top(write, addr, data)
        if addr < PART_BASE:
            return 0, True
        q, offset = divmod(addr - PART_BASE, PART_STRIDE)
        if offset < PART_ACC:
            mem, byte = divmod(offset, PART_TAP1)
            word, half = divmod(byte, 8)
            return self._tap(write, q, mem, word, half // 4, data)
        if offset < PART_ACC + 0x200:
            word, half = divmod(offset - PART_ACC, 8)
            return self._acc(write, q, word, half // 4, data)
        if offset == PART_PCONTROL:
            if write:
                self._pcontrol_write(q, data)
                return 0, False
            pending = self.candidates[0].swap_pending[q]
            return self.corr_en[q] | (pending << 1), False
        if offset in (PART_PSTATUS, PART_WINDOWS0, PART_WINDOWS1):
            if write:
                return 0, True
            assert len(self.candidates) == 1
            banks = self.candidates[0]
            if offset == PART_PSTATUS:
                index = self.active[2 * q].index
                return banks.integrating[q] | (banks.swap_pending[q] << 1) | (index << 8), False
            return banks.windows[q][(offset - PART_WINDOWS0) // 4], False
        if offset == PART_PCLIP:
            if write:
                self.clips[q] &= ~data
                return 0, False
            return self.clips[q], False
        return 0, True

    def _top(self, write, addr, data):
        if addr == TOP_ID:
            return (0, True) if write else (ID_BASE + self.taps, False)
        if addr == TOP_CONTROL:
            if not write:
                return self.control, False
            self.control = data & 1
            for q in range(4):
                self._pcontrol_write(q, data)
            return 0, False
        if addr == TOP_OVERRUN:
            if write:
                self.overrun &= ~data
                return 0, False
            return self.overrun, False
        if addr == TOP_DWELL_STATUS:
            if write:
                return 0, True
            in_flight = self.marked is not None and self.time <= self.marked + IGNORE_SPAN - 1
            status = self.last_index
            status |= (self.waiting is not None) << 8
            status |= in_flight << 9
            return status, False
        if addr == TOP_DWELL_IGNORED:
            if write:
                self.ignored = 0
                return 0, False
            return self.ignored, False
        return 0, True

    def _tap(self, write, q, mem, word, half, data):
        if not write:
            value = self.tap_mem[q][mem][word]
            if value is None:
                return None, False
            return (value >> (32 * half)) & 0xFFFFFFFF, False
        if half == 0:
            self.tap_hold[q][mem] = data
        else:
            low = self.tap_hold[q][mem]
            assert low is not None, "high half written with no held low half"
            self.tap_mem[q][mem][word] = low | (data << 32)
        return 0, False

    def _acc(self, write, q, word, half, data):
        bank = word >> 5
        if write:
            if any(banks.integrating[q] == bank for banks in self.candidates):
                assert all(banks.integrating[q] == bank for banks in self.candidates)
                return 0, True
            if half == 0:
                self.acc_hold[q] = data
            else:
                low = self.acc_hold[q]
                assert low is not None
                value = signed(low | (data << 32), 64)
                for banks in self.candidates:
                    banks.mem[:, q, word] = value
                    banks.known[q, word] = True
                    banks.armed[q, word] = False
            return 0, False
        assert len(self.candidates) == 1
        known, values = self.candidates[0].view(q, word)
        values = values if known else None
        if half == 0:
            self.acc_latch[q] = (word, None if values is None else values.copy())
            result = None if values is None else values & 0xFFFFFFFF
        else:
            latch = self.acc_latch[q]
            if latch is not None and latch[0] == word:
                values = latch[1]
            result = None if values is None else (values >> 32) & 0xFFFFFFFF
        self.acc_latch[q] = self.acc_latch[q] if half == 0 else None
        if result is None:
            return None, False
        if np.all(result == result[0]):
            return int(result[0]), False
        return [int(v) for v in result], False

    def tap_word(self, q, mem, word):
        return self.tap_mem[q][mem][word]

