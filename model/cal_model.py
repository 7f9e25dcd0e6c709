"""Bit-exact reference model of the Jiangxi-CAL calibration engine, at the level of bursts and records."""

from dataclasses import dataclass

CHAINS = 4
ELEMENTS = 32
SUBBANDS = 8
SUBCARRIERS = 4096
PLANNED_CONTEXTS = 32

STATUS_STREAM_FAULT = 1 << 8
STATUS_ARM_REFUSED = 1 << 9
STATUS_REF_CORRECTED = 1 << 10
STATUS_REF_UNCORRECTABLE = 1 << 11
STATUS_STEP = 1 << 12
STATUS_SATURATED = 1 << 13
STATUS_FIT_INVALID = 1 << 14

ROTATOR_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

RECIPROCALS = {
    6: 10923,
    7: 9362,
    8: 8192,
    9: 7282,
    10: 6554,
    11: 5958,
    12: 5461,
    13: 5041,
    14: 4681,
    15: 4369,
    16: 4096,
}

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


class ModelError(Exception):
    pass


class ArmRefused(ModelError):
    pass


class StreamFault(ModelError):
    pass


# Bit fields

def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def signed_field(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"{name} = {value} does not fit {bits} bits signed")
    return value & mask(bits)


def unsigned_field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ModelError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def parity(value):
    return bin(value).count("1") & 1


# SECDED (39,32)

DATA_POSITIONS = tuple(position for position in range(1, 39) if position & (position - 1))


