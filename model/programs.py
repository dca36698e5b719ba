# Test programs for the array

import math
import random

import rda_model as rm

TAPS = 32
TAPS_PER_CLUSTER = 8
PERIOD = 4
OUT_SHIFT = 15
ADC_ZERO_HEAD = 16
IDLE_FIELD = 15


# Context encoders
def alu_ctx(op, src_a=0, src_b=0):
    return op | src_a << 4 | src_b << 8


def mac_ctx(op, src_a=0, src_b=0, tpair=0):
    return op | src_a << 4 | src_b << 8 | tpair << 12


def rf_ctx(rd0=0, rd1=0, wop=0, waddr=0, wsrc=0):
    return rd0 | rd1 << 4 | wop << 8 | waddr << 12 | wsrc << 16


def drv_ctx(selects):
    value = 0
    for track, sel in selects.items():
        value |= sel << (2 * track)
    return value


def mw_ctx(op, src):
    return op | src << 4


def ram_ctx(rd0=0, rd1=0, st0=0, st1=0):
    return rd0 | rd1 << 1 | st0 << 2 | st1 << 3


def issue(ctx):
    return 8 | ctx


def control_word(fields):
    word = 0
    for field, value in fields.items():
        word |= value << (4 * field)
    return word


def io_cfg(src=0, wait_en=0, out_mode=0, out_pair=0, out_shift=0, in_words=0, out_words=0):
    return (src | wait_en << 1 | out_mode << 2 | out_pair << 3 | out_shift << 8
            | in_words << 16 | out_words << 24)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Setup:
    """AHB write list of one case, in the order the testbench performs them."""

    def __init__(self):
        self.writes = []

    def top(self, addr, data):
        self.writes.append((addr, data & rm.MASK32))

    def cluster(self, c, cfg_addr, data):
        self.top(0x10000 + 0x1000 * c + 4 * cfg_addr, data)

    def clusters(self, cfg_addr, data, which=range(rm.NUM_CLUSTERS)):
        for c in which:
            self.cluster(c, cfg_addr, data)

    def field_a(self, alu, mac, which=range(rm.NUM_CLUSTERS)):
        value = 0
        for a, field in enumerate(alu):
            value |= field << (4 * a)
        for k, field in enumerate(mac[:4]):
            value |= field << (16 + 4 * k)
        self.clusters(0x02, value, which)

    def field_b(self, rf0, rf1, drv, mw, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x03, rf0 << 4 | rf1 << 8 | drv << 12 | mw << 16, which)

    def alu(self, a, i, ctx, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x10 + 8 * a + i, ctx, which)

    def mac(self, k, i, ctx, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x40 + 8 * k + i, ctx, which)

    def rf(self, n, i, ctx, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x70 + 8 * n + i, ctx, which)

    def drv(self, i, ctx, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x80 + i, ctx, which)

    def mw(self, i, ctx, which=range(rm.NUM_CLUSTERS)):
        self.clusters(0x88 + i, ctx, which)

    def program(self, words):
        for i, word in enumerate(words):
            self.top(0x20000 + 8 * i, word & rm.MASK32)
            self.top(0x20004 + 8 * i, word >> 32)
        self.top(0x10, 0)
        self.top(0x14, len(words) - 1)

    def loop(self, k, start, end, count):
        self.top(0x20 + 16 * k, start)
        self.top(0x24 + 16 * k, end)
        self.top(0x28 + 16 * k, count)

    def ram_word(self, r, j, data):
        self.top(0x30000 + 0x1000 * r + 4 * j, data)

    def ram_ctx(self, r, contexts):
        value = 0
        for i, ctx in enumerate(contexts):
            value |= ctx << (4 * i)
        self.top(0x100 + 64 * r, value)

    def ag(self, r, g, base, s0=0, s1=0, s2=0, mod=0):
        offset = 0x110 + 64 * r + 16 * g
        self.top(offset, base)
        self.top(offset + 4, s0 | s1 << 16)
        self.top(offset + 8, s2)
        self.top(offset + 12, mod)

    def field_top(self, ram_fields, io_field):
        value = io_field << 16
        for r, field in enumerate(ram_fields):
            value |= field << (4 * r)
        self.top(0x54, value)

    def io_ctx(self, contexts):
        value = 0
        for i, ctx in enumerate(contexts):
            value |= ctx << (2 * i)
        self.top(0x58, value)


class Case:
    def __init__(self, name):
        self.name = name
        self.setup = Setup()
        self.sin = []
        self.adc = []
        self.sout = []
        self.mem = {}
        self.start = True
        self.starts = 1
        self.restarts = []
        self.adc_aligned = False
        self.load_wait = False
        self.lead_words = 0
        self.flags = 0
        self.io_cfg = 0
        self.model_cycles = 0
        self.macs_per_word = 0
        self.cycles_per_word = 0
        self.adc_zero_head = 0
        self.notes = {}


def build_model(case, supply=None, drain=None):
    model = rm.ArrayModel()
    model.adc_samples = list(case.adc)
    model.fabric = rm.Fabric(case.sin, supply, drain)
    for addr, data in case.setup.writes:
        model.write(addr, data)
    return model


def run_case(case, supply=None, drain=None, stop_cycle=None, watch=None):
    model = build_model(case, supply, drain)
    if watch:
        watch(model)
    if not case.start:
        return model, model.run_load()
    cycles = model.run(stop_cycle=stop_cycle)

    # Start again, with the case's own writes or for each further output pair
    for index in range(1, case.starts):
        if case.restarts:
            for addr, data in case.restarts[index - 1].writes:
                model.write(addr, data)
        else:
            model.write(0x50, case.io_cfg & ~0x18 | (index & 3) << 3)
        cycles += model.run()
    return model, cycles


# Direct-form reference filter
def fir_reference(taps_a, taps_b, samples_a, samples_b, shift=OUT_SHIFT):
    words = []
    for n in range(len(samples_a)):
        sum_a = 0
        sum_b = 0
        for j in range(TAPS):
            if n - j >= 0:
                sum_a += taps_a[j] * samples_a[n - j]
                sum_b += taps_b[j] * samples_b[n - j]
        slice_a = ((sum_a & rm.MASK32) >> shift) & rm.MASK16
        slice_b = ((sum_b & rm.MASK32) >> shift) & rm.MASK16
        words.append(slice_b << 16 | slice_a)
    return words


def align_to_reference(outputs, reference):
    """Return (lag, mismatches): outputs[i] must equal reference[i - lag] and be 0 before."""
    first_out = next((i for i, w in enumerate(outputs) if w), None)
    first_ref = next((i for i, w in enumerate(reference) if w), None)
    if first_out is None or first_ref is None:
        return None, [("no data", first_out, first_ref)]
    lag = first_out - first_ref
    mismatches = []
    for i, word in enumerate(outputs):
        expected = reference[i - lag] if 0 <= i - lag < len(reference) else 0
        if i - lag >= len(reference):
            continue
        if word != expected:
            mismatches.append((i, word, expected))
    return lag, mismatches


