"""Juazeiro-PSD test case generator

Writes the top-level testbench cases into tests/cases/ from the reference
model, with fixed seeds so that every run gives the same files:

    python3 model/generate_cases.py

Each case <name> has four $readmemh files, each opening with a comment line
that names this script:

    <name>.frames  one frame a line, 49 hex digits: bit 192 is the veto flag
                   of the frame period, bits 12c+11:12c the sample of
                   channel c. Line 0 is the first frame sent after the core
                   reset is released.
    <name>.config  one ring write a line, 12 hex digits {2'b10, address[13:0],
                   data[31:0]}, applied in order while CONTROL.CORE_RESET is 1
                   and after the memory BIST has cleared the position tables.
    <name>.events  the expected events in output order, 16 hex digits, laid
                   out as in the event buffer except that bits 63:32 hold the
                   frame index of the event time. Events of one frame index
                   may leave in any order.
    <name>.counts  EVENT_COUNT, VETO_COUNT and EVENT_DROP at the end of the
                   case, 8 hex digits each.

Every case ends with quiet frames, so that the last peak has left its lane.
The script checks each case against the events that its pulses were meant to
give and stops with an error when one is missing, extra or flagged wrongly.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import juazeiro_model as model  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Case:
    """Signals, veto flags, configuration and the events they should give."""

    def __init__(self, name, frame_count, seed):
        self.name = name
        self.frame_count = frame_count
        self.random = random.Random(seed)
        self.signal = [[0.0] * frame_count for _ in range(model.CHANNELS)]
        self.baseline = [200] * model.CHANNELS
        self.noise = 0
        self.clipping = False
        self.veto = [False] * frame_count
        self.writes = []
        self.expected = []
        self.expected_vetoes = 0
        self.decay = None

    def write(self, address, data):
        """Write a register, replacing an earlier write to it."""
        if model.OFFSET <= address < model.OFFSET + model.CHANNELS:
            data &= 0xFFFF
        self.writes = [(old, value) for old, value in self.writes if old != address]
        self.writes.append((address, data & 0xFFFFFFFF))

    def shaper(self, k, l, m, shift):
        self.write(model.SHAPER_K, k)
        self.write(model.SHAPER_L, l)
        self.write(model.SHAPER_M, m)
        self.write(model.AMP_SHIFT, shift)
        self.decay = m / (m + 1)

    def pulse(self, channel, frame, amplitude):
        """Add an exponential pulse whose decay matches SHAPER_M."""
        value = float(amplitude)
        for index in range(frame, self.frame_count):
            if value < 0.01:
                break
            self.signal[channel][index] += value
            value *= self.decay

    def fire(self, tube, frame, amplitude_a, amplitude_b, delay_b=0):
        self.pulse(2 * tube, frame, amplitude_a)
        self.pulse(2 * tube + 1, frame + delay_b, amplitude_b)

    def expect(self, tube, first, last=None, pileup=False):
        """Expect one event of the tube with a time in frames first to last."""
        self.expected.append((tube, first, first if last is None else last, pileup))

    def frames(self):
        frames = []
        for index in range(self.frame_count):
            samples = []
            for channel in range(model.CHANNELS):
                value = self.baseline[channel] + int(self.signal[channel][index] + 0.5)
                if self.noise:
                    value += self.random.randint(-self.noise, self.noise)
                if value > 4095 and not self.clipping:
                    raise model.ModelError(
                        f"{self.name}: channel {channel} clips in frame {index}")
                samples.append(max(0, min(4095, value)))
            frames.append((self.veto[index], samples))
        return frames

    def config(self):
        config = model.Config()
        for address, data in self.writes:
            config.write(address, data)
        return config

    def run(self, frames):
        return model.run(self.config(), frames)

    def shaped_peak(self, amplitude):
        """Return the peak of a lone pulse on a quiet channel."""
        config = self.config()
        channel = model.Channel(config, 0)
        length = 40
        value = float(amplitude)
        peak = 0
        for frame in range(length):
            pulse = 0.0
            if frame >= 12:
                pulse = value
                value *= self.decay
            sample = min(4095, self.baseline[0] + int(pulse + 0.5))
            amplitude_out, _ = channel.step(frame, sample, [False] * length)
            peak = max(peak, amplitude_out)
        return peak

    def load_table(self, frames, per_tube, seed, tubes=range(model.TUBES), negative_tubes=(2, 5)):
        """Load table entries for the indices that the events use most."""
        used = {}
        config = self.config()
        for event in self.run(frames).events:
            quotient, _ = model.divide(config, event.tube, event.amplitude_a, event.amplitude_b)
            key = (event.tube, quotient >> 8)
            used[key] = used.get(key, 0) + 1
        generator = random.Random(seed)
        for tube in tubes:
            indices = sorted((count, index) for (owner, index), count in used.items()
                             if owner == tube and (tube, index) not in config.table)
            chosen = sorted(index for _, index in indices[-per_tube:])
            reversed_tube = tube in negative_tubes
            for index in chosen:
                slope = generator.randint(200, 320)
                base = index * 256 + generator.randint(-150, 150)
                if reversed_tube:
                    base = 65535 - base
                    slope = -slope
                self.table(tube, index, model.clamp(base, 0, 65535), slope)

    def table(self, tube, index, base, slope):
        self.write(model.table_address(tube, index), (base & 0xFFFF) << 16 | (slope & 0xFFFF))

    def check(self, result):
        """Match the model's events with the expected ones."""
        remaining = list(result.events)
        for tube, first, last, pileup in self.expected:
            match = None
            for event in remaining:
                if event.tube == tube and first <= event.frame <= last:
                    match = event
                    break
            if match is None:
                raise model.ModelError(f"{self.name}: no event of tube {tube} in frames {first} to {last}")
            if match.pileup != pileup:
                raise model.ModelError(
                    f"{self.name}: event of tube {tube} at frame {match.frame} has pile-up {match.pileup}")
            remaining.remove(match)
        if remaining:
            event = remaining[0]
            raise model.ModelError(
                f"{self.name}: {len(remaining)} unexpected events, first of tube {event.tube} "
                f"at frame {event.frame}")
        if result.veto_count != self.expected_vetoes:
            raise model.ModelError(
                f"{self.name}: {result.veto_count} vetoed pairs, expected {self.expected_vetoes}")

    def save(self, frames, result):
        prefix = os.path.join(CASES_DIRECTORY, self.name)
        model.write_hex(prefix + ".frames", [model.frame_word(veto, samples) for veto, samples in frames], 49)
        model.write_hex(prefix + ".config", [model.config_word(address, data) for address, data in self.writes], 12)
        model.write_hex(prefix + ".events", [event.word() for event in result.events], 16)
        model.write_hex(prefix + ".counts", [result.event_count, result.veto_count, result.event_drop], 8)

    def finish(self, table_per_tube=None, **table_options):
        frames = self.frames()
        if table_per_tube:
            self.load_table(frames, table_per_tube, seed=len(self.name), **table_options)
        result = self.run(frames)
        self.check(result)
        self.save(frames, result)
        pileups = sum(event.pileup for event in result.events)
        print(f"{self.name}: {len(frames)} frames, {len(self.writes)} writes, {result.event_count} events "
              f"({pileups} piled up), {result.veto_count} vetoed, {result.event_drop} dropped, "
              f"{result.sample_count} samples")
        return result


