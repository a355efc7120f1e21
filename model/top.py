# Engine frame model
import math

from model import band
from model.band import COLUMNS, FRAME, GROUPS, OVERLAP, Partition
from model.fixed import round_shift, sat

MAX_BANDS = 8
SGRAM_CREDITS = 512
SPECTRUM_LINES = 256
RESERVED_CODE = 0xFFFF
QUIET_CYCLES = 769
WRITE_CYCLES = 64

ID_VALUE = 0x52545341
ENABLE = 0x0010
ROW_REF = 0x0014
ROW_SCL = 0x0018
PMODE = 0x001C
DECIM = 0x0020
READOUT = 0x0024
STATUS = 0x0028
WEIGHT = 0x0080
TABLES = 0x1000
TABLE_STRIDE = 0x800
CORR_OFFSET = 0x400

OKAY = "OKAY"
ERROR = "ERROR"


class ModelError(Exception):
    pass


def merge(a, b, w):
    """Merged seam bin from A (band i, bin 96 + k) and B (band i + 1)."""
    return tuple(sat(bp + round_shift((w & 0xFFFF) * (ap - bp), 15), 20)
                 for ap, bp in zip(a, b))


def band_flags(enable, num_bands):
    """Return (en, up_merge, lo_owned) of every band for an ENABLE value."""
    en = [bool((enable >> i) & 1) for i in range(num_bands)]
    flags = []
    for i in range(num_bands):
        up_merge = i + 1 < num_bands and en[i] and en[i + 1]
        lo_owned = i == 0 or not en[i - 1]
        flags.append((en[i], up_merge, lo_owned))
    return flags


def spectrogram_line(lanes):
    """Pack eight 16-bit lane values, lane i at bits 16 i + 15 .. 16 i."""
    line = 0
    for i, value in enumerate(lanes):
        line |= (value & 0xFFFF) << (16 * i)
    return line


class FrameResult:
    """Outcome of one input frame.

    cut is set for a frame cut short by a restart, which has no output
    (bands, index and lines are None). Otherwise bands holds one BandFrame
    per band, index is the output frame number and lines the 256
    spectrogram lines, or None when the spectrum is skipped. valid[i] is
    False when the band's flags change at the boundary that ends the frame.
    unsettled names the immediate registers (weights, pmode, decim) written
    during the frame, whose old or new value the output of this frame and
    the frame before may see.
    """

    def __init__(self):
        self.cut = False
        self.index = None
        self.bands = None
        self.lines = None
        self.flags = None
        self.valid = None
        self.unsettled = set()


