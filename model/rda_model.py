# Array reference model

from collections import deque

MULTS_PER_CLUSTER = 4
NUM_CLUSTERS = 4
NUM_TRACKS = 8
NUM_CTX = 8
FIFO_DEPTH = 16
DRAIN_CYCLES = 12
RAM_WORDS = 512
CW_WORDS = 256

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

OVERFLOW = 1 << 0
UNDERFLOW = 1 << 1
CONFLICT = 1 << 2
ERR_ACCESS = 1 << 3
ERR_CONFIG = 1 << 4
IN_REFUSED = 1 << 5
OUT_REFUSED = 1 << 6

STOPPED = 0
ARMED = 1
RUNNING = 2
WAITING = 3
DRAINING = 4

ALU_NOP, ALU_PASS, ALU_ADD, ALU_SUB, ALU_AND, ALU_OR, ALU_XOR = range(7)
ALU_SHL, ALU_SHR, ALU_SRA, ALU_MIN, ALU_MAX = range(7, 12)

MAC_NOP, MAC_MUL, MAC_MAC, MAC_MULT, MAC_ADDT, MAC_LDT, MAC_CLR = range(7)

RF_NONE, RF_WRITE, RF_SHIFT = range(3)
MW_NONE, MW_WRITE, MW_UPDATE = range(3)


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= MASK32
    return value - 0x100000000 if value & 0x80000000 else value


def alu_result(op, a, b):
    if op == ALU_PASS:
        return a
    if op == ALU_ADD:
        return (a + b) & MASK16
    if op == ALU_SUB:
        return (a - b) & MASK16
    if op == ALU_AND:
        return a & b
    if op == ALU_OR:
        return a | b
    if op == ALU_XOR:
        return a ^ b
    if op == ALU_SHL:
        return (a << (b & 15)) & MASK16
    if op == ALU_SHR:
        return a >> (b & 15)
    if op == ALU_SRA:
        return (signed16(a) >> (b & 15)) & MASK16
    if op == ALU_MIN:
        return a if signed16(a) <= signed16(b) else b
    if op == ALU_MAX:
        return a if signed16(a) >= signed16(b) else b
    return None


class Word:
    __slots__ = ("valid", "cw", "event", "pc")

    def __init__(self, valid=False, cw=0, event=0, pc=0):
        self.valid = valid
        self.cw = cw if valid else 0
        self.event = event if valid else 0
        self.pc = pc


BUBBLE = Word()


def field_value(cw, field):
    return (cw >> (4 * field)) & 0xF


class ClusterControls:
    __slots__ = ("alu", "mac", "rf", "drv", "mw")