# Sustained workload. Every tube fires once in 7 frames, tube t in the frames
# where (frame - 8 - t) is a multiple of 7, from frame 8 to frame 647, with
# all sixteen channels sampled in every frame. Amplitudes and A/B splits are
# random, most splits on one of three values per tube so that the eight
# table entries loaded for each tube cover most events. ADC noise of one count
# moves the peak of either end between the two samples of the flat top, so
# W = 29 pairs ends one frame apart. Gains and offsets differ per channel.
def workload():
    case = Case("workload", 668, seed=1)
    case.shaper(k=2, l=3, m=3, shift=1)
    case.write(model.THRESHOLD, 150)
    case.write(model.COINC_WINDOW, 29)
    case.write(model.VETO_DELAY, 0)
    case.noise = 1
    for channel in range(model.CHANNELS):
        case.baseline[channel] = case.random.randint(120, 400)
        case.write(model.GAIN + channel, 0x1000 + case.random.randint(-400, 400))
        case.write(model.OFFSET + channel, case.random.randint(-40, 40))
    nominal = [[case.random.uniform(0.15, 0.85) for _ in range(3)] for _ in range(model.TUBES)]
    for tube in range(model.TUBES):
        for frame in range(8 + tube % 7, 648, 7):
            total = case.random.randint(600, 3000)
            if case.random.random() < 0.75:
                share = case.random.choice(nominal[tube])
            else:
                share = case.random.uniform(0.1, 0.9)
            case.fire(tube, frame, total * share, total * (1 - share))
            case.expect(tube, frame + 1, frame + 2)
    return case.finish(table_per_tube=8)