def check_bits(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if data >> bit & 1:
            check ^= position
    return check


def secded_encode(data):
    check = check_bits(data)
    overall = parity(data) ^ parity(check)
    return overall << 38 | check << 32 | data


def secded_decode(word):
    data = word & mask(32)
    syndrome = (word >> 32 & mask(6)) ^ check_bits(data)
    if parity(word) == 0:
        if syndrome == 0:
            return data, CLEAN
        return data, UNCORRECTABLE
    if syndrome & (syndrome - 1) == 0:
        return data, CORRECTED
    if syndrome <= 38:
        return data ^ 1 << DATA_POSITIONS.index(syndrome), CORRECTED
    return data, UNCORRECTABLE


def reference_word(wdata, flip_data=0, flip_check=0):
    return secded_encode(wdata) ^ (flip_check & mask(7)) << 32 ^ (flip_data & mask(32))


# Despreading

def despread(i, q, ri, rq):
    real = i * ri - q * rq
    imag = i * rq + q * ri
    return clamp18((real + (1 << 13)) >> 14), clamp18((imag + (1 << 13)) >> 14)


def clamp18(value):
    # only I = Q = RI = RQ = -32768 reaches it, with imag = 2^31
    return max(-(1 << 17), min((1 << 17) - 1, value))


# Settings and arm check

@dataclass(frozen=True)
class Settings:
    pilots: int
    sb_first: int
    sb_width: int
    elem_base: int
    step_limit: int = 0x2000
    weight_shift: int = 8
    delay_scale: int = 0x1000

    def check(self):
        unsigned_field(self.pilots, 4, "PILOTS")
        unsigned_field(self.sb_first, 12, "SB_FIRST")
        unsigned_field(self.sb_width, 10, "SB_WIDTH")
        unsigned_field(self.elem_base, 5, "ELEM_BASE")
        unsigned_field(self.step_limit, 16, "STEP_LIMIT")
        unsigned_field(self.weight_shift, 4, "WEIGHT_SHIFT")
        unsigned_field(self.delay_scale, 16, "DELAY_SCALE")
        legal = (
            1 <= self.pilots <= 8
            and self.sb_width % 32 == 0
            and 192 <= self.sb_width <= 512
            and self.sb_first % 2 == 0
            and self.sb_first + SUBBANDS * self.sb_width <= SUBCARRIERS
            and self.elem_base % 2 == 0
        )
        if not legal:
            raise ArmRefused(f"settings refused: {self}")

    @property
    def pilots_per_subband(self):
        return self.sb_width // 32


# Elements and subbands

def element_of(subcarrier):
    return subcarrier % ELEMENTS


def is_served(element, settings, contexts):
    return (element - settings.elem_base) % ELEMENTS < contexts


def drain_order(settings, contexts):
    return [(settings.elem_base + step) % ELEMENTS for step in range(contexts)]


def subband_of(subcarrier, settings):
    offset = subcarrier - settings.sb_first
    if offset < 0 or offset >= SUBBANDS * settings.sb_width:
        return None
    return offset // settings.sb_width


def last_beat_index(subband, settings):
    return settings.sb_first + (subband + 1) * settings.sb_width - 2


def burst_order(pilots):
    for symbol in range(pilots):
        for chain in range(CHAINS):
            for index in range(0, SUBCARRIERS, 2):
                yield chain, symbol, index


# Element contexts

@dataclass
class Context:
    i: int
    q: int
    uncorrectable: bool


def add_to_context(context, product_i, product_q, uncorrectable):
    if context is None:
        return Context(product_i, product_q, uncorrectable)
    context = Context(context.i + product_i, context.q + product_q, context.uncorrectable or uncorrectable)
    signed_field(context.i, 22, "context I")
    signed_field(context.q, 22, "context Q")
    return context


# Sum banks

def pack_sum(i, q, saturated, uncorrectable):
    return (
        signed_field(i, 24, "sum I")
        | signed_field(q, 24, "sum Q") << 24
        | int(saturated) << 48
        | int(uncorrectable) << 49
    )


def unpack_sum(word):
    return to_signed(word, 24), to_signed(word >> 24, 24), bool(word >> 48 & 1), bool(word >> 49 & 1)


def accumulate_sum(old_word, context, symbol):
    if symbol == 0:
        return pack_sum(context.i, context.q, False, context.uncorrectable), False
    old_i, old_q, saturated, uncorrectable = unpack_sum(old_word)
    new_i, clamped_i = saturate(old_i + context.i, 24)
    new_q, clamped_q = saturate(old_q + context.q, 24)
    clamped = clamped_i or clamped_q
    word = pack_sum(new_i, new_q, saturated or clamped, uncorrectable or context.uncorrectable)
    return word, clamped


# Rotator

def prerotate(i, q):
    if i < 0:
        return -i, -q, 0x8000
    return i, q, 0


def rotate(x, y, z):
    for stage, angle in enumerate(ROTATOR_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + angle
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - angle
        signed_field(x, 26, f"rotator x after iteration {stage}")
        signed_field(y, 26, f"rotator y after iteration {stage}")
    return z & mask(16), unsigned_field(x, 25, "magnitude")


def phase_and_magnitude(i, q):
    return rotate(*prerotate(i, q))


# Unwrap and weight

def unwrap(subband, phase, previous):
    if subband == 0:
        return to_signed(phase, 16), 0
    delta = to_signed(phase - previous, 16)
    return previous + delta, delta


def is_step(delta, step_limit):
    return abs(delta) > step_limit


def weight(magnitude, weight_shift):
    return min(magnitude >> weight_shift, mask(16))


def subband_position(subband):
    return 2 * subband - 7


# Fit words

@dataclass
class FitState:
    sw: int = 0
    sx: int = 0
    sxx: int = 0
    sp: int = 0
    sxp: int = 0
    phase: int = 0
    step: bool = False
    saturated: bool = False
    uncorrectable: bool = False
    fit_invalid: bool = False
    ttd_code: int = 0
    phase_code: int = 0


def pack_fit_words(state):
    word0 = (
        unsigned_field(state.sw, 19, "Sw")
        | signed_field(state.sx, 22, "Sx") << 19
        | signed_field(state.phase, 20, "unwrapped phase") << 41
        | int(state.step) << 61
        | int(state.saturated) << 62
        | int(state.uncorrectable) << 63
    )
    word1 = (
        unsigned_field(state.sxx, 24, "Sxx")
        | signed_field(state.sp, 39, "Sp") << 24
        | int(state.fit_invalid) << 63
    )
    word2 = (
        signed_field(state.sxp, 41, "Sxp")
        | unsigned_field(state.ttd_code, 6, "ttd code") << 41
        | unsigned_field(state.phase_code, 6, "phase code") << 47
    )
    return word0, word1, word2


def unpack_fit_words(word0, word1, word2):
    return FitState(
        sw=word0 & mask(19),
        sx=to_signed(word0 >> 19, 22),
        phase=to_signed(word0 >> 41, 20),
        step=bool(word0 >> 61 & 1),
        saturated=bool(word0 >> 62 & 1),
        uncorrectable=bool(word0 >> 63 & 1),
        sxx=word1 & mask(24),
        sp=to_signed(word1 >> 24, 39),
        fit_invalid=bool(word1 >> 63 & 1),
        sxp=to_signed(word2, 41),
        ttd_code=word2 >> 41 & mask(6),
        phase_code=word2 >> 47 & mask(6),
    )


def add_estimate(state, subband, phase, w, step, saturated, uncorrectable):
    # Subband 0 starts the element afresh, codes and fit-invalid included.
    if subband == 0:
        state = FitState()
    x = subband_position(subband)
    return FitState(
        sw=state.sw + w,
        sx=state.sx + w * x,
        sxx=state.sxx + w * x * x,
        sp=state.sp + w * phase,
        sxp=state.sxp + w * x * phase,
        phase=phase,
        step=state.step or step,
        saturated=state.saturated or saturated,
        uncorrectable=state.uncorrectable or uncorrectable,
        fit_invalid=state.fit_invalid,
        ttd_code=state.ttd_code,
        phase_code=state.phase_code,
    )


# Fit

def determinant(state):
    return state.sw * state.sxx - state.sx * state.sx


def fit_line(state):
    denominator = determinant(state)
    if denominator <= 0:
        return None
    slope_numerator = state.sw * state.sxp - state.sx * state.sp
    intercept_numerator = state.sxx * state.sp - state.sx * state.sxp
    return trunc_div(slope_numerator, denominator), trunc_div(intercept_numerator, denominator)


def comb_offset(slope, element, settings):
    offset = (element - settings.sb_first) % ELEMENTS
    reciprocal = RECIPROCALS[settings.pilots_per_subband]
    return (slope * (2 * offset - 31) * reciprocal + (1 << 20)) >> 21


def phase_code(intercept):
    return ((intercept + 512) >> 10) % 64


def ttd_unclamped(slope, delay_scale):
    return (-slope * delay_scale + (1 << 19)) >> 20


def ttd_code(slope, delay_scale):
    return min(max(ttd_unclamped(slope, delay_scale), 0), 63)


@dataclass
class FitResult:
    chain: int
    element: int
    valid: bool
    slope: int
    intercept: int
    ttd_unclamped: int
    ttd_code: int
    phase_code: int


def fit_element(state, chain, element, settings):
    line = fit_line(state)
    if line is None:
        return FitResult(chain, element, False, 0, 0, 0, 0, 0)
    slope, intercept_at_zero = line
    intercept = intercept_at_zero - comb_offset(slope, element, settings)
    return FitResult(
        chain,
        element,
        True,
        slope,
        intercept,
        ttd_unclamped(slope, settings.delay_scale),
        ttd_code(slope, settings.delay_scale),
        phase_code(intercept),
    )


# Records

def estimate_record(chain, element, subband, phase, magnitude, step, saturated, uncorrectable):
    return (
        0b01 << 62
        | chain << 60
        | element << 55
        | subband << 52
        | unsigned_field(phase, 16, "phase") << 36
        | unsigned_field(magnitude, 25, "magnitude") << 11
        | int(step) << 10
        | int(saturated) << 9
        | int(uncorrectable) << 8
    )


def code_record(result, state):
    return (
        0b10 << 62
        | result.chain << 60
        | result.element << 55
        | result.ttd_code << 49
        | result.phase_code << 43
        | int(not result.valid) << 42
        | int(state.step) << 41
        | int(state.saturated) << 40
        | int(state.uncorrectable) << 39
        | signed_field(result.slope, 16, "slope") << 23
        | signed_field(result.intercept, 23, "intercept")
    )


# Engine

@dataclass
class BurstResult:
    estimates: list
    codes: list
    status: int
    fits: list


class Engine:
    """Memories and sticky status of one block, carried from burst to burst."""

    def __init__(self, contexts=PLANNED_CONTEXTS):
        if contexts % 2 or not 16 <= contexts <= 32:
            raise ModelError(f"CONTEXTS = {contexts} is not an even number from 16 to 32")
        self.contexts = contexts
        self.reference = [0] * SUBCARRIERS
        self.sums = [[0] * 256 for _ in range(CHAINS)]
        self.fit = [[0] * 128 for _ in range(3)]
        self.status = 0
        self.burst_status = 0
        self.contexts_in_use = {}

    def write_reference(self, subcarrier, wdata, flip_data=0, flip_check=0):
        self.reference[subcarrier] = reference_word(wdata, flip_data, flip_check)

    def read_fit(self, chain, element):
        address = 32 * chain + element
        return unpack_fit_words(*(bank[address] for bank in self.fit))

    def write_fit(self, chain, element, state):
        address = 32 * chain + element
        for bank, word in zip(self.fit, pack_fit_words(state)):
            bank[address] = word

    def run_burst(self, settings, beats):
        """Run one armed burst. A beat is (chain, symbol, index, i0, q0, i1, q1)."""
        settings.check()
        self.burst_status = 0
        self.contexts_in_use = {}
        result = BurstResult([], [], 0, [])
        order = burst_order(settings.pilots)
        expected = next(order)
        for chain, symbol, index, *samples in beats:
            if expected is None:
                continue
            if expected == (0, 0, 0) and (chain, symbol, index) != expected:
                continue
            if (chain, symbol, index) != expected:
                raise StreamFault(f"beat {(chain, symbol, index)} where {expected} was due")
            expected = next(order, None)
            self.take_beat(settings, chain, symbol, index, samples, result)
        if expected is not None:
            raise StreamFault(f"burst ended before beat {expected}")
        self.status |= self.burst_status
        result.status = self.burst_status
        return result

    def take_beat(self, settings, chain, symbol, index, samples, result):
        for lane in range(2):
            subcarrier = index + lane
            self.accumulate_pilot(settings, subcarrier, samples[2 * lane], samples[2 * lane + 1])
        subband = subband_of(index, settings)
        if subband is None or index != last_beat_index(subband, settings):
            return
        contexts = self.contexts_in_use
        self.contexts_in_use = {}
        final = symbol == settings.pilots - 1
        for element in drain_order(settings, self.contexts):
            self.drain_element(settings, chain, symbol, subband, element, contexts[element], final, result)
        if final and subband == SUBBANDS - 1:
            self.fit_chain(settings, chain, result)

    def accumulate_pilot(self, settings, subcarrier, i, q):
        element = element_of(subcarrier)
        if subband_of(subcarrier, settings) is None or not is_served(element, settings, self.contexts):
            return
        data, outcome = secded_decode(self.reference[subcarrier])
        uncorrectable = outcome == UNCORRECTABLE
        if outcome == CORRECTED:
            self.burst_status |= STATUS_REF_CORRECTED
        if uncorrectable:
            self.burst_status |= STATUS_REF_UNCORRECTABLE
            product_i, product_q = 0, 0
        else:
            product_i, product_q = despread(i, q, to_signed(data, 16), to_signed(data >> 16, 16))
        context = self.contexts_in_use.get(element)
        self.contexts_in_use[element] = add_to_context(context, product_i, product_q, uncorrectable)

    def drain_element(self, settings, chain, symbol, subband, element, context, final, result):
        bank = self.sums[chain]
        address = 32 * subband + element
        bank[address], clamped = accumulate_sum(bank[address], context, symbol)
        if clamped:
            self.burst_status |= STATUS_SATURATED
        if final:
            result.estimates.append(self.estimate(settings, chain, subband, element, bank[address]))

    def estimate(self, settings, chain, subband, element, word):
        i, q, saturated, uncorrectable = unpack_sum(word)
        phase, magnitude = phase_and_magnitude(i, q)
        state = self.read_fit(chain, element)
        unwrapped, delta = unwrap(subband, phase, state.phase)
        step = is_step(delta, settings.step_limit)
        if step:
            self.burst_status |= STATUS_STEP
        w = weight(magnitude, settings.weight_shift)
        state = add_estimate(state, subband, unwrapped, w, step, saturated, uncorrectable)
        self.write_fit(chain, element, state)
        return estimate_record(chain, element, subband, phase, magnitude, step, saturated, uncorrectable)

    def fit_chain(self, settings, chain, result):
        for element in drain_order(settings, self.contexts):
            state = self.read_fit(chain, element)
            fit = fit_element(state, chain, element, settings)
            if not fit.valid:
                self.burst_status |= STATUS_FIT_INVALID
            state.fit_invalid = not fit.valid
            state.ttd_code = fit.ttd_code
            state.phase_code = fit.phase_code
            self.write_fit(chain, element, state)
            result.codes.append(code_record(fit, state))
            result.fits.append(fit)