class Cluster:
    def __init__(self, index, mults=MULTS_PER_CLUSTER):
        self.index = index
        self.mults = mults
        self.reset()

    def reset(self):
        self.sw_west = 0
        self.sw_east = 0xFF
        self.field_a = 0
        self.field_b = 0
        self.alu_ctx = [[0] * NUM_CTX for _ in range(4)]
        self.mac_ctx = [[0] * NUM_CTX for _ in range(self.mults)]
        self.rf_ctx = [[0] * NUM_CTX for _ in range(2)]
        self.drv_ctx = [0] * NUM_CTX
        self.mw_ctx = [0] * NUM_CTX

        self.trk_reg = [0] * NUM_TRACKS
        self.alu_res = [0] * 4
        self.rf = [[0] * 8 for _ in range(2)]
        self.mac_stage1 = [(MAC_NOP, 0, 0, 0)] * self.mults
        self.mac_stage2 = [(MAC_NOP, 0, 0)] * self.mults
        self.acc = [0] * self.mults
        self.mem_rdata = [0, 0]
        self.mem_wdata = 0
        self.mem_wvalid = 0
        self.mem_wacc = 0
        self.mac_ops = 0

    # Configuration registers
    def cfg_write(self, addr, data):
        data &= MASK32
        if addr == 0x00:
            self.sw_west = data & 0xFFFF
        elif addr == 0x01:
            self.sw_east = data & 0xFF
        elif addr == 0x02:
            self.field_a = data if self.mults >= 4 else data & ((1 << (16 + 4 * self.mults)) - 1)
        elif addr == 0x03:
            self.field_b = data & (0xFFFFF if self.mults == 5 else 0xFFFF0)
        elif 0x10 <= addr < 0x30:
            self.alu_ctx[(addr - 0x10) // 8][addr % 8] = data & 0xFFF
        elif 0x40 <= addr < 0x40 + 8 * self.mults:
            self.mac_ctx[(addr - 0x40) // 8][addr % 8] = data & 0x3FF7
        elif 0x70 <= addr < 0x80:
            self.rf_ctx[(addr - 0x70) // 8][addr % 8] = data & 0xF7377
        elif 0x80 <= addr < 0x88:
            self.drv_ctx[addr - 0x80] = data & 0xFFFF
        elif 0x88 <= addr < 0x90:
            self.mw_ctx[addr - 0x88] = data & 0x73

    def cfg_read(self, addr):
        if addr == 0x00:
            return self.sw_west
        if addr == 0x01:
            return self.sw_east
        if addr == 0x02:
            return self.field_a
        if addr == 0x03:
            return self.field_b
        if addr == 0x04:
            return self.mults | NUM_CTX << 8 | 0x0C17 << 16
        if 0x10 <= addr < 0x30:
            return self.alu_ctx[(addr - 0x10) // 8][addr % 8]
        if 0x40 <= addr < 0x40 + 8 * self.mults:
            return self.mac_ctx[(addr - 0x40) // 8][addr % 8]
        if 0x70 <= addr < 0x80:
            return self.rf_ctx[(addr - 0x70) // 8][addr % 8]
        if 0x80 <= addr < 0x88:
            return self.drv_ctx[addr - 0x80]
        if 0x88 <= addr < 0x90:
            return self.mw_ctx[addr - 0x88]
        return 0

    # Decode stage
    def unit_fields(self):
        alu = [(self.field_a >> (4 * a)) & 0xF for a in range(4)]
        mac = [(self.field_a >> (16 + 4 * k)) & 0xF for k in range(min(self.mults, 4))]
        if self.mults == 5:
            mac.append(self.field_b & 0xF)
        rf = [(self.field_b >> 4) & 0xF, (self.field_b >> 8) & 0xF]
        return alu, mac, rf, (self.field_b >> 12) & 0xF, (self.field_b >> 16) & 0xF

    def decode(self, word):
        alu_fields, mac_fields, rf_fields, drv_field, mw_field = self.unit_fields()

        def select(field, table):
            value = field_value(word.cw, field)
            return table[value & 7] if value & 8 else None

        ctl = ClusterControls()
        ctl.alu = []
        for a in range(4):
            ctx = select(alu_fields[a], self.alu_ctx[a])
            ctx = 0 if ctx is None else ctx
            ctl.alu.append((ctx & 0xF, (ctx >> 4) & 0xF, (ctx >> 8) & 0xF))
        ctl.mac = []
        for k in range(self.mults):
            ctx = select(mac_fields[k], self.mac_ctx[k])
            ctx = 0 if ctx is None else ctx
            op = ctx & 7
            ctl.mac.append((MAC_NOP if op == 7 else op, (ctx >> 4) & 0xF, (ctx >> 8) & 0xF, (ctx >> 12) & 3))
        ctl.rf = []
        for i in range(2):
            ctx = select(rf_fields[i], self.rf_ctx[i])
            ctx = 0 if ctx is None else ctx
            ctl.rf.append((ctx & 7, (ctx >> 4) & 7, (ctx >> 8) & 3, (ctx >> 12) & 7, (ctx >> 16) & 0xF))
        ctx = select(drv_field, self.drv_ctx)
        ctl.drv = 0 if ctx is None else ctx
        ctx = select(mw_field, self.mw_ctx)
        ctx = 0 if ctx is None else ctx
        ctl.mw = (ctx & 3, (ctx >> 4) & 7)
        return ctl

    # Step X, combinational part
    def rf_reads(self, ctl):
        return [[self.rf[i][ctl.rf[i][0]], self.rf[i][ctl.rf[i][1]]] for i in range(2)]

    def mac_half(self, track):
        k = track // 2
        if k >= self.mults:
            return 0
        return (self.acc[k] >> (16 * (track % 2))) & MASK16

    @staticmethod
    def rf_track(track, reads):
        return [reads[0][1], reads[1][1], reads[0][0], reads[1][0]][track % 4]

    def trk_out(self, ctl, reads):
        out = []
        for t in range(NUM_TRACKS):
            sel = (ctl.drv >> (2 * t)) & 3
            if sel == 0:
                value = self.trk_reg[t]
            elif sel == 1:
                value = self.mac_half(t)
            elif sel == 2:
                value = self.alu_res[t % 4]
            else:
                value = self.rf_track(t, reads)
            out.append(value if (self.sw_east >> t) & 1 else 0)
        return out

    def segments(self, trk_in, reads):
        seg = []
        for t in range(NUM_TRACKS):
            mode = (self.sw_west >> (2 * t)) & 3
            if mode == 0:
                seg.append(trk_in[t])
            elif mode == 1:
                seg.append(self.alu_res[t % 4])
            elif mode == 2:
                seg.append(self.mac_half(t))
            else:
                seg.append(self.rf_track(t, reads))
        return seg

    def operand(self, code, seg, reads):
        if code < 8:
            return seg[code]
        if code < 12:
            return reads[(code - 8) // 2][code % 2]
        word = self.mem_rdata[(code - 12) // 2]
        return (word >> (16 * (code % 2))) & MASK16

    def mw_source(self, src, seg):
        if src < 4:
            return self.acc[src] if src < self.mults else 0
        if src == 4:
            return self.alu_res[1] << 16 | self.alu_res[0]
        if src == 5:
            return self.alu_res[3] << 16 | self.alu_res[2]
        if src == 6:
            return seg[1] << 16 | seg[0]
        return seg[7] << 16 | seg[6]

    # End of step X
    def advance(self, adv, ctl, seg, reads, rdata):
        if not adv:
            self.mem_wvalid = 0
            self.mem_wacc = 0
            return

        # ALU results
        new_alu = list(self.alu_res)
        for a, (op, src_a, src_b) in enumerate(ctl.alu):
            result = alu_result(op, self.operand(src_a, seg, reads), self.operand(src_b, seg, reads))
            if result is not None:
                new_alu[a] = result

        # Register-file writes
        new_rf = [list(entries) for entries in self.rf]
        for i, (_, _, wop, waddr, wsrc) in enumerate(ctl.rf):
            if wop not in (RF_WRITE, RF_SHIFT):
                continue
            if wsrc < 4:
                data = self.alu_res[wsrc]
            elif wsrc < 12:
                data = seg[wsrc - 4]
            else:
                data = self.operand(wsrc, seg, reads)
            if wop == RF_WRITE:
                new_rf[i][waddr] = data
            else:
                new_rf[i] = [data] + new_rf[i][:7]

        # Memory write request, from the accumulators before this step's update
        mw_op, mw_src = ctl.mw
        self.mem_wdata = self.mw_source(mw_src, seg)
        self.mem_wvalid = int(mw_op in (MW_WRITE, MW_UPDATE))
        self.mem_wacc = int(mw_op == MW_UPDATE)

        # MAC accumulate, product and operand stages
        for k in range(self.mults):
            op, product, tpair = self.mac_stage2[k]
            tap = seg[2 * tpair + 1] << 16 | seg[2 * tpair]
            if op == MAC_MUL:
                self.acc[k] = product
            elif op == MAC_MAC:
                self.acc[k] = (self.acc[k] + product) & MASK32
            elif op == MAC_MULT:
                self.acc[k] = (product + tap) & MASK32
            elif op == MAC_ADDT:
                self.acc[k] = (self.acc[k] + tap) & MASK32
            elif op == MAC_LDT:
                self.acc[k] = tap
            elif op == MAC_CLR:
                self.acc[k] = 0
            op1, a, b, tpair1 = self.mac_stage1[k]
            self.mac_stage2[k] = (op1, (signed16(a) * signed16(b)) & MASK32, tpair1)
            op, src_a, src_b, tpair = ctl.mac[k]
            self.mac_stage1[k] = (op, self.operand(src_a, seg, reads), self.operand(src_b, seg, reads), tpair)
            if op in (MAC_MUL, MAC_MAC, MAC_MULT):
                self.mac_ops += 1

        self.alu_res = new_alu
        self.rf = new_rf
        self.trk_reg = list(seg)
        self.mem_rdata = list(rdata)


class AddressGenerator:
    def __init__(self):
        self.base = 0
        self.s0 = 0
        self.s1 = 0
        self.s2 = 0
        self.mod = 0
        self.offset = [0, 0, 0]

    def modulus(self):
        return self.mod or RAM_WORDS

    def address(self):
        m = self.modulus()
        return (self.base + sum(self.offset) % m) % RAM_WORDS

    def update(self, step, event):
        m = self.modulus()
        o = self.offset
        if event & 4:
            self.offset = [0, 0, 0]
        elif event & 2:
            self.offset = [0, 0, (o[2] + self.s2 % m) % m]
        elif event & 1:
            self.offset = [0, (o[1] + self.s1 % m) % m, o[2]]
        elif step:
            self.offset = [(o[0] + self.s0 % m) % m, o[1], o[2]]

    def clear(self):
        self.offset = [0, 0, 0]


class RamUnit:
    def __init__(self, index):
        self.index = index
        self.mem = [0] * RAM_WORDS
        self.ctx = [0] * NUM_CTX
        self.ag = [AddressGenerator(), AddressGenerator()]
        self.load_addr = 0
        self.load_count = 0
        self.request = (0, 0, 0, 0)
        self.read = (0, 0, 0, 0, 0, 0)
        self.write_addr = (0, 0)
        self.update_old = 0
        self.log = []

    def context(self, word, field):
        value = field_value(word.cw, field)
        return self.ctx[value & 7] if word.valid and value & 8 else 0

    def write_request(self, cluster):
        if not cluster.mem_wvalid:
            return None
        if cluster.mem_wacc:
            return self.write_addr[1], (self.update_old + cluster.mem_wdata) & MASK32, "update"
        return self.write_addr[0], cluster.mem_wdata, "write"

    def forward(self, write):
        rd0, rd1, addr0, addr1, raw0, raw1 = self.read
        data = [raw0 if rd0 else 0, raw1 if rd1 else 0]
        if write is not None:
            if rd0 and write[0] == addr0:
                data[0] = write[1]
            if rd1 and write[0] == addr1:
                data[1] = write[1]
        return data

    def load(self, data):
        if self.load_count:
            self.mem[self.load_addr] = data & MASK32
            self.load_addr = (self.load_addr + 1) % RAM_WORDS
            self.load_count -= 1


class Fabric:
    """Fabric side of the two stream FIFOs, at core-cycle resolution."""

    def __init__(self, words=(), supply=None, drain=None, depth=FIFO_DEPTH):
        self.pending = deque(words)
        self.in_fifo = deque()
        self.out_count = 0
        self.supply = supply
        self.drain = drain
        self.depth = depth
        self.fill(0)

    def fill(self, cycle):
        if self.supply is None:
            while self.pending and len(self.in_fifo) < self.depth:
                self.in_fifo.append(self.pending.popleft())
        elif self.pending and len(self.in_fifo) < self.depth and self.supply(cycle):
            self.in_fifo.append(self.pending.popleft())

    def edge(self, cycle):
        self.fill(cycle)
        if self.drain is None:
            self.out_count = 0
        elif self.out_count and self.drain(cycle):
            self.out_count -= 1


class ArrayModel:
    def __init__(self, mults=MULTS_PER_CLUSTER):
        self.mults = mults
        self.clusters = [Cluster(c, mults) for c in range(NUM_CLUSTERS)]
        self.rams = [RamUnit(r) for r in range(NUM_CLUSTERS)]
        self.cwmem = [0] * CW_WORDS
        self.flags = 0
        self.irq_en = 0
        self.prog_start = 0
        self.prog_end = 0
        self.loop_start = [0, 0, 0]
        self.loop_end = [0, 0, 0]
        self.loop_count = [0, 0, 0]
        self.io_cfg = 0
        self.field_top = 0
        self.io_ctx = 0
        self.adc_cfg = 0
        self.load_ctrl = 0

        self.state = STOPPED
        self.pc = 0
        self.count = [0, 0, 0]
        self.in_reserved = 0
        self.out_reserved = 0
        self.drain = 0
        self.stop_request = False
        self.pipe = [BUBBLE] * 6
        self.in_q = 0
        self.cycle = 0
        self.fabric = Fabric()
        self.output = []
        self.push_cycles = []
        self.issue_log = []
        self.mac_trace = []

        self.adc_samples = []
        self.adc_index = 0
        self.adc_enabled_cycle = None
        self.adc_delay = deque([None, None, None])

    # Register map
    def write(self, addr, data):
        data &= MASK32
        if addr >> 20:
            raise ValueError("address out of range: %#x" % addr)
        region = addr >> 16
        if region == 0:
            self.write_top(addr, data)
        elif region == 1:
            self.clusters[(addr >> 12) & 0xF].cfg_write((addr >> 2) & 0xFF, data)
        elif region == 2:
            index = (addr >> 3) & 0xFF
            if addr & 4:
                self.cwmem[index] = (self.cwmem[index] & MASK32) | data << 32
            else:
                self.cwmem[index] = (self.cwmem[index] & ~MASK32 & MASK64) | data
        elif region == 3:
            self.rams[(addr >> 12) & 0xF].mem[(addr >> 2) & 0x1FF] = data

    def write_top(self, addr, data):
        if addr == 0x00:
            if data & 1:
                self.start()
            if data & 2:
                self.stop_request = self.state in (ARMED, RUNNING, WAITING)
        elif addr == 0x08:
            self.flags &= ~data
        elif addr == 0x0C:
            self.irq_en = data & 0x7F
        elif addr == 0x10:
            self.prog_start = data & 0xFF
        elif addr == 0x14:
            self.prog_end = data & 0xFF
        elif 0x20 <= addr < 0x50:
            k = (addr - 0x20) // 16
            reg = addr & 0xF
            if reg == 0x0:
                self.loop_start[k] = data & 0xFF
            elif reg == 0x4:
                self.loop_end[k] = data & 0xFF
            elif reg == 0x8:
                self.loop_count[k] = data & 0xFFFF
        elif addr == 0x50:
            self.io_cfg = data & 0x1F1F1F1F
        elif addr == 0x54:
            self.field_top = data & 0xFFFFF
        elif addr == 0x58:
            self.io_ctx = data & 0xFFFF
        elif addr == 0x60:
            self.adc_cfg = data & 0x7F
            if data & 1 and self.adc_enabled_cycle is None:
                self.adc_enabled_cycle = self.cycle
        elif addr == 0x70:
            self.load_ctrl = data & 0x1F
        elif addr == 0x74:
            for ram in self.selected_load_units():
                ram.load(data)
        elif 0x100 <= addr < 0x200:
            ram = self.rams[(addr - 0x100) // 64]
            reg = addr & 0x3F
            if reg == 0x00:
                ram.ctx = [(data >> (4 * i)) & 0xF for i in range(NUM_CTX)]
            elif reg == 0x04:
                ram.load_addr = data & 0x1FF
            elif reg == 0x08:
                ram.load_count = data & 0x3FF
            elif reg >= 0x10:
                ag = ram.ag[(reg - 0x10) // 16]
                sub = reg & 0xF
                if sub == 0x0:
                    ag.base = data & 0x1FF
                elif sub == 0x4:
                    ag.s0 = data & 0x1FF
                    ag.s1 = (data >> 16) & 0x1FF
                elif sub == 0x8:
                    ag.s2 = data & 0x1FF
                elif sub == 0xC:
                    ag.mod = data & 0x3FF

    def selected_load_units(self):
        return [ram for ram in self.rams if (self.load_ctrl >> ram.index) & 1]

    # I/O configuration fields
    def io_src_adc(self):
        return self.io_cfg & 1

    def io_wait(self):
        return (self.io_cfg >> 1) & 1

    def in_words(self):
        return (self.io_cfg >> 16) & 0x1F

    def out_words(self):
        return (self.io_cfg >> 24) & 0x1F

    def io_context(self, word):
        value = field_value(word.cw, (self.field_top >> 16) & 0xF)
        if not (word.valid and value & 8):
            return 0
        return (self.io_ctx >> (2 * (value & 7))) & 3

    def ram_field(self, r):
        return (self.field_top >> (4 * r)) & 0xF

    # Sequencer
    def start(self):
        if self.state != STOPPED:
            self.flags |= ERR_ACCESS
            return
        if self.in_words() > FIFO_DEPTH or self.out_words() > FIFO_DEPTH:
            self.flags |= ERR_CONFIG
            return
        self.pc = self.prog_start
        self.count = [0, 0, 0]
        self.in_reserved = 0
        self.out_reserved = 0
        self.stop_request = False
        for ram in self.rams:
            for ag in ram.ag:
                ag.clear()
        self.state = ARMED if self.io_src_adc() else RUNNING

    def next_pc(self, p):
        for k in range(3):
            if self.loop_count[k] and p == self.loop_end[k]:
                if self.count[k] + 1 < self.loop_count[k]:
                    self.count[k] += 1
                    return self.loop_start[k], 1 << k, False
                self.count[k] = 0
        if p == self.prog_end:
            return p, 0, True
        return (p + 1) & 0xFF, 0, False

    def issue(self):
        if self.state == ARMED and self.stop_request:
            self.stop_request = False
            self.state = STOPPED
            return BUBBLE
        if self.state in (RUNNING, WAITING):
            if self.stop_request:
                self.stop_request = False
                self.state = DRAINING
                self.drain = DRAIN_CYCLES
                return BUBBLE
            if self.io_wait() and not self.io_src_adc() and self.pc == self.loop_start[0]:
                in_ok = len(self.fabric.in_fifo) - self.in_reserved >= self.in_words()
                out_ok = self.fabric.depth - self.fabric.out_count - self.out_reserved >= self.out_words()
                if not (in_ok and out_ok):
                    self.state = WAITING
                    return BUBBLE
                self.in_reserved += self.in_words()
                self.out_reserved += self.out_words()
            self.state = RUNNING
            pc = self.pc
            self.pc, event, last = self.next_pc(pc)
            if last:
                self.state = DRAINING
                self.drain = DRAIN_CYCLES
            self.issue_log.append((self.cycle, pc, event))
            return Word(True, self.cwmem[pc], event, pc)
        if self.state == DRAINING:
            self.drain -= 1
            if self.drain == 0:
                self.state = STOPPED
        return BUBBLE

    # ADC capture
    def adc_strobe(self):
        if not (self.adc_cfg & 1) or self.adc_enabled_cycle is None:
            return False
        return (self.cycle - self.adc_enabled_cycle) % 4 == 0

    def adc_sample(self):
        if self.adc_index < len(self.adc_samples):
            code_a, code_b = self.adc_samples[self.adc_index]
        else:
            code_a, code_b = 2048, 2048
        self.adc_index += 1
        return (code_b - 2048) & MASK16, (code_a - 2048) & MASK16

    # One core cycle, ending with the next rising edge
    def clock(self):
        self.pipe = [self.issue()] + self.pipe[:5]
        xword = self.pipe[5]

        # Step X: decode, drive and segments from west to east
        ctls = [cluster.decode(xword) for cluster in self.clusters]
        reads = [cluster.rf_reads(ctl) for cluster, ctl in zip(self.clusters, ctls)]
        trk_in = [self.in_q & MASK16, self.in_q >> 16] + [0] * 6
        segs = []
        trk_outs = []
        for cluster, ctl, read_ports in zip(self.clusters, ctls, reads):
            seg = cluster.segments(trk_in, read_ports)
            segs.append(seg)
            trk_in = cluster.trk_out(ctl, read_ports)
            trk_outs.append(trk_in)

        # Push from the east edge
        io = self.io_context(xword)
        if io & 2:
            self.push(trk_outs[-1])

        # RAM write requests and forwarded read data
        writes = [ram.write_request(cluster) for ram, cluster in zip(self.rams, self.clusters)]
        rdata = [ram.forward(w) for ram, w in zip(self.rams, writes)]

        for cluster, ctl, seg, read_ports, data in zip(self.clusters, ctls, segs, reads, rdata):
            cluster.advance(xword.valid, ctl, seg, read_ports, data)

        # Rising edge: RAM writes, reads and address generators
        read_word = self.pipe[4]
        request_word = self.pipe[3]
        for r, ram in enumerate(self.rams):
            write = writes[r]
            if write is not None:
                ram.mem[write[0]] = write[1]
                ram.log.append((self.cycle + 1, write[2], write[0], write[1]))
            ram.update_old = rdata[r][1]
            ram.write_addr = (ram.read[2], ram.read[3])

            rd0, rd1, addr0, addr1 = ram.request
            raw0 = 0
            raw1 = 0
            if rd0:
                if write is not None:
                    raw0 = write[1]
                    self.flags |= CONFLICT
                else:
                    raw0 = ram.mem[addr0]
            if rd1:
                raw1 = ram.mem[addr1]
            ram.read = (rd0, rd1, addr0, addr1, raw0, raw1)

            ctx = ram.context(request_word, self.ram_field(r))
            ram.request = (ctx & 1, (ctx >> 1) & 1, ram.ag[0].address(), ram.ag[1].address())
            if request_word.valid:
                ram.ag[0].update((ctx >> 2) & 1, request_word.event)
                ram.ag[1].update((ctx >> 3) & 1, request_word.event)
                if ctx & 3:
                    ram.log.append((self.cycle + 2, "read", ram.request))

        # Rising edge: array input
        if not self.io_src_adc() and self.io_context(read_word) & 1:
            self.pop()
        take = self.adc_strobe()
        ready = self.adc_delay.popleft()
        self.adc_delay.append(self.adc_sample() if take else None)
        if ready is not None and self.io_src_adc():
            self.in_q = ready[0] << 16 | ready[1]
            if self.state == ARMED:
                self.state = RUNNING

        self.fabric.edge(self.cycle)
        self.mac_trace.append(sum(cluster.mac_ops for cluster in self.clusters))
        self.cycle += 1

    def push(self, trk):
        if self.io_cfg >> 2 & 1:
            shift = (self.io_cfg >> 8) & 0x1F
            sum_a = (trk[1] << 16 | trk[0]) + (trk[3] << 16 | trk[2])
            sum_b = (trk[5] << 16 | trk[4]) + (trk[7] << 16 | trk[6])
            word = ((sum_b & MASK32) >> shift & MASK16) << 16 | (sum_a & MASK32) >> shift & MASK16
        else:
            pair = (self.io_cfg >> 3) & 3
            word = trk[2 * pair + 1] << 16 | trk[2 * pair]
        self.out_reserved = max(0, self.out_reserved - 1)
        if self.fabric.out_count >= self.fabric.depth:
            self.flags |= OVERFLOW | OUT_REFUSED
            return
        self.fabric.out_count += 1
        self.output.append(word)
        self.push_cycles.append(self.cycle)

    def pop(self):
        self.in_reserved = max(0, self.in_reserved - 1)
        if self.fabric.in_fifo:
            self.in_q = self.fabric.in_fifo.popleft()
        else:
            self.in_q = 0
            self.flags |= UNDERFLOW | IN_REFUSED

    # Runs
    def pipeline_empty(self):
        return not any(word.valid for word in self.pipe)

    def run(self, max_cycles=1_000_000, stop_cycle=None):
        self.start()
        begin = self.cycle
        while self.cycle - begin < max_cycles:
            if stop_cycle is not None and self.cycle - begin == stop_cycle:
                self.write(0x00, 2)
            self.clock()
            if self.state == STOPPED and self.pipeline_empty():
                return self.cycle - begin
        raise RuntimeError("run did not stop within %d cycles" % max_cycles)

    def run_load(self, max_cycles=100_000):
        if not (self.load_ctrl >> 4) & 1 or self.state != STOPPED:
            return 0
        cycles = 0
        while any(ram.load_count for ram in self.selected_load_units()) and cycles < max_cycles:
            if self.fabric.in_fifo:
                word = self.fabric.in_fifo.popleft()
                for ram in self.selected_load_units():
                    ram.load(word)
            self.fabric.edge(self.cycle)
            self.cycle += 1
            cycles += 1
        return cycles