def random_taps(rng):
    return [rng.randint(-32768, 32767) for _ in range(TAPS)]


def adc_codes(rng, count):
    codes = []
    for n in range(count):
        pair = []
        for freq_1, freq_2, phase in ((0.031, 0.173, 0.0), (0.057, 0.211, 1.1)):
            value = 900 * math.sin(2 * math.pi * freq_1 * n + phase)
            value += 600 * math.sin(2 * math.pi * freq_2 * n + 2 * phase)
            value += rng.gauss(0, 40)
            pair.append(min(4095, max(0, 2048 + int(round(value)))))
        codes.append(tuple(pair))
    return codes


# Filter configuration shared by both filter cases
def filter_setup(setup, taps_a, taps_b, adc_mode, iterations):
    f_mac, f_rf, f_alu, f_drv, f_ram, f_io = range(6)

    # Switches and field map
    setup.clusters(0x00, 0)
    setup.clusters(0x01, 0xFF)
    setup.field_a([f_alu, f_alu, IDLE_FIELD, IDLE_FIELD], [f_mac] * 4)
    setup.field_b(f_rf, f_rf, f_drv, IDLE_FIELD)

    # MAC contexts: coefficient from memory, sample from the window
    for k in range(4):
        coefficient = 12 + k
        sample = 8 + k
        first = rm.MAC_MULT
        setup.mac(k, 0, mac_ctx(first, coefficient, sample, k), range(1, 4))
        setup.mac(k, 0, mac_ctx(rm.MAC_MUL, coefficient, sample, k), [0])
        setup.mac(k, 1, mac_ctx(rm.MAC_MAC, coefficient, sample, k))

    # Window reads and the sample shift
    for phase in range(PERIOD):
        shift = rm.RF_SHIFT if phase == PERIOD - 1 else rm.RF_NONE
        setup.rf(0, phase, rf_ctx(2 * phase, 2 * phase + 1, shift, 0, 0))
        setup.rf(1, phase, rf_ctx(2 * phase, 2 * phase + 1, shift, 0, 1))

    # Sample hop and chain drive
    setup.alu(0, 0, alu_ctx(rm.ALU_PASS, 0))
    setup.alu(1, 0, alu_ctx(rm.ALU_PASS, 1))
    setup.drv(0, drv_ctx({t: 1 for t in range(8)}))
    setup.drv(1, drv_ctx({0: 3, 1: 3}))

    # Coefficients: word j holds the pair used in the phase after j
    for c in range(rm.NUM_CLUSTERS):
        for j in range(PERIOD):
            phase = (j + 1) % PERIOD
            tap = TAPS_PER_CLUSTER * c + 2 * phase
            setup.ram_word(c, j, (taps_a[tap + 1] & rm.MASK16) << 16 | taps_a[tap] & rm.MASK16)
            setup.ram_word(c, PERIOD + j, (taps_b[tap + 1] & rm.MASK16) << 16 | taps_b[tap] & rm.MASK16)
        setup.ram_ctx(c, [ram_ctx(1, 1, 1, 1)])
        setup.ag(c, 0, 0, s0=1, mod=PERIOD)
        setup.ag(c, 1, PERIOD, s0=1, mod=PERIOD)
    setup.field_top([f_ram] * 4, f_io)
    setup.io_ctx([0b10, 0b01])

    # Control words, one period
    words = []
    for phase in range(PERIOD):
        fields = {
            f_mac: issue(0 if phase == 0 else 1),
            f_rf: issue(phase),
            f_ram: issue(0),
        }
        if phase == 3:
            fields[f_alu] = issue(0)
            fields[f_drv] = issue(1)
            if not adc_mode:
                fields[f_io] = issue(1)
        if phase == 2:
            fields[f_drv] = issue(0)
            fields[f_io] = issue(0)
        words.append(control_word(fields))
    setup.program(words)

    # Three nested loops over the same period
    counts = loop_counts(iterations)
    for k, count in enumerate(counts):
        setup.loop(k, 0, PERIOD - 1, count)
    return counts


def loop_counts(iterations):
    for inner in (25, 20, 15, 10, 5):
        if iterations % inner == 0:
            rest = iterations // inner
            for middle in (6, 5, 4, 3, 2):
                if rest % middle == 0:
                    return inner, middle, rest // middle
            return inner, rest, 1
    return iterations, 1, 1


def fir_adc(outputs=600):
    case = Case("fir_adc")
    rng = random.Random(0x5EED_0A)
    taps_a = random_taps(rng)
    taps_b = random_taps(rng)
    counts = filter_setup(case.setup, taps_a, taps_b, True, outputs)
    case.io_cfg = io_cfg(src=1, out_mode=1, out_shift=OUT_SHIFT)
    case.setup.top(0x50, case.io_cfg)
    case.setup.top(0x60, 1)
    case.adc = [(2048, 2048)] * ADC_ZERO_HEAD + adc_codes(rng, PERIOD * outputs)
    case.adc_aligned = True
    case.adc_zero_head = ADC_ZERO_HEAD
    case.macs_per_word = 2 * TAPS
    case.cycles_per_word = PERIOD
    case.notes.update(taps_a=taps_a, taps_b=taps_b, counts=counts)
    return case


def fir_fifo(outputs=150):
    case = Case("fir_fifo")
    rng = random.Random(0x5EED_0F)
    taps_a = random_taps(rng)
    taps_b = random_taps(rng)
    counts = filter_setup(case.setup, taps_a, taps_b, False, outputs)
    case.io_cfg = io_cfg(src=0, wait_en=1, out_mode=1, out_shift=OUT_SHIFT, in_words=1, out_words=1)
    case.setup.top(0x50, case.io_cfg)
    case.sin = [rng.getrandbits(32) for _ in range(outputs)]
    case.macs_per_word = 2 * TAPS
    case.cycles_per_word = PERIOD
    case.notes.update(taps_a=taps_a, taps_b=taps_b, counts=counts)
    return case


def filter_samples(case):
    if case.adc:
        return ([signed(a - 2048, 16) for a, _ in case.adc],
                [signed(b - 2048, 16) for _, b in case.adc])
    return ([signed(w, 16) for w in case.sin], [signed(w >> 16, 16) for w in case.sin])


# Copy: one word in, one word out per iteration
COPY_LATENCY = rm.NUM_CLUSTERS
COPY_CONST_ADDR = 0x1A5