# Tube ends and amplitude limits, K = 5 > L = 3 and M = 2, so a pulse of
# amplitude A peaks at 9 A on the last sample of the flat top. Per tube:
#   0  OFFSET_B = -30000, all charge at A: Q = 65535, index 255, fraction 255,
#      position clamped at 65535 by a positive slope
#   1  OFFSET_A = -30000, all charge at B: Q = 0, index 0, position = base
#   2  A' of 4 against a large B' (GAIN_B = 4.0): index 0 with a negative
#      slope, once above 0 and once clamped at 0
#   3  B' of 4: index 255 with a positive slope, once below and once
#      clamped at 65535
#   4  a peak exactly at THRESHOLD (no event), pulses of amplitude 0 (no
#      event), a one-ended pulse, and splits on entries with negative slopes
#   5  both offsets -30000: S = 0, Q = 0, energy 0; one end a count above the
#      threshold peak
#   6  GAIN = 0xFFFF on both ends: A' and B' clamp, energy 4095
#   7  full-scale samples (4095) on both ends, ADC pulses clipped at 4095
#      whose shaped amplitude clamps at 65535, and a one-ended pulse
def ends():
    case = Case("ends", 430, seed=2)
    case.shaper(k=5, l=3, m=2, shift=0)
    case.write(model.COINC_WINDOW, 48)
    case.clipping = True
    case.baseline = [95] * model.CHANNELS

    # set THRESHOLD to the peak of a small pulse
    threshold_pulse = 40
    threshold = 9 * threshold_pulse
    for _ in range(3):
        case.write(model.THRESHOLD, threshold)
        threshold = case.shaped_peak(threshold_pulse)
    case.write(model.THRESHOLD, threshold)
    above_pulse = threshold_pulse + 1
    if case.shaped_peak(threshold_pulse) != threshold or case.shaped_peak(above_pulse) <= threshold:
        raise model.ModelError("ends: no amplitude lands on THRESHOLD")

    # trim the small ends to 4 after offset
    small = 81
    trim = 4 - case.shaped_peak(small)
    case.write(model.OFFSET + 1, -30000)
    case.write(model.OFFSET + 2, -30000)
    case.write(model.OFFSET + 4, trim)
    case.write(model.GAIN + 5, 0x4000)
    case.write(model.OFFSET + 7, trim)
    case.write(model.OFFSET + 10, -30000)
    case.write(model.OFFSET + 11, -30000)
    case.write(model.GAIN + 12, 0xFFFF)
    case.write(model.GAIN + 13, 0xFFFF)
    case.table(0, 255, 65400, 2000)
    case.table(1, 0, 1234, -5000)
    case.table(2, 0, 100, -4000)
    case.table(3, 255, 65300, 600)
    case.table(5, 0, 777, 100)
    case.table(6, 128, 40000, 5)
    frame = 10
    step = 12

    def pair(tube, amplitude_a, amplitude_b, event=True):
        nonlocal frame
        case.fire(tube, frame, amplitude_a, amplitude_b)
        if event:
            case.expect(tube, frame + 2, frame + 4)
        frame += step

    # threshold edge on channels not used before
    pair(4, threshold_pulse, 810, event=False)
    pair(5, above_pulse, 810)

    # all charge at one end
    for amplitude in (small, 1215, 3240):
        pair(0, amplitude, 810)
        pair(1, 810, amplitude)

    # index 0 and 255 with slopes
    pair(2, small, 2430)
    pair(2, small, 486)
    pair(3, 162, small)
    pair(3, 2430, small)

    # ordinary splits and zero amplitude
    pair(4, 1000, 3000)
    pair(4, 2000, 2100)
    pair(4, 3000, 1000)
    pair(4, 0, 0, event=False)
    pair(4, 2000, 0, event=False)
    pair(4, 300, 1000)

    # zero sum and saturated gains
    pair(5, 500, 1000)
    pair(6, 4000, 4000)
    pair(6, 100, 4000)

    # full scale, clipped and one-ended
    pair(7, 4000, 4000)
    pair(7, 4000, 1000)
    pair(7, 12000, 12000)
    pair(7, 40000, 6000)
    pair(7, 0, 4000, event=False)
    pair(7, 3000, 2900)
    return case.finish(table_per_tube=6, tubes=(4, 6, 7), negative_tubes=(4,))


