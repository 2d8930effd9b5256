from dataclasses import dataclass, field

from .fixed import PICKUPS, signed

# RING-LOCAL ADDRESSES
ID = 0x0000
CLOCK_SELECT = 0x0001
RING_STATUS = 0x0002

# DATA PATH ADDRESSES
CONTROL = 0x0100
COMMIT = 0x0101
FRAME = 0x0102
EST_STATUS = 0x0103
EST_FRAMES = 0x0104
MON_OFFSET = 0x0105
NULL_STEP = 0x0106
PICKUP_BASE = 0x0110
DELAY_DIFF = 0
DELAY_SUM = 1
SUM_WEIGHT = 2
PICK_WEIGHT = 3
FRAC_DELAY = 4
BAND_PHASE = 8
BAND_GAIN = 0x0150
TARGET_PHASE = 0x0154
NULL = 0x0158
TAP_BASE = 0x0200


def id_value(bands):
    return 0x7CC0_0000 | (bands << 8) | 0x01


@dataclass
class Settings:
    bands: int = 3
    est_frames: int = 0
    mon_offset: int = 0
    null_step: int = 0
    delay_diff: list = field(default_factory=lambda: [0] * PICKUPS)
    delay_sum: list = field(default_factory=lambda: [0] * PICKUPS)
    sum_weight: list = field(default_factory=lambda: [0] * PICKUPS)
    pick_weight: list = field(default_factory=lambda: [0] * PICKUPS)
    frac_delay: list = field(default_factory=lambda: [0] * PICKUPS)
    band_phase: list = None
    band_gain: list = None
    target_phase: list = None
    null: list = None

    def __post_init__(self):
        if self.band_phase is None:
            self.band_phase = [[0] * self.bands for _ in range(PICKUPS)]
        if self.band_gain is None:
            self.band_gain = [0] * self.bands
        if self.target_phase is None:
            self.target_phase = [0] * self.bands
        if self.null is None:
            self.null = [(0, 0)] * self.bands

    def copy(self):
        return Settings(
            bands=self.bands, est_frames=self.est_frames, mon_offset=self.mon_offset,
            null_step=self.null_step, delay_diff=list(self.delay_diff),
            delay_sum=list(self.delay_sum), sum_weight=list(self.sum_weight),
            pick_weight=list(self.pick_weight), frac_delay=list(self.frac_delay),
            band_phase=[list(row) for row in self.band_phase],
            band_gain=list(self.band_gain), target_phase=list(self.target_phase),
            null=list(self.null))

    def alignment(self):
        return (tuple(self.delay_diff), tuple(self.delay_sum), self.mon_offset)

    # REGISTER IMAGE
    def registers(self):
        words = {
            EST_FRAMES: self.est_frames & 0xFF,
            MON_OFFSET: self.mon_offset & 0xFF,
            NULL_STEP: self.null_step & 0xFFFF,
        }
        for pickup in range(PICKUPS):
            base = PICKUP_BASE + 16 * pickup
            words[base + DELAY_DIFF] = self.delay_diff[pickup] & 0xFF
            words[base + DELAY_SUM] = self.delay_sum[pickup] & 0xFF
            words[base + SUM_WEIGHT] = self.sum_weight[pickup] & 0xFFF
            words[base + PICK_WEIGHT] = self.pick_weight[pickup] & 0xFFF
            words[base + FRAC_DELAY] = self.frac_delay[pickup] & 0xFF
            for band in range(self.bands):
                words[base + BAND_PHASE + band] = self.band_phase[pickup][band] & 0xFFFF
        for band in range(self.bands):
            words[BAND_GAIN + band] = self.band_gain[band] & 0xFFF
            words[TARGET_PHASE + band] = self.target_phase[band] & 0xFFFF
            real, imag = self.null[band]
            words[NULL + band] = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
        return words

    def write(self, address, data):
        """Apply one ring write to this copy; returns False for an address it does not hold."""
        if address == EST_FRAMES:
            self.est_frames = data & 0xFF
        elif address == MON_OFFSET:
            self.mon_offset = data & 0xFF
        elif address == NULL_STEP:
            self.null_step = data & 0xFFFF
        elif PICKUP_BASE <= address < PICKUP_BASE + 16 * PICKUPS:
            pickup, offset = divmod(address - PICKUP_BASE, 16)
            if offset == DELAY_DIFF:
                self.delay_diff[pickup] = data & 0xFF
            elif offset == DELAY_SUM:
                self.delay_sum[pickup] = data & 0xFF
            elif offset == SUM_WEIGHT:
                self.sum_weight[pickup] = signed(data, 12)
            elif offset == PICK_WEIGHT:
                self.pick_weight[pickup] = signed(data, 12)
            elif offset == FRAC_DELAY:
                self.frac_delay[pickup] = data & 0xFF
            elif BAND_PHASE <= offset < BAND_PHASE + self.bands:
                self.band_phase[pickup][offset - BAND_PHASE] = data & 0xFFFF
            else:
                return False
        elif BAND_GAIN <= address < BAND_GAIN + self.bands:
            self.band_gain[address - BAND_GAIN] = data & 0xFFF
        elif TARGET_PHASE <= address < TARGET_PHASE + self.bands:
            self.target_phase[address - TARGET_PHASE] = data & 0xFFFF
        elif NULL <= address < NULL + self.bands:
            self.null[address - NULL] = (signed(data, 16), signed(data >> 16, 16))
        else:
            return False
        return True