def copy(words=200):
    case = Case("copy")
    rng = random.Random(0x5EED_0C)
    setup = case.setup
    f_alu, f_drv, f_ram, f_io = range(4)

    # Each cluster XORs the low half and adds to the high half, then drives both east
    setup.clusters(0x00, 0)
    setup.clusters(0x01, 0xFF)
    setup.field_a([f_alu, f_alu, IDLE_FIELD, IDLE_FIELD], [IDLE_FIELD] * 4)
    setup.field_b(IDLE_FIELD, IDLE_FIELD, f_drv, IDLE_FIELD)
    setup.alu(0, 0, alu_ctx(rm.ALU_XOR, 0, 13))
    setup.alu(1, 0, alu_ctx(rm.ALU_ADD, 1, 12))
    setup.drv(0, drv_ctx({0: 2, 1: 2}))

    constants = [rng.getrandbits(32) for _ in range(rm.NUM_CLUSTERS)]
    for c, constant in enumerate(constants):
        setup.ram_word(c, COPY_CONST_ADDR, constant)
        setup.ram_ctx(c, [ram_ctx(rd0=1)])
        setup.ag(c, 0, COPY_CONST_ADDR)
    setup.field_top([f_ram] * 4, f_io)
    setup.io_ctx([0b11])

    # Word 0 primes the memory read registers, word 1 is the loop body
    prologue = control_word({f_ram: issue(0)})
    body = control_word({f_alu: issue(0), f_drv: issue(0), f_ram: issue(0), f_io: issue(0)})
    setup.program([prologue, body])
    iterations = words + COPY_LATENCY
    counts = (17, 4, 3) if iterations == 204 else (iterations, 1, 1)
    for k, count in enumerate(counts):
        setup.loop(k, 1, 1, count)

    case.io_cfg = io_cfg(src=0, wait_en=1, out_mode=0, out_pair=0, in_words=1, out_words=1)
    setup.top(0x50, case.io_cfg)
    case.sin = [rng.getrandbits(32) for _ in range(iterations)]
    case.lead_words = COPY_LATENCY
    case.notes.update(constants=constants, counts=counts)
    return case


def copy_transform(word, constants):
    low = word & rm.MASK16
    high = word >> 16
    for constant in constants:
        low ^= constant >> 16
        high = (high + constant) & rm.MASK16
    return high << 16 | low


# In-place update patterns
SEED_ADDR = 0x40
UPDATE_BASE = 0x41
UPDATE_BURST = 128
UPDATE_AG1 = (
    dict(s0=1, mod=64),
    dict(s0=1, mod=2),
    dict(s0=1, mod=3),
    dict(s0=0, mod=0),
)


def update():
    case = Case("update")
    rng = random.Random(0x5EED_0D)
    setup = case.setup
    f_count, f_show, f_rf, f_drv, f_mw, f_ram, f_io = range(7)

    # ALU0 and ALU1 count through segments 4 and 5, ALU2 and ALU3 show read data
    setup.clusters(0x00, 1 << 8 | 1 << 10)
    setup.clusters(0x01, 0xFF)
    setup.field_a([f_count, f_count, f_show, f_show], [IDLE_FIELD] * 4)
    setup.field_b(f_rf, f_rf, f_drv, f_mw)
    setup.alu(0, 0, alu_ctx(rm.ALU_ADD, 4, 8))
    setup.alu(1, 0, alu_ctx(rm.ALU_ADD, 5, 10))
    setup.alu(2, 0, alu_ctx(rm.ALU_PASS, 14))
    setup.alu(3, 0, alu_ctx(rm.ALU_PASS, 15))
    setup.alu(2, 1, alu_ctx(rm.ALU_PASS, 12))
    setup.alu(3, 1, alu_ctx(rm.ALU_PASS, 13))
    setup.rf(0, 0, rf_ctx(wop=rm.RF_WRITE, waddr=0, wsrc=12))
    setup.rf(1, 0, rf_ctx(wop=rm.RF_WRITE, waddr=0, wsrc=13))
    setup.drv(0, drv_ctx({2: 2, 3: 2}))
    setup.mw(0, mw_ctx(rm.MW_UPDATE, 4))
    setup.mw(1, mw_ctx(rm.MW_WRITE, 4))

    # Memory images, address generators and RAM contexts
    ram_contexts = [
        ram_ctx(rd0=1, st0=1),
        ram_ctx(rd1=1, st1=1),
        ram_ctx(rd0=1, rd1=1, st1=1),
        ram_ctx(rd0=1),
    ]
    for r in range(rm.NUM_CLUSTERS):
        image = [rng.getrandbits(32) for _ in range(rm.RAM_WORDS)]
        image[SEED_ADDR] = rng.getrandbits(16) << 16 | rng.getrandbits(16) | 0x00010001
        case.notes.setdefault("images", []).append(image)
        for j, data in enumerate(image):
            setup.ram_word(r, j, data)
        setup.ram_ctx(r, ram_contexts)
        setup.ag(r, 0, SEED_ADDR, s0=1)
        setup.ag(r, 1, UPDATE_BASE, **UPDATE_AG1[r])
    setup.field_top([f_ram] * 4, f_io)
    setup.io_ctx([0b10])

    # Word list: seed, plain write, update burst, conflict read, plain read
    steps = []
    steps.append({"ram": 0})
    steps.append({"rf": 0})
    steps.append({"count": 0})
    steps.append({"count": 0, "mw": 1})
    first_update = len(steps)
    for i in range(UPDATE_BURST):
        step = {"count": 0, "show": 0, "mw": 0, "ram": 1}
        if i == 0:
            step["ram"] = 2
        if i == 1:
            step["show"] = 1
        if i == 2 or i % 16 == 6:
            step["push"] = 0
        steps.append(step)
    last_update = len(steps) - 1
    steps.append({"count": 0})
    steps.append({"count": 0, "ram": 3})
    steps.append({"count": 0, "show": 1})
    steps.append({"count": 0, "push": 0})
    steps.append({"count": 0, "ram": 3})
    steps.append({"count": 0, "show": 1})
    steps.append({"count": 0, "push": 0})

    field_of = {"count": f_count, "show": f_show, "rf": f_rf, "mw": f_mw, "ram": f_ram, "push": f_io}
    words = []
    for step in steps:
        fields = {field_of[unit]: issue(ctx) for unit, ctx in step.items()}
        if "show" in step or "push" in step:
            fields[f_drv] = issue(0)
        words.append(control_word(fields))
    setup.program(words)

    case.io_cfg = io_cfg(src=0, wait_en=0, out_mode=0, out_pair=1)
    setup.top(0x50, case.io_cfg)
    case.flags = rm.CONFLICT
    case.notes.update(steps=steps, ram_contexts=ram_contexts, first_update=first_update,
                      last_update=last_update)
    return case


