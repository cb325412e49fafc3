from dataclasses import dataclass

LANES = 6
ARMS = 6
WORDS_PER_ARM = 32
WORDS_PER_STEP = ARMS * WORDS_PER_ARM
STEP_CYCLES = 250
BANK_WORDS = 128
STEP_END = 4095
FULL_STEP = 4096
VCAP_LATENCY = 9
ARM_LATENCY = 22
TABLE_LATENCY = 25

STATUS_ADDRESS = 0x100
STEP_EARLY = 1 << 0
STEP_LATE = 1 << 1
ORDER = 1 << 2
VC_SAT = 1 << 3
ARM_SAT = 1 << 4
READY = 1 << 8
STICKY = STEP_EARLY | STEP_LATE | ORDER | VC_SAT | ARM_SAT

SCALE_MASK = (1 << 18) - 1
HALF_MASK = (1 << 32) - 1
VC_MASK = (1 << 24) - 1


def rne(x, k):
    quotient, remainder = divmod(x, 1 << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return min(max(x, low), high)


def interval(t_a, t_b):
    a = t_a
    b = FULL_STEP if t_b == STEP_END else t_b
    if a > b:
        return b, a, True
    return a, b, False


@dataclass(frozen=True)
class ArmEntry:
    i0: int = 0
    s: int = 0
    r: int = 0
    kl: int = 0
    kc: int = 0
    q_full: int = 0
    charging: bool = False
    ri0: int = 0


def snapshot(i0, s, r, kl, kc):
    return ArmEntry(i0=i0, s=s, r=r, kl=kl, kc=kc,
                    q_full=sat(rne(kc * (2 * i0 + s), 21), 18),
                    charging=2 * i0 + s > 0,
                    ri0=sat(rne(r * i0, 12), 24))


@dataclass(frozen=True)
class Update:
    i_mid: int
    wk: int
    p: int
    dv: int
    vc_new: int
    vc_mid: int
    v_ins: int
    order: bool
    full_scale: bool
    zero: bool


def update(code, t_a, t_b, vc, arm):
    a, b, order = interval(t_a, t_b)
    width = b - a
    m2 = a + b

    i_mid = sat(arm.i0 + rne(m2 * arm.s, 13), 18)
    wk = rne(width * arm.kc, 12)
    p = sat(rne(i_mid * wk, 20), 18)

    if code == 0:
        dv, duty = 0, 0
    elif code == 1:
        dv, duty = p, width
    elif code == 2:
        dv, duty = sat(arm.q_full - p, 18), FULL_STEP - width
    elif arm.charging:
        dv, duty = arm.q_full, FULL_STEP
    else:
        dv, duty = 0, 0

    # codes 00 and 11 ignore their timestamps, so they never raise ORDER
    if code in (0, 3):
        order = False

    vc_new = sat(vc + dv, 24, signed=False)
    vc_mid = sat(vc + rne(dv, 1), 24, signed=False)
    v_ins = rne(vc_mid * duty, 12)
    return Update(i_mid, wk, p, dv, vc_new, vc_mid, v_ins, order,
                  full_scale=vc + dv > VC_MASK, zero=vc + dv < 0)


@dataclass(frozen=True)
class Close:
    v_arm: int
    e: int
    di: int
    i_next: int
    saturated: bool


def close(arm, total, v_term):
    v_arm = sat(rne(total, 8), 24, signed=False)
    e = v_term - v_arm - arm.ri0
    di_exact = rne(arm.kl * e, 24)
    di = sat(di_exact, 18)
    i_next = sat(arm.i0 + di, 18)
    return Close(v_arm, e, di, i_next,
                 saturated=di != di_exact or i_next != arm.i0 + di)


def pack_event(slices):
    word = 0
    for lane, (code, t_a, t_b) in enumerate(slices):
        word |= (code << 24 | t_b << 12 | t_a) << (26 * lane)
    return word


def unpack_event(word, lanes=LANES):
    slices = []
    for lane in range(lanes):
        field = word >> (26 * lane)
        slices.append((field >> 24 & 3, field & 0xfff, field >> 12 & 0xfff))
    return slices


class Block:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.cycle = 0
        self.bank = [[0] * BANK_WORDS for _ in range(self.lanes)]
        self.table = [ArmEntry() for _ in range(ARMS)]
        self.scales = [[0, 0, 0] for _ in range(ARMS)]
        self.status = 0
        self.pending = [0] * ARMS
        self.active = [0] * ARMS
        self.count = WORDS_PER_STEP
        self.loaded = ArmEntry()
        self.total = 0
        self.closes = []
        self.table_writes = []
        self.vcap = []
        self.arms = []

    def read(self, address):
        if address == STATUS_ADDRESS:
            return self.status | READY
        arm, index = divmod(address, 4)
        if arm < ARMS and index < 3:
            return self.scales[arm][index]
        return 0

    def vc(self, lane, index):
        return self.bank[lane][index // 2] >> (32 * (index % 2)) & VC_MASK

    def state(self, lane, index):
        return self.bank[lane][index // 2] >> (32 * (index % 2) + 24) & 0xff

    # one rising edge of clk, with the inputs registered at that edge
    def clock(self, word=None, strobe=False, vterm=None, write=None):
        if write is not None:
            self._write(*write)

        # a write at the close edge is in the snapshot, so closes follow writes
        for due, arm, total, v_term in [c for c in self.closes if c[0] == self.cycle]:
            self._close(arm, total, v_term)
        self.closes = [c for c in self.closes if c[0] > self.cycle]
        for due, arm, entry in [w for w in self.table_writes if w[0] == self.cycle]:
            self.table[arm] = entry
        self.table_writes = [w for w in self.table_writes if w[0] > self.cycle]

        # the strobe copies the pending set before this edge's terminal voltage
        if word is not None:
            self._intake(word, strobe)
        if vterm is not None and vterm[0] < ARMS:
            self.pending[vterm[0]] = vterm[1]

        self.cycle += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock()

    def _write(self, address, data):
        if address == STATUS_ADDRESS:
            self.status &= ~(data & STICKY)
            return
        arm, index = divmod(address, 4)
        if arm < ARMS and index < 3:
            self.scales[arm][index] = data & SCALE_MASK

    def _close(self, arm, total, v_term):
        entry = self.table[arm]
        result = close(entry, total, v_term)
        if result.saturated:
            self.status |= ARM_SAT
        r, kl, kc = self.scales[arm]

        # the entry is written at the end of cycle 24, so a first word registered before then keeps the old one
        entry = snapshot(result.i_next, result.di, r, kl, kc)
        self.table_writes.append((self.cycle + TABLE_LATENCY - ARM_LATENCY, arm, entry))
        self.arms.append((self.cycle, arm, result.v_arm, result.i_next))

    def _intake(self, word, strobe):
        if strobe:
            if 0 < self.count < WORDS_PER_STEP:
                self.status |= STEP_EARLY
            self.count = 0
            self.active = list(self.pending)
        elif self.count == WORDS_PER_STEP:
            self.status |= STEP_LATE
            return

        n = self.count
        self.count += 1
        arm, position = divmod(n, WORDS_PER_ARM)

        # lanes hold one copy of the arm entry from the arm's first word
        if position == 0:
            self.loaded = self.table[arm]
            self.total = 0

        shift = 32 * (n % 2)
        results = []
        for lane, (code, t_a, t_b) in enumerate(word):
            stored = self.bank[lane][n // 2]
            result = update(code, t_a, t_b, stored >> shift & VC_MASK, self.loaded)
            state = code | result.full_scale << 2 | result.zero << 3
            half = result.vc_new | state << 24
            self.bank[lane][n // 2] = stored & ~(HALF_MASK << shift) | half << shift
            self.total += result.v_ins
            if result.order:
                self.status |= ORDER
            if result.full_scale or result.zero:
                self.status |= VC_SAT
            results.append(result.vc_new)
        self.vcap.append((self.cycle + VCAP_LATENCY, results))

        # the close keeps this step's terminal voltage even when the next strobe comes first
        if position == WORDS_PER_ARM - 1:
            self.closes.append((self.cycle + ARM_LATENCY, arm, self.total, self.active[arm]))


def run_step(block, words, vterms=()):
    for arm, value in enumerate(vterms):
        block.clock(vterm=(arm, value))
    for n, word in enumerate(words):
        block.clock(word=word, strobe=n == 0)
    block.idle(STEP_CYCLES - len(vterms) - len(words))