class Engine:
    """Frame-level model of rtsa and its bands.

    Frames are given in input order to run_frame. A frame normally has 256
    samples per band. A frame cut short by a restart is given with fewer
    samples, a nonzero multiple of 8, and the next run_frame call is the frame
    that the restart strobe starts. A strobe at d = 0 changes nothing and an
    off-grid strobe is given as an ("offgrid", n) event.

    events are what happens while the frame is input, in order: register or
    table writes (address, data) or (address, data, at), ("credit", n) for n
    credit cycles and ("offgrid", n). ENABLE, ROW_REF and ROW_SCL written
    there take effect at the boundary that ends the frame, so the model
    knows at once whether the frame is the last before a flag change.
    Writes between run_frame calls act the same way, except that a flag
    change there is refused once frames run, because the frame before has
    already been reported as valid. WEIGHT, PMODE and DECIM written in events are used from the next
    frame, and FrameResult.unsettled warns that the hardware may differ in
    the frames around the write.

    Set in_reset while rst_n holds the core in reset, so that core-side
    accesses get ERROR, and call core_reset for the effects of the reset.

    Time is counted in core cycles, as far as the answer to a table write
    needs it. A frame of n samples lasts n cycles and frames run back to
    back. A write given in events lands in some cycle of its frame, no
    earlier than the write before it, or, as (address, data, at), within
    WRITE_CYCLES cycles of sample at. A write between run_frame calls lands
    some time after the frame before it started. While no frames run (after
    a core reset, before the first frame), each write lands some time after
    the one before it, wait(cycles) says that at least that many cycles pass
    first, and write(..., after=(low, high)) places a write exactly low to
    high cycles after the write before it. A table write to band i is
    performed when at least QUIET_CYCLES cycles lie between the landing of
    the write that cleared ENABLE[i] and its own, and one whose bounds lie
    on both sides of QUIET_CYCLES raises ModelError, since the hardware may
    give either answer.

    Credits given with a frame are counted before its slot 0 is due. The
    hits of a frame are committed at the next frame start (as certain hits,
    or into the ceiling grid only when that next frame is cut by a restart),
    at readout_pass and at flush. A core reset drops the hits of the last
    frame and clears every count, since the bands write 0 to their banks
    after the reset.
    """

    def __init__(self, num_bands=MAX_BANDS):
        if not 1 <= num_bands <= MAX_BANDS:
            raise ValueError("num_bands must be 1 to 8")
        self.num_bands = num_bands
        self.partitions = [Partition() for _ in range(num_bands)]
        self.window = [partition.window for partition in self.partitions]
        self.correction = [partition.correction for partition in self.partitions]
        self.persistence = [partition.persistence for partition in self.partitions]
        self.in_reset = False
        self.last_ceiling = None
        self.core_reset()

    # Core reset
    def core_reset(self):
        self.enable = 0
        self.row_ref = 0
        self.row_scale = 0x0100
        self.pmode = 1
        self.decim = 1
        self.weights = [0] * OVERLAP
        self.offgrid = 0
        self.credits = SGRAM_CREDITS
        self.output_frames = 0
        self.decim_phase = 0
        self.started = False
        self.expected_flags = None
        self.frame_length = None
        self.landed = (0, 0)
        self.disabled = [(math.inf, math.inf)] * self.num_bands
        self.readout_busy = False
        for partition in self.partitions:
            partition.reset()

    def _commit(self, certain=True):
        for partition in self.partitions:
            partition.commit(certain)

    def flush(self):
        """Commit the hits of the last frame."""
        self._commit()

    # Time
    def _advance(self, low, high):
        """Move the time reference on by low to high cycles."""
        self.disabled = [None if span is None else (span[0] + low, span[1] + high)
                         for span in self.disabled]

    def wait(self, cycles):
        """Let at least cycles core cycles pass while no frames run."""
        if self.frame_length is not None:
            raise ModelError("a wait needs the frames stopped")
        self._advance(cycles, math.inf)

    def _land(self, at=None, after=None, between=False):
        """Return the cycles after the time reference in which a write may land.

        In frames the reference is the first sample of the current frame, and
        a write between run_frame calls has no bound but the write before it.
        While no frames run the reference moves to each write.
        """
        if self.frame_length is None:
            self._advance(*(after or (0, math.inf)))
            self.landed = (0, 0)
            return self.landed
        end = math.inf if between else self.frame_length - 1
        if after is not None:
            landing = (self.landed[0] + after[0], self.landed[1] + after[1])
        elif at is not None:
            landing = (max(at, self.landed[0]), min(at + WRITE_CYCLES, end))
        else:
            landing = (self.landed[0], end)
        if landing[0] > landing[1]:
            raise ValueError(f"a write at sample {at} cannot land after the write before it")
        self.landed = landing
        return landing

    def quiet(self, i, landing=(0, 0)):
        """Whether a table write to band i that lands in landing is performed."""
        span = self.disabled[i]
        if span is None:
            return False
        low = span[0] + landing[0]
        high = span[1] + landing[1]
        if low >= QUIET_CYCLES:
            return True
        if high < QUIET_CYCLES:
            return False
        raise ModelError(f"a table write to band {i} lands {low} to {high} cycles after its "
                         f"enable fell, on both sides of {QUIET_CYCLES}")

    def _fall(self, value, landing):
        """Follow the enable bits through a write of ENABLE."""
        for i in range(self.num_bands):
            if (value >> i) & 1:
                self.disabled[i] = None
            elif self.disabled[i] is None:
                self.disabled[i] = (-landing[1], -landing[0])

    # Register access
    def _decode_table(self, address):
        offset = address - TABLES
        i = offset // TABLE_STRIDE
        within = offset % TABLE_STRIDE
        tables = self.correction if within >= CORR_OFFSET else self.window
        return i, tables, (within % CORR_OFFSET) // 4

    def _legal(self, address, size):
        if size != 2 or address & 3:
            return False
        if address in (0x0000, 0x0004) or ENABLE <= address <= STATUS:
            return True
        if WEIGHT <= address < WEIGHT + 4 * OVERLAP:
            return True
        if TABLES <= address < TABLES + MAX_BANDS * TABLE_STRIDE:
            return self._decode_table(address)[0] < self.num_bands
        return False

    def write(self, address, data, size=2, after=None):
        """AHB write of ahb_hsize size; returns OKAY or ERROR.

        A write to a read-only register (ID, BANDS, STATUS) is ignored with
        OKAY. after=(low, high) places the write low to high cycles after
        the write before it.
        """
        return self._write(address, data, size, self._land(after=after, between=True))

    def _write(self, address, data, size, landing):
        if not self._legal(address, size):
            return ERROR
        if address < ENABLE:
            return OKAY
        if self.in_reset:
            return ERROR
        if address >= TABLES:
            i, tables, index = self._decode_table(address)
            if not self.quiet(i, landing):
                return ERROR
            tables[i][index] = data & 0xFFFFFFFF
        elif address == ENABLE:
            value = data & ((1 << self.num_bands) - 1)
            self._fall(value, landing)
            self.enable = value
        elif address == ROW_REF:
            self.row_ref = data & 0xFFFF
        elif address == ROW_SCL:
            self.row_scale = data & 0xFFFF
        elif address == PMODE:
            self.pmode = data & 3
        elif address == DECIM:
            self.decim = data & 0xFF
        elif address == READOUT:
            if data & 1:
                self.readout_busy = True
        elif address >= WEIGHT:
            self.weights[(address - WEIGHT) // 4] = data & 0xFFFF
        return OKAY

    def read(self, address, size=2):
        """AHB read of ahb_hsize size; returns (response, data)."""
        if not self._legal(address, size):
            return ERROR, 0
        if address == 0x0000:
            return OKAY, ID_VALUE
        if address == 0x0004:
            return OKAY, self.num_bands
        if self.in_reset:
            return ERROR, 0
        values = {
            ENABLE: self.enable,
            ROW_REF: self.row_ref,
            ROW_SCL: self.row_scale,
            PMODE: self.pmode,
            DECIM: self.decim,
            READOUT: int(self.readout_busy),
            STATUS: (self.credits << 16) | self.offgrid,
        }
        if address in values:
            return OKAY, values[address]
        if WEIGHT <= address < WEIGHT + 4 * OVERLAP:
            return OKAY, self.weights[(address - WEIGHT) // 4]
        return OKAY, 0

    def load_tables(self, i, window_table=None, correction_table=None):
        """Write whole tables of band i through the register map."""
        base = TABLES + TABLE_STRIDE * i
        for offset, table in ((0, window_table), (CORR_OFFSET, correction_table)):
            if table is None:
                continue
            for n, word in enumerate(table):
                if self.write(base + offset + 4 * n, word) != OKAY:
                    raise ModelError(f"table write to band {i} refused")

    def return_credits(self, n):
        self.credits = min(self.credits + n, SGRAM_CREDITS)

    def _event(self, event, result):
        kind = event[0]
        if kind == "credit":
            self.return_credits(event[1])
        elif kind == "offgrid":
            self.offgrid = min(self.offgrid + event[1], 0xFFFF)
        else:
            address, data = event[:2]
            if address == PMODE:
                result.unsettled.add("pmode")
            elif address == DECIM:
                result.unsettled.add("decim")
            elif WEIGHT <= address < WEIGHT + 4 * OVERLAP:
                result.unsettled.add("weights")
            at = event[2] if len(event) > 2 else None
            self._write(address, data, 2, self._land(at=at))

    # Frames
    def _inputs(self, samples_per_band, ovr_per_band):
        if len(samples_per_band) < self.num_bands:
            raise ValueError("one sample list per band is needed")
        length = len(samples_per_band[0])
        pairs = []
        overflow = []
        for i in range(self.num_bands):
            samples = samples_per_band[i]
            if len(samples) != length:
                raise ValueError("every band needs the same sample count")
            values = []
            over = False
            for sample in samples:
                if isinstance(sample, int):
                    re, im, ovr = band.unpack_sample(sample)
                    over = over or bool(ovr)
                    values.append((re, im))
                else:
                    values.append(tuple(sample))
            if ovr_per_band is not None:
                flag = ovr_per_band[i]
                over = over or (any(flag) if isinstance(flag, (list, tuple)) else bool(flag))
            pairs.append(values)
            overflow.append(over)
        return length, pairs, overflow

    def run_frame(self, samples_per_band, trig_gate=False, ovr_per_band=None,
                  events=()):
        """Run one input frame of every band and return a FrameResult.

        samples_per_band holds a list per band of (i, q) pairs or 25-bit
        words {ovr, q, i}. ovr_per_band may give per band a flag or a list
        of ovr bits, in addition to those in sample words. trig_gate is its
        value at the first sample.
        """
        length, pairs, overflow = self._inputs(samples_per_band, ovr_per_band)
        cut = length < FRAME
        if length > FRAME or length == 0 or length % 8:
            raise ValueError("a frame has 256 samples, or a multiple of 8 when cut")

        # Latch flags at the frame start
        flags = band_flags(self.enable, self.num_bands)
        if self.expected_flags is not None and flags != self.expected_flags:
            raise ModelError("a flag change must be written in the events of the frame before")
        row_ref, row_scale = self.row_ref, self.row_scale
        weights = list(self.weights)
        decim = self.decim or 1
        self.started = True

        # Move time to the first sample of the frame
        if self.frame_length is None:
            self._advance(0, math.inf)
        else:
            self._advance(self.frame_length, self.frame_length)
        self.frame_length = length
        self.landed = (0, 0)

        # Commit the hits of the frame before
        self._commit(certain=not cut)

        result = FrameResult()
        result.flags = flags
        result.cut = cut
        if cut:
            for event in events:
                self._event(event, result)
            self.expected_flags = band_flags(self.enable, self.num_bands)
            return result

        # Window, FFT and correction
        corrected = [partition.spectrum(samples)
                     for partition, samples in zip(self.partitions, pairs)]

        # Merge every seam
        merged = []
        for i in range(self.num_bands):
            if i + 1 < self.num_bands:
                upper = band.upper_bins(corrected[i])
                lower = band.lower_bins(corrected[i + 1])
                merged.append([merge(upper[k], lower[k], weights[k])
                               for k in range(OVERLAP)])
            else:
                merged.append(None)

        # Apply events, then judge validity
        for event in events:
            self._event(event, result)
        next_flags = band_flags(self.enable, self.num_bands)
        result.valid = [now == later for now, later in zip(flags, next_flags)]
        self.expected_flags = next_flags

        # Stitch, power and rows per band
        result.bands = []
        for i, (en, up_merge, lo_owned) in enumerate(flags):
            accumulate = bool(trig_gate) and not overflow[i]
            result.bands.append(self.partitions[i].finish(
                corrected[i], en, up_merge, lo_owned, merged[i], row_ref,
                row_scale, result.valid[i], accumulate))

        # Spectrogram decision
        result.index = self.output_frames
        self.output_frames += 1
        phase = self.decim_phase
        self.decim_phase = 0 if phase + 1 >= decim else phase + 1
        if phase == 0 and self.credits >= SPECTRUM_LINES:
            self.credits -= SPECTRUM_LINES
            result.lines = self._lines(result.bands)
        return result

    def _lines(self, frames):
        lanes = [frame.lane_codes() for frame in frames]
        lanes += [[RESERVED_CODE] * FRAME] * (MAX_BANDS - self.num_bands)
        return [spectrogram_line([lane[t] for lane in lanes]) for t in range(FRAME)]

    # Persistence readout
    def readout_pass(self):
        """Read every band whole with PMODE applied; returns (tdata, tlast).

        The pass is taken as one step between frames, with the hits of
        every frame before it counted. The upper bound words are kept in
        last_ceiling.
        """
        self._commit()
        words = []
        self.last_ceiling = []
        for state in self.persistence:
            for column in range(COLUMNS):
                for group in range(GROUPS):
                    low, high = state.read_word_range(column, group, self.pmode)
                    last = column == COLUMNS - 1 and group == GROUPS - 1
                    words.append((low, last))
                    self.last_ceiling.append(high)
        self.readout_busy = False
        return words