def update_reference(case):
    """Replay the update words one at a time, each seeing every earlier write."""
    steps = case.notes["steps"]
    contexts = case.notes["ram_contexts"]
    images = [list(image) for image in case.notes["images"]]
    outputs = []
    flags = 0
    for r in range(rm.NUM_CLUSTERS):
        mem = images[r]
        seed = mem[SEED_ADDR]
        addr0 = SEED_ADDR
        offset1 = 0
        mod1 = UPDATE_AG1[r]["mod"] or rm.RAM_WORDS
        read_data = {}
        writes = {}
        for w, step in enumerate(steps):
            ctx = contexts[step["ram"]] if "ram" in step else 0
            addr1 = UPDATE_BASE + offset1 % mod1
            count = w - 2 if w >= 3 else 0
            addend = (count * (seed >> 16) & rm.MASK16) << 16 | count * (seed & rm.MASK16) & rm.MASK16
            data0 = 0
            data1 = 0
            if ctx & 1:
                if w - 2 in writes:
                    data0 = writes[w - 2]
                    flags |= rm.CONFLICT
                else:
                    data0 = mem[addr0]
            if ctx & 2:
                data1 = mem[addr1]
            read_data[w] = (data0, data1)
            if step.get("mw") == 0:
                mem[addr1] = (data1 + addend) & rm.MASK32
                writes[w] = mem[addr1]
            elif step.get("mw") == 1:
                mem[addr0] = addend
                writes[w] = addend
            if ctx & 4:
                addr0 = (addr0 + 1) % rm.RAM_WORDS
            if ctx & 8:
                offset1 = (offset1 + UPDATE_AG1[r]["s0"]) % mod1
            if r == rm.NUM_CLUSTERS - 1 and "push" in step:
                shown = steps[w - 1].get("show", None)
                data0, data1 = read_data[w - 2]
                outputs.append(data1 if shown == 0 else data0)
    return images, outputs, flags


# Load of RAM unit 2 from the input stream
LOAD_UNIT = 2
LOAD_ADDR = 0x1F0
LOAD_WORDS = 40


def load():
    case = Case("load")
    rng = random.Random(0x5EED_01)
    setup = case.setup
    image = [rng.getrandbits(32) for _ in range(rm.RAM_WORDS)]
    for j, data in enumerate(image):
        setup.ram_word(LOAD_UNIT, j, data)
    base = 0x104 + 64 * LOAD_UNIT
    setup.top(base, LOAD_ADDR)
    setup.top(base + 4, LOAD_WORDS)
    setup.top(0x70, 1 << LOAD_UNIT | 1 << 4)
    case.sin = [rng.getrandbits(32) for _ in range(LOAD_WORDS)]
    case.start = False
    case.load_wait = True
    case.notes.update(image=image)
    return case


def load_reference(case):
    image = list(case.notes["image"])
    for i, word in enumerate(case.sin):
        image[(LOAD_ADDR + i) % rm.RAM_WORDS] = word
    return image


# Random program over every unit
RANDOM_SEED = 0x5EED_0E76
RANDOM_PROLOGUE = 2
RANDOM_BODY = 48
RANDOM_EPILOGUE = 2
RANDOM_COUNTS = (2, 2, 2)
RANDOM_STARTS = 4
RANDOM_SPREAD = 128
F_MW = 13
F_RAM = 14
F_IO = 15
CLUSTER_FIELDS = 13
SLOTS = rm.NUM_CLUSTERS * rm.NUM_CTX

# Operations of one unit index over the four clusters
SWEEP_OPS = (rm.ALU_ADD, rm.ALU_SUB, rm.ALU_XOR)
SHIFT_OPS = (rm.ALU_SHL, rm.ALU_SHR, rm.ALU_SRA)
ALU_REST = [rm.ALU_PASS, rm.ALU_AND, rm.ALU_OR, rm.ALU_MIN, rm.ALU_MAX] + [
    rm.ALU_SHL, rm.ALU_SHR, rm.ALU_SRA] * 2
T_OPS = (rm.MAC_MULT, rm.MAC_ADDT, rm.MAC_LDT)
MAC_RESERVED = 7
MAC_FILL = [rm.MAC_MAC] * 8 + [rm.MAC_MUL] * 4 + [rm.MAC_CLR] * 2 + [rm.MAC_NOP, MAC_RESERVED]


def weighted(rng, weights):
    return rng.choices(range(len(weights)), weights)[0]


def deal(rng, values, count):
    """Every value at least once, filled up with random picks, in random order."""
    deck = list(values)
    deck += [rng.choice(deck[:len(values)]) for _ in range(count - len(deck))]
    rng.shuffle(deck)
    return deck


def random_data(rng, count):
    """Random words, words whose halves share leading bits, and small values."""
    words = []
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            words.append(rng.getrandbits(32))
        elif kind == 1:
            low = rng.getrandbits(16)
            free = (1 << rng.randrange(1, 16)) - 1
            words.append((low & ~free | rng.getrandbits(16) & free) << 16 | low)
        elif kind == 2:
            bits = rng.randrange(1, 21)
            words.append(rng.randrange(-1 << bits, 1 << bits) & rm.MASK32)
        else:
            bits = rng.randrange(1, 11)
            low = rng.randrange(-1 << bits, 1 << bits) & rm.MASK16
            high = rng.randrange(-1 << bits, 1 << bits) & rm.MASK16
            words.append(high << 16 | low)
    return words


def alu_contexts(rng, a):
    """Contexts of ALU a in every cluster, as [cluster][context]."""

    # Take every operand code on A and on B once with an operation that passes all its bits
    sources_a = deal(rng, range(16), 16)
    sources_b = deal(rng, range(16), 16)
    slots = [(rng.choice(SWEEP_OPS), sa, sb) for sa, sb in zip(sources_a, sources_b)]

    # Give the remaining operations track operands on B, except that one of each pair of shifts
    # takes both operands from memory, which gives a fresh value and amount in most words
    shifts = set()
    for op in ALU_REST + [rng.randrange(12, 16)]:
        if op in SHIFT_OPS and op not in shifts:
            shifts.add(op)
            source_a, source_b = rng.sample(range(12, 16), 2)
        else:
            source_a, source_b = rng.randrange(16), rng.randrange(8)
        slots.append((op, source_a, source_b))
    rng.shuffle(slots)

    per_cluster = len(slots) // rm.NUM_CLUSTERS
    contexts = []
    for c in range(rm.NUM_CLUSTERS):
        cluster = [alu_ctx(*slot) for slot in slots[per_cluster * c:per_cluster * (c + 1)]]

        # Compare two halves of one input or memory word, which often share their upper bits
        pair = (0, 1) if c == 0 else (12, 13)
        if (a + c) % 2:
            pair = pair[::-1]
        op = rm.ALU_MAX if (a + c) % 2 else rm.ALU_MIN
        cluster.insert(rng.randrange(rm.NUM_CTX), alu_ctx(op, *pair))
        contexts.append(cluster)
    return contexts