# Pile-up at the window edge (design review DR-2), K = L = 1 so every pulse
# gives a one-sample peak at its own frame, and W = 67 cycles: peaks 3 frames
# apart (57.6 cycles) are inside, 4 frames apart (76.8) outside. Each end
# gets a lone second peak before the pair (the pair is flagged when inside)
# and after it (the lone peak is flagged when inside; a partner on the other
# end one frame later makes it visible). The lone peak before the pair stays
# a candidate, yet the pair closes on itself because both of its ends arrive
# in one cycle. Then second pairs 3 and 4 frames
# after a first pair, and the pair window itself, 3 and 4 frames between
# the ends in both orders.
def pileup():
    case = Case("pileup", 240, seed=3)
    case.shaper(k=1, l=1, m=3, shift=0)
    case.write(model.THRESHOLD, 200)
    case.write(model.COINC_WINDOW, 67)
    frame = 12
    scenario = 0

    def amplitude():
        return case.random.randint(20, 90) * 16

    def single(tube, end, at):
        case.pulse(2 * tube + end, at, amplitude())

    for gap in (3, 4):
        inside = gap == 3
        for end in (0, 1):
            other = 1 - end

            # lone peak before the pair
            tube = scenario % model.TUBES
            single(tube, end, frame)
            case.fire(tube, frame + gap, amplitude(), amplitude())
            case.expect(tube, frame + gap, pileup=inside)
            frame += 14
            scenario += 1

            # lone peak after the pair, partner one frame later
            tube = scenario % model.TUBES
            case.fire(tube, frame, amplitude(), amplitude())
            case.expect(tube, frame)
            single(tube, end, frame + gap)
            single(tube, other, frame + gap + 1)
            case.expect(tube, frame + gap, pileup=inside)
            frame += 14
            scenario += 1

        # second pair on both ends
        tube = scenario % model.TUBES
        case.fire(tube, frame, amplitude(), amplitude())
        case.fire(tube, frame + gap, amplitude(), amplitude())
        case.expect(tube, frame)
        case.expect(tube, frame + gap, pileup=inside)
        frame += 14
        scenario += 1

        # ends apart by the gap, either end first
        for end in (0, 1):
            tube = scenario % model.TUBES
            single(tube, end, frame)
            single(tube, 1 - end, frame + gap)
            if inside:
                case.expect(tube, frame)
            frame += 14
            scenario += 1
    return case.finish(table_per_tube=4)


# All eight tubes peak in one frame (design review DR-1), fourteen times, the
# first burst in the first frame after warm-up. The case keeps the reset
# values of THRESHOLD, COINC_WINDOW, VETO_DELAY, GAIN and OFFSET. With
# K = L = 3 the shaped pulse is a triangle of six frames, and bursts seven
# frames apart never overlap. Two bursts lie within the 224-cycle reorder
# window, so the ordering unit holds all sixteen of its places.
def all_tubes():
    case = Case("all_tubes", 110, seed=4)
    case.shaper(k=3, l=3, m=3, shift=2)
    for burst in range(14):
        frame = 6 + 7 * burst
        for tube in range(model.TUBES):
            case.fire(tube, frame, case.random.randint(64, 1900), case.random.randint(64, 1900))
            case.expect(tube, frame + 2)
    return case.finish(table_per_tube=7)


