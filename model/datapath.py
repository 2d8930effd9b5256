from .fixed import PICKUPS, round_shift, saturate

KICK_LATENCY = 10        # edges from the plate sample to the kicker launch, beyond the delay
STAGE3_TO_KICK = 8


def capture(a_i, a_q, a_valid, b_i, b_q, b_valid):
    """Stage 2 of one pickup: difference, sum and valid."""
    if not (a_valid and b_valid):
        return (0, 0, 0, 0, 0)
    return (a_i - b_i, a_q - b_q, a_i + b_i, a_q + b_q, 1)


INVALID = (0, 0, 0, 0, 0)


class DataPath:
    """Plate ports to kicker port, indexed by the clk_dsp edge that samples the plates.

    A set applied at stage-3 cycle T holds the delays and weights of stage-3
    outputs from T on, and the taps of every kicker sample whose newest filter
    input left stage 3 in cycle T or later.
    """

    def __init__(self, bands, settings, taps):
        self.bands = bands
        self.sets = [(settings, taps)]
        self.transitions = [(-(1 << 30), 0)]
        self.pickups = []
        self.monitor = []
        self.edge = -1

    def apply(self, stage3_cycle, settings, taps):
        self.sets.append((settings, taps))
        self.transitions.append((stage3_cycle, len(self.sets) - 1))

    def set_at(self, stage3_cycle):
        index = 0
        for start, number in self.transitions:
            if start <= stage3_cycle:
                index = number
        return self.sets[index]

    # STAGE VALUES
    def captured(self, pickup, edge):
        if edge < 0 or edge >= len(self.pickups):
            return INVALID
        return self.pickups[edge][pickup]

    def stage3(self, pickup, cycle, which):
        settings, _ = self.set_at(cycle)
        delay = settings.delay_diff[pickup] if which == "diff" else settings.delay_sum[pickup]
        sample = self.captured(pickup, cycle - 2 - delay)
        if which == "diff":
            return sample[0], sample[1], sample[4]
        return sample[2], sample[3], sample[4]

    def combined_sum(self, stage3_cycle):
        settings, _ = self.set_at(stage3_cycle)
        total_i = total_q = 0
        valid = 1
        for pickup in range(PICKUPS):
            value_i, value_q, value_valid = self.stage3(pickup, stage3_cycle, "sum")
            total_i += settings.sum_weight[pickup] * value_i
            total_q += settings.sum_weight[pickup] * value_q
            valid &= value_valid
        return saturate(round_shift(total_i, 10), 12), saturate(round_shift(total_q, 10), 12), valid

    def monitor_stage2(self, cycle):
        edge = cycle - 1
        if edge < 0 or edge >= len(self.monitor):
            return 0, 0, 0
        sample = self.monitor[edge]
        return sample[0], sample[1], sample[4]

    # KICKER
    def kicker(self, edge):
        newest = edge - STAGE3_TO_KICK
        _, taps = self.set_at(newest)
        total_i = total_q = 0
        valid = 1
        for index in range(self.bands):
            cycle = newest - index
            for pickup in range(PICKUPS):
                x_i, x_q, x_valid = self.stage3(pickup, cycle, "diff")
                h_i, h_q = taps[pickup][index]
                total_i += x_i * h_i - x_q * h_q
                total_q += x_i * h_q + x_q * h_i
                valid &= x_valid
            s_i, s_q, s_valid = self.combined_sum(cycle)
            h_i, h_q = taps[PICKUPS][index]
            total_i -= s_i * h_i - s_q * h_q
            total_q -= s_i * h_q + s_q * h_i
            valid &= s_valid
        return saturate(round_shift(total_i, 14), 12), saturate(round_shift(total_q, 14), 12), valid

    def clock(self, plates):
        """plates: five tuples (a_i, a_q, a_valid, b_i, b_q, b_valid), the monitor last."""
        self.edge += 1
        self.pickups.append([capture(*plates[pickup]) for pickup in range(PICKUPS)])
        self.monitor.append(capture(*plates[PICKUPS]))
        return self.kicker(self.edge)