def mac_contexts(rng):
    """Contexts of one MAC index in every cluster, with each T operation on each pair."""
    slots = [(op, pair) for op in T_OPS for pair in range(4)]
    slots += [(rng.choice(T_OPS), pair) for pair in range(4)]
    slots += [(op, rng.randrange(4)) for op in MAC_FILL]
    rng.shuffle(slots)
    sources_a = deal(rng, range(16), SLOTS)
    sources_b = deal(rng, range(16), SLOTS)
    deck = [mac_ctx(op, a, b, pair) for (op, pair), a, b in zip(slots, sources_a, sources_b)]
    return [deck[rm.NUM_CTX * c:rm.NUM_CTX * (c + 1)] for c in range(rm.NUM_CLUSTERS)]


def random_cluster(setup, rng, c, alu, mac):
    """Write the configuration of cluster c and return its MW contexts."""
    which = [c]

    # Switches: tracks 0 and 1 carry the input east, the others of cluster 0 start from results
    west = 0
    for track in range(rm.NUM_TRACKS):
        if track < 2:
            mode = 0 if c == 0 else weighted(rng, (6, 1, 1, 1))
        elif c == 0:
            mode = weighted(rng, (0, 2, 2, 1))
        else:
            mode = weighted(rng, (4, 2, 2, 2))
        west |= mode << (2 * track)
    east = 0xFF
    if c < rm.NUM_CLUSTERS - 1 and rng.random() < 0.25:
        east &= ~(1 << rng.randrange(2, rm.NUM_TRACKS))
    setup.clusters(0x00, west, which)
    setup.clusters(0x01, east, which)

    # Field map, with MW on its own field
    alu_fields = [rng.randrange(CLUSTER_FIELDS) for _ in range(4)]
    mac_fields = [rng.randrange(CLUSTER_FIELDS) for _ in range(rm.MULTS_PER_CLUSTER)]
    setup.field_a(alu_fields, mac_fields, which)
    setup.field_b(rng.randrange(CLUSTER_FIELDS), rng.randrange(CLUSTER_FIELDS),
                  rng.randrange(CLUSTER_FIELDS), F_MW, which)

    # Memory writes take every accumulator and ALU result, mostly as updates
    mw_sources = [0, 1, 2, 3, 4, 5, rng.choice((4, 5)), rng.choice((6, 7))]
    rng.shuffle(mw_sources)
    mw_ops = [weighted(rng, (0, 1, 3, 0) if src < 6 else (1, 2, 6, 1)) for src in mw_sources]
    mw_contexts = []
    for i in range(rm.NUM_CTX):
        for a in range(4):
            setup.alu(a, i, alu[a][c][i], which)
        for k in range(rm.MULTS_PER_CLUSTER):
            setup.mac(k, i, mac[k][c][i], which)
        for n in range(2):
            wop = weighted(rng, (2, 4, 3, 1))
            setup.rf(n, i, rf_ctx(rng.randrange(8), rng.randrange(8), wop, rng.randrange(8),
                                  rng.randrange(16)), which)
        selects = {track: weighted(rng, (4, 2, 2, 2)) for track in range(rm.NUM_TRACKS)}
        setup.drv(i, drv_ctx(selects), which)
        mw_contexts.append(mw_ctx(mw_ops[i], mw_sources[i]))
        setup.mw(i, mw_contexts[-1], which)
    return mw_contexts


def random_ag(rng, shortest, longest):
    # Strides stay below the modulo length and the length at or below 512
    mod = rng.randrange(shortest, longest + 1)
    return dict(s0=rng.randrange(1, mod), s1=rng.randrange(mod), s2=rng.randrange(mod),
                mod=mod % rm.RAM_WORDS)


def random_ram_ctx(rng, read1):
    return ram_ctx(int(rng.random() < 0.75), int(read1 or rng.random() < 0.75),
                   int(rng.random() < 0.5), int(rng.random() < 0.6))


def random_field(rng, probability):
    return (8 if rng.random() < probability else 0) | rng.randrange(rm.NUM_CTX)


class MemoryUse:
    """Port 0 reads and memory writes of each RAM unit for a pair of field values."""

    def __init__(self, ram_contexts, mw_contexts):
        self.ram_contexts = ram_contexts
        self.mw_contexts = mw_contexts

    def unit(self, r, ram_value, mw_value):
        ram = self.ram_contexts[r][ram_value & 7] if ram_value & 8 else 0
        mw = self.mw_contexts[r][mw_value & 7] & 3 if mw_value & 8 else 0
        return ram, mw

    def legal(self, ram_value, mw_value):
        # An update needs the port 1 read of its own word
        for r in range(rm.NUM_CLUSTERS):
            ram, mw = self.unit(r, ram_value, mw_value)
            if mw == rm.MW_UPDATE and not ram & 2:
                return False
        return True

    def reads0(self, r, word):
        ram, _ = self.unit(r, rm.field_value(word, F_RAM), rm.field_value(word, F_MW))
        return ram & 1

    def writes(self, r, word):
        _, mw = self.unit(r, rm.field_value(word, F_RAM), rm.field_value(word, F_MW))
        return mw in (rm.MW_WRITE, rm.MW_UPDATE)


def memory_fields(rng, use, mw_value=None):
    """RAM and MW field values that keep every update's port 1 read."""
    while True:
        ram_value = random_field(rng, 0.8)
        if mw_value is None:
            mw_value = random_field(rng, 0.7)
        if use.legal(ram_value, mw_value):
            return {F_RAM: ram_value, F_MW: mw_value}


def field_columns(rng, fields, length, idle):
    """Values of each field over the body, which issue every context of the field."""
    columns = {}
    for field in fields:
        issued = rng.sample(range(length), length - idle)
        contexts = deal(rng, range(rm.NUM_CTX), len(issued))
        column = [rng.randrange(rm.NUM_CTX) for _ in range(length)]
        for position, ctx in zip(issued, contexts):
            column[position] = issue(ctx)
        columns[field] = column
    return columns


def random_word(rng, use, io_value):
    fields = {f: random_field(rng, 0.8) for f in range(CLUSTER_FIELDS)}
    fields.update(memory_fields(rng, use))
    fields[F_IO] = io_value
    return control_word(fields)