# Veto with VETO_DELAY 2, the peaking time of K = L = 3, so a veto in the
# frame of the pulse removes the event that the pulse gives. Veto in the
# used frame, one frame early and one late, on one end only (B delayed by a
# frame), a three-frame veto over two tubes, and a vetoed lone peak that
# never pairs.
def veto_case(name, delay, seed):
    case = Case(name, 200, seed=seed)
    case.shaper(k=3, l=3, m=3, shift=1)
    case.write(model.THRESHOLD, 150)
    case.write(model.COINC_WINDOW, 29)
    if delay:
        case.write(model.VETO_DELAY, delay)
    frame = 8
    tube = 0

    def amplitude():
        return case.random.randint(100, 2400)

    def used(peak):
        return peak - delay

    def next_slot():
        nonlocal frame, tube
        frame += 10
        tube = (tube + 1) % model.TUBES

    # veto in the used frame, early, late
    for shift, vetoed in ((0, True), (-1, False), (1, False)):
        case.fire(tube, frame, amplitude(), amplitude())
        case.veto[used(frame + 2) + shift] = True
        if vetoed:
            case.expected_vetoes += 1
        else:
            case.expect(tube, frame + 2)
        next_slot()

    # one end only, B a frame behind A
    for end in (0, 1):
        case.fire(tube, frame, amplitude(), amplitude(), delay_b=1)
        case.veto[used(frame + 2 + end)] = True
        case.expected_vetoes += 1
        next_slot()
    case.fire(tube, frame, amplitude(), amplitude(), delay_b=1)
    case.expect(tube, frame + 2)
    next_slot()

    # long veto over two tubes
    case.fire(tube, frame, amplitude(), amplitude())
    case.fire((tube + 3) % model.TUBES, frame + 1, amplitude(), amplitude())
    for index in range(3):
        case.veto[used(frame + 2) + index] = True
    case.expected_vetoes += 2
    next_slot()

    # vetoed lone peak, then a clean pair
    case.pulse(2 * tube, frame, amplitude())
    case.veto[used(frame + 2)] = True
    case.fire(tube, frame + 8, amplitude(), amplitude())
    case.expect(tube, frame + 10)
    next_slot()
    next_slot()

    # clean pairs on every tube
    for _ in range(model.TUBES):
        case.fire(tube, frame, amplitude(), amplitude())
        case.expect(tube, frame + 2)
        next_slot()
    return case.finish(table_per_tube=4)


def veto():
    return veto_case("veto", 2, seed=5)


# Veto with VETO_DELAY 0 (the reset value): a peak uses the bit of its own
# frame. The same scenarios as the veto case.
def veto_zero():
    return veto_case("veto_zero", 0, seed=6)


# K = L = 127, the longest delay lines, with M = 31 and AMP_SHIFT = 7. The
# channels warm up for 127 frames and the shaped pulse spans 254 frames with
# its peak 126 frames after the pulse. Tube 7 gets a pulse in frame 60,
# during warm-up. From frame 127 its channels see the remaining tail as a
# new pulse, and from frame 187 the pulse itself leaves the delay line and
# pulls the output down, so tube 7 gives an event in frame 186. Tube 0 pulses in frame
# 127, the first active sample. Two rounds of pulses on every tube, some
# with B a frame behind A.
def kl_max():
    case = Case("kl_max", 740, seed=7)
    case.shaper(k=127, l=127, m=31, shift=7)
    case.write(model.THRESHOLD, 1000)
    case.write(model.COINC_WINDOW, 29)
    for channel in range(model.CHANNELS):
        case.baseline[channel] = case.random.randint(100, 300)
    case.fire(7, 60, 1800, 1500)
    case.expect(7, 186)
    for round_start in (127, 420):
        for tube in range(model.TUBES):
            if round_start == 127 and tube == 7:
                continue
            frame = round_start + 4 * tube
            delay_b = tube % 2
            case.fire(tube, frame, case.random.randint(150, 1800), case.random.randint(150, 1800), delay_b)
            case.expect(tube, frame + 126)
    return case.finish(table_per_tube=2)


# K = L = 1, the shortest delay lines, with M = 7 and AMP_SHIFT = 2: each pulse
# gives a one-sample peak at its own frame, and a tube can fire every 2
# frames. Tubes fire at random gaps of 2 to 12 frames; W = 48 cycles flags a
# same-end peak 2 frames back (38.4 cycles) and not one 3 frames back (57.6).
# Tube 0 pulses in frame 1, the first active sample.
def kl_min():
    case = Case("kl_min", 400, seed=8)
    case.shaper(k=1, l=1, m=7, shift=2)
    case.write(model.THRESHOLD, 120)
    case.write(model.COINC_WINDOW, 48)
    firings = []
    for tube in range(model.TUBES):
        frame = 1 if tube == 0 else case.random.randint(2, 12)
        previous = None
        while frame < 375:
            window = [other for other in firings if abs(other - frame) <= 12]
            if len(window) < 13:
                firings.append(frame)
                case.fire(tube, frame, case.random.randint(20, 110) * 8, case.random.randint(20, 110) * 8)
                pileup = previous is not None and frame - previous <= 2
                case.expect(tube, frame, pileup=pileup)
                previous = frame
            frame += case.random.randint(2, 12)
    return case.finish(table_per_tube=5)


def main():
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    for build in (workload, ends, pileup, all_tubes, veto, veto_zero, kl_max, kl_min):
        build()


if __name__ == "__main__":
    main()