def body_words(rng, use, io_values):
    columns = field_columns(rng, list(range(CLUSTER_FIELDS)) + [F_MW], RANDOM_BODY, RANDOM_BODY // 5)
    words = []
    for j, io_value in enumerate(io_values):
        fields = {f: column[j] for f, column in columns.items()}
        fields.update(memory_fields(rng, use, fields[F_MW]))
        fields[F_IO] = io_value
        words.append(fields)
    return words


def head_safe(use, words):
    """True when no port 0 read near the loop head can meet a write across a wait."""
    prologue = words[:RANDOM_PROLOGUE]
    body = words[RANDOM_PROLOGUE:RANDOM_PROLOGUE + RANDOM_BODY]
    for r in range(rm.NUM_CLUSTERS):
        before = [prologue[-1], body[-1]]
        two_before = [prologue[-2], body[-2]]
        if use.reads0(r, body[0]) and any(use.writes(r, w) for w in before + two_before):
            return False
        if use.reads0(r, body[1]) and any(use.writes(r, w) for w in before):
            return False
    return True


def random_iterations():
    iterations = 1
    for count in RANDOM_COUNTS:
        iterations *= count or 1
    return iterations


def issue_order(words):
    body = words[RANDOM_PROLOGUE:RANDOM_PROLOGUE + RANDOM_BODY]
    return words[:RANDOM_PROLOGUE] + body * random_iterations() + words[RANDOM_PROLOGUE + RANDOM_BODY:]


def random_case():
    case = Case("random")
    rng = random.Random(RANDOM_SEED)
    setup = case.setup

    # Memory images through the load port, one stream at a different offset in each unit
    image = random_data(rng, rm.RAM_WORDS)
    for r in range(rm.NUM_CLUSTERS):
        setup.top(0x104 + 64 * r, RANDOM_SPREAD * r)
        setup.top(0x108 + 64 * r, rm.RAM_WORDS)
    setup.top(0x70, 0xF)
    for data in image:
        setup.top(0x74, data)
    setup.top(0x70, 0)

    # Cluster configurations from decks shared by the four clusters
    alu = [alu_contexts(rng, a) for a in range(4)]
    mac = [mac_contexts(rng) for _ in range(rm.MULTS_PER_CLUSTER)]
    mw_contexts = [random_cluster(setup, rng, c, alu, mac) for c in range(rm.NUM_CLUSTERS)]

    # RAM units, with a wide read window on port 0 and a short update window on port 1
    # Contexts 0 and 1 read port 1 in every unit, so that every MW context has a legal RAM field.
    ram_contexts = [[random_ram_ctx(rng, i < 2) for i in range(rm.NUM_CTX)]
                    for _ in range(rm.NUM_CLUSTERS)]
    for r in range(rm.NUM_CLUSTERS):
        setup.ram_ctx(r, ram_contexts[r])
        setup.ag(r, 0, rng.randrange(rm.RAM_WORDS), **random_ag(rng, 96, 256))
        setup.ag(r, 1, rng.randrange(rm.RAM_WORDS), **random_ag(rng, 8, 48))
    setup.field_top([F_RAM] * rm.NUM_CLUSTERS, F_IO)
    io_contexts = [0b00, 0b01, 0b10, 0b11] + [rng.randrange(4) for _ in range(rm.NUM_CTX - 4)]
    setup.io_ctx(io_contexts)

    # Pops and pushes of one iteration
    while True:
        io_values = [random_field(rng, 0.6) for _ in range(RANDOM_BODY)]
        moves = [io_contexts[v & 7] if v & 8 else 0 for v in io_values]
        pops = sum(m & 1 for m in moves)
        pushes = sum(m >> 1 for m in moves)
        if 4 <= pops <= 12 and 6 <= pushes <= 14:
            break

    # Control words, resampling the loop head until a wait there cannot move a read onto a write
    use = MemoryUse(ram_contexts, mw_contexts)
    quiet_io = [rng.randrange(rm.NUM_CTX) for _ in range(RANDOM_PROLOGUE + RANDOM_EPILOGUE)]
    body = body_words(rng, use, io_values)
    words = [random_word(rng, use, v) for v in quiet_io[:RANDOM_PROLOGUE]]
    words += [control_word(fields) for fields in body]
    words += [random_word(rng, use, v) for v in quiet_io[RANDOM_PROLOGUE:]]
    head = RANDOM_PROLOGUE
    while not head_safe(use, words):
        for j in range(2):
            body[j].update(memory_fields(rng, use))
            words[head + j] = control_word(body[j])
    setup.program(words)
    for k, count in enumerate(RANDOM_COUNTS):
        setup.loop(k, head, head + RANDOM_BODY - 1, count)

    case.io_cfg = io_cfg(src=0, wait_en=1, out_mode=0, out_pair=0, in_words=pops, out_words=pushes)
    setup.top(0x50, case.io_cfg)
    case.starts = RANDOM_STARTS
    case.sin = random_data(rng, pops * random_iterations() * RANDOM_STARTS)
    case.notes.update(words=words, use=use)
    return case


def random_conflicts(case):
    """Count the port 0 reads that meet a write two words earlier, in issue order."""
    use = case.notes["use"]
    order = issue_order(case.notes["words"])
    count = 0
    for w in range(len(order) - 2):
        for r in range(rm.NUM_CLUSTERS):
            if use.writes(r, order[w]) and use.reads0(r, order[w + 2]):
                count += 1
    return count * case.starts


def coverage_goals():
    goals = set()
    for a in range(4):
        goals |= {("alu", a, op) for op in range(rm.ALU_PASS, rm.ALU_MAX + 1)}
        goals |= {("alu", a, side, code) for side in "AB" for code in range(16)}
        goals |= {("shift", a, op, amount) for op in SHIFT_OPS for amount in range(16)}
        goals |= {("compare", a, op, signs) for op in (rm.ALU_MIN, rm.ALU_MAX) for signs in range(4)}
        goals |= {("close", a, op) for op in (rm.ALU_MIN, rm.ALU_MAX)}
    for k in range(rm.MULTS_PER_CLUSTER):
        goals |= {("mac", k, op) for op in range(rm.MAC_MUL, rm.MAC_CLR + 1)}
        goals |= {("tpair", k, op, pair) for op in T_OPS for pair in range(4)}
        goals.add(("crossing", k))
    return goals


def note_step(cluster, ctl, seg, reads, seen):
    """Record the operations of one step whose operands carry data."""
    for a, (op, src_a, src_b) in enumerate(ctl.alu):
        if not rm.ALU_PASS <= op <= rm.ALU_MAX:
            continue
        value_a = cluster.operand(src_a, seg, reads)
        value_b = cluster.operand(src_b, seg, reads)
        if value_a:
            seen.add(("alu", a, op))
        if value_a and op not in SHIFT_OPS:
            seen.add(("alu", a, "A", src_a))
        if value_b and op not in SHIFT_OPS + (rm.ALU_PASS,):
            seen.add(("alu", a, "B", src_b))

        # Right shifts count only with the sign bit set, so that logical and arithmetic fills differ
        if op == rm.ALU_SHL and value_a or op in SHIFT_OPS[1:] and value_a >> 15:
            seen.add(("shift", a, op, value_b & 15))
        if op in (rm.ALU_MIN, rm.ALU_MAX):
            seen.add(("compare", a, op, value_a >> 15 | value_b >> 15 << 1))
            if value_a != value_b and value_a >> 8 == value_b >> 8:
                seen.add(("close", a, op))

    # Accumulate step, with T tapped now
    for k in range(cluster.mults):
        op, product, tpair = cluster.mac_stage2[k]
        tap = seg[2 * tpair + 1] << 16 | seg[2 * tpair]
        terms = {rm.MAC_MUL: product, rm.MAC_MAC: product, rm.MAC_MULT: tap, rm.MAC_ADDT: tap,
                 rm.MAC_LDT: tap, rm.MAC_CLR: 1}
        if not terms.get(op):
            continue
        seen.add(("mac", k, op))
        if op in T_OPS:
            seen.add(("tpair", k, op, tpair))

        # A sum just above zero from terms of opposite sign carries from bit 14 through bit 31
        first, second = {rm.MAC_MAC: (product, cluster.acc[k]), rm.MAC_MULT: (product, tap),
                         rm.MAC_ADDT: (cluster.acc[k], tap)}.get(op, (0, 0))
        if (first ^ second) >> 31 and (first + second) & rm.MASK32 < 1 << 15:
            seen.add(("crossing", k))


def random_coverage(case):
    """Return the number of goals that the case drives and the list of those it never drives."""
    seen = set()

    def watch(model):
        for cluster in model.clusters:
            step = cluster.advance

            def advance(adv, ctl, seg, reads, rdata, cluster=cluster, step=step):
                if adv:
                    note_step(cluster, ctl, seg, reads, seen)
                step(adv, ctl, seg, reads, rdata)
            cluster.advance = advance

    run_case(case, watch=watch)
    goals = coverage_goals()
    return len(goals & seen), sorted(goals - seen, key=str)


# Datapath sweep: every shift amount of every ALU and every west-switch mode of every track
SWEEP_SEED = 0x5EED_09
SWEEP_BODY = 4
SWEEP_COUNTS = (16, 6, 2)
SWEEP_STARTS = 4
SWEEP_SHIFTS = (0, 16, 5, 11)
SWEEP_OPERANDS = ((12, 15), (13, 14), (14, 13), (15, 12))
SWEEP_OTHER_OPS = (rm.ALU_PASS, rm.ALU_ADD, rm.ALU_SUB, rm.ALU_AND, rm.ALU_OR, rm.ALU_XOR, rm.ALU_MIN,
                   rm.ALU_MAX)


def sweep_west(c, start):
    """West modes of cluster c. Every track takes every mode over the starts, and the upper four
    tracks run one mode ahead, so that the two tracks of an ALU never share a mode."""
    value = 0
    for track in range(rm.NUM_TRACKS):
        mode = (track + c + start + track // 4) % 4
        value |= mode << (2 * track)
    return value


def sweep_drive(c, i):
    return drv_ctx({t: (t + i + c + t // 4) % 4 for t in range(rm.NUM_TRACKS)})


def sweep_strides(rng, start, earlier):
    """Address generator settings, with every stride bit both set and clear over the starts."""
    if start == 1:
        s0, s1, s2 = (stride ^ 0x1FF for stride in earlier)
        mod = 0
    elif start == 0:
        s0, s1, s2 = (rng.randrange(1, rm.RAM_WORDS) for _ in range(3))
        mod = 0
    else:
        mod = rng.randrange(300, rm.RAM_WORDS)
        s0, s1, s2 = (rng.randrange(1, mod) for _ in range(3))
    return dict(base=rng.randrange(rm.RAM_WORDS), s0=s0, s1=s1, s2=s2, mod=mod)


def sweep_io_cfg(start):
    return io_cfg(src=0, wait_en=1, out_mode=1, out_shift=SWEEP_SHIFTS[start], in_words=1,
                  out_words=SWEEP_BODY)


def sweep_addressing(setup, rng, start, strides):
    for r in range(rm.NUM_CLUSTERS):
        for g in range(2):
            settings = sweep_strides(rng, start, strides.get((r, g)))
            strides[(r, g)] = (settings["s0"], settings["s1"], settings["s2"])
            setup.ag(r, g, settings["base"], s0=settings["s0"], s1=settings["s1"], s2=settings["s2"],
                     mod=settings["mod"])


def sweep():
    case = Case("sweep")
    rng = random.Random(SWEEP_SEED)
    setup = case.setup
    f_alu, f_mac, f_rf, f_drv, f_mw, f_ram, f_io = range(7)

    # Memory images through the load port, at a different offset in each unit
    image = [rng.getrandbits(32) for _ in range(rm.RAM_WORDS)]
    for r in range(rm.NUM_CLUSTERS):
        setup.top(0x104 + 64 * r, RANDOM_SPREAD * r)
        setup.top(0x108 + 64 * r, rm.RAM_WORDS)
    setup.top(0x70, 0xF)
    for data in image:
        setup.top(0x74, data)
    setup.top(0x70, 0)

    # Shifts on memory operands, the amount from the low bits of another half
    setup.field_a([f_alu] * 4, [f_mac] * 4)
    setup.field_b(f_rf, f_rf, f_drv, f_mw)
    for c in range(rm.NUM_CLUSTERS):
        which = [c]
        setup.clusters(0x00, sweep_west(c, 0), which)
        for a in range(4):
            src_a, src_b = SWEEP_OPERANDS[(a + c) % 4]
            for i, op in enumerate(SHIFT_OPS):
                setup.alu(a, i, alu_ctx(op, src_a, src_b), which)
            setup.alu(a, 3, alu_ctx(rng.choice(SWEEP_OTHER_OPS), src_a, src_b), which)

        # Register files shift in memory halves and read two entries each
        for n in range(2):
            for i in range(SWEEP_BODY):
                setup.rf(n, i, rf_ctx(rng.randrange(8), rng.randrange(8), rm.RF_SHIFT, 0, rng.randrange(12, 16)),
                         which)

        # Every track takes every drive select once a pass
        for i in range(SWEEP_BODY):
            setup.drv(i, sweep_drive(c, i), which)

    # Each MAC sums the track pair of the next one, and the sums go to memory at the end
    for k in range(rm.MULTS_PER_CLUSTER):
        setup.mac(k, 0, mac_ctx(rm.MAC_ADDT, tpair=(k + 1) % 4))
        setup.mw(k, mw_ctx(rm.MW_WRITE, k))

    # Both ports read and step, and the write port only steps at the end
    strides = {}
    for r in range(rm.NUM_CLUSTERS):
        setup.ram_ctx(r, [ram_ctx(1, 1, 1, 1), ram_ctx(st0=1)])
    sweep_addressing(setup, rng, 0, strides)
    setup.field_top([f_ram] * rm.NUM_CLUSTERS, f_io)
    setup.io_ctx([0b11, 0b10])

    # Prologue read, the body under three loops, two flush words and the four sums
    words = [control_word({f_ram: issue(0)})]
    for i in range(SWEEP_BODY):
        words.append(control_word({f_alu: issue(i), f_mac: issue(0), f_rf: issue(i), f_drv: issue(i),
                                   f_ram: issue(0), f_io: issue(0 if i == 0 else 1)}))
    words += [0, 0]
    for k in range(rm.MULTS_PER_CLUSTER):
        words.append(control_word({f_mw: issue(k), f_ram: issue(1)}))
    setup.program(words)
    for k, count in enumerate(SWEEP_COUNTS):
        setup.loop(k, 1, SWEEP_BODY, count)
    case.io_cfg = sweep_io_cfg(0)
    setup.top(0x50, case.io_cfg)

    # Later starts turn the west modes, and change the output shift and the address generators
    for start in range(1, SWEEP_STARTS):
        restart = Setup()
        for c in range(rm.NUM_CLUSTERS):
            restart.cluster(c, 0x00, sweep_west(c, start))
        restart.top(0x50, sweep_io_cfg(start))
        sweep_addressing(restart, rng, start, strides)
        case.restarts.append(restart)
    case.starts = SWEEP_STARTS
    passes = 1
    for count in SWEEP_COUNTS:
        passes *= count
    case.sin = random_data(rng, passes * SWEEP_STARTS)
    return case


def sweep_goals():
    goals = set()
    for c in range(rm.NUM_CLUSTERS):
        for a in range(4):
            goals |= {("shift", c, a, op, amount) for op in SHIFT_OPS for amount in range(16)}
        goals |= {("west", c, t, mode) for t in range(rm.NUM_TRACKS) for mode in range(4)
                  if c or t < 2 or mode}
    return goals


def sweep_coverage(case):
    """Return how often the case drives each goal, and the goals driven less than twice. A shift
    counts only where its result reaches a track sum in its own cluster, in the next one or at
    the output in the following step."""
    seen = {}
    pending = {}

    def note(key):
        seen[key] = seen.get(key, 0) + 1

    def watch(model):
        def west_mode(c, t):
            return (model.clusters[c].sw_west >> (2 * t)) & 3

        for cluster in model.clusters:
            step = cluster.advance

            def advance(adv, ctl, seg, reads, rdata, cluster=cluster, step=step):
                if adv:
                    c = cluster.index
                    for t in range(rm.NUM_TRACKS):
                        if seg[t]:
                            note(("west", c, t, west_mode(c, t)))

                    # Shifts of the step before, now in the result registers
                    for a, key in pending.pop(c, {}).items():
                        for t in (a, a + 4):
                            driven = (ctl.drv >> (2 * t)) & 3 == 2
                            onward = c == rm.NUM_CLUSTERS - 1 or west_mode(c + 1, t) == 0
                            if west_mode(c, t) == 1 or driven and onward:
                                note(key)
                                break

                    shifts = {}
                    for a, (op, src_a, src_b) in enumerate(ctl.alu):
                        value_a = cluster.operand(src_a, seg, reads)
                        amount = cluster.operand(src_b, seg, reads) & 15
                        if op in SHIFT_OPS and (op == rm.ALU_SHL and value_a or value_a >> 15):
                            shifts[a] = ("shift", c, a, op, amount)
                    pending[c] = shifts
                step(adv, ctl, seg, reads, rdata)
            cluster.advance = advance

    run_case(case, watch=watch)
    goals = sweep_goals()
    return seen, sorted((goal for goal in goals if seen.get(goal, 0) < 2), key=str)

CASES = (fir_adc, fir_fifo, copy, update, load, random_case, sweep)


# Model run with its independent checks
def macs_per_cycle(model, first_push):
    begin = model.push_cycles[first_push]
    end = model.push_cycles[-1]
    if end <= begin:
        return 0.0
    return (model.mac_trace[end] - model.mac_trace[begin]) / (end - begin)


def check_filter(case, outputs, taps_a=None, taps_b=None):
    samples_a, samples_b = filter_samples(case)
    reference = fir_reference(taps_a or case.notes["taps_a"], taps_b or case.notes["taps_b"],
                              samples_a, samples_b)
    return align_to_reference(outputs, reference)


def evaluate(case):
    """Run the model on a case, fill in the expected results and return (report, problems)."""
    model, cycles = run_case(case)
    case.sout = list(model.output)
    case.model_cycles = cycles
    report = {"cycles": cycles, "outputs": len(model.output), "flags": model.flags}
    problems = []

    if case.name.startswith("fir"):
        lag, mismatches = check_filter(case, model.output)
        case.lead_words = next((i for i, w in enumerate(model.output) if w), len(model.output))
        report.update(lag=lag, lead=case.lead_words)
        report["macs_per_cycle"] = macs_per_cycle(model, case.lead_words)
        if mismatches:
            problems.append("filter output differs from the direct form at %d words" % len(mismatches))
        if report["macs_per_cycle"] < 16:
            problems.append("throughput %.2f MACs per cycle" % report["macs_per_cycle"])
    elif case.name == "copy":
        constants = case.notes["constants"]
        wrong = [j for j in range(COPY_LATENCY, len(model.output))
                 if model.output[j] != copy_transform(case.sin[j - COPY_LATENCY], constants)]
        if wrong or len(model.output) != len(case.sin):
            problems.append("copy stream wrong at %d words" % len(wrong))
    elif case.name == "update":
        images, outputs, flags = update_reference(case)
        for r in range(rm.NUM_CLUSTERS):
            case.mem[r] = list(model.rams[r].mem)
            if images[r] != model.rams[r].mem:
                problems.append("RAM unit %d image differs from the sequential replay" % r)
        if outputs != model.output:
            problems.append("forwarded read words differ from the sequential replay")
        if flags != model.flags:
            problems.append("FLAGS %#x, sequential replay gives %#x" % (model.flags, flags))
    elif case.name == "random":
        for r in range(rm.NUM_CLUSTERS):
            case.mem[r] = list(model.rams[r].mem)
        case.flags = rm.CONFLICT if random_conflicts(case) else 0
        report["conflicts"] = random_conflicts(case)
        report["covered"], missing = random_coverage(case)
        if missing:
            problems.append("%d combinations never driven, first %s" % (len(missing), missing[:4]))
        if len(model.output) != len(case.sin) // (case.io_cfg >> 16 & 0x1F) * (case.io_cfg >> 24 & 0x1F):
            problems.append("%d output words, not one per push" % len(model.output))
    elif case.name == "sweep":
        for r in range(rm.NUM_CLUSTERS):
            case.mem[r] = list(model.rams[r].mem)
        seen, missing = sweep_coverage(case)
        report["covered"] = sum(1 for goal in sweep_goals() if seen.get(goal, 0) >= 2)
        if missing:
            problems.append("%d combinations driven less than twice, first %s" % (len(missing), missing[:4]))
        if len(model.output) != len(case.sin) * SWEEP_BODY:
            problems.append("%d output words, not one per push" % len(model.output))
    elif case.name == "load":
        case.mem[LOAD_UNIT] = list(model.rams[LOAD_UNIT].mem)
        if model.rams[LOAD_UNIT].mem != load_reference(case):
            problems.append("RAM unit %d image differs after the load" % LOAD_UNIT)

    if model.flags != case.flags:
        problems.append("FLAGS %#x, expected %#x" % (model.flags, case.flags))
    return report, problems
