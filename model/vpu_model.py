"""Functional reference model of the Owatonna-VPU at the ports of vpu_top.

We execute the operation stream in order, as if every operation finished before
the next one starts, and let the line-transfer unit move whole lines at the
points where software has ordered them. Anything whose outcome would depend on
timing (a load of a row that a line may be landing in, a store to a row that is
still being sent, a message channel with two senders) raises ModelError, so a
test program that passes through the model has exactly one correct result.
Unknown values (after a core reset, or where a core has run) are None.
"""

PES = 16
QUADS = 4
ROWS = 512
RF_DEPTH = 16
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# opcodes
NOP = 0x00
ADD = 0x01
SUB = 0x02
AND = 0x03
OR = 0x04
XOR = 0x05
MIN = 0x06
MAX = 0x07
SHL = 0x08
SHR = 0x09
SRA = 0x0A
CMPEQ = 0x0B
CMPLT = 0x0C
CMPLTU = 0x0D
MOV = 0x0E
MUL = 0x10
MULH = 0x11
MULHU = 0x12
LOAD = 0x18
STORE = 0x19
RSHR = 0x1A
RSHL = 0x1B
WAIT_LINE = 0x20
SEND_LINE = 0x21
RELEASE_LINE = 0x22
WAIT_SENT = 0x23
START = 0x28
IMEM_WRITE = 0x29

ALU_OPS = {ADD, SUB, AND, OR, XOR, MIN, MAX, SHL, SHR, SRA, CMPEQ, CMPLT, CMPLTU, MOV}
MULTIPLY_OPS = {MUL, MULH, MULHU}
SHIFT_OPS = {RSHR, RSHL}
ARRAY_OPS = ALU_OPS | MULTIPLY_OPS | SHIFT_OPS | {LOAD, STORE}

# cycles from producer to the first consumer that sees its result without a hold
LATENCY = {**{op: 1 for op in ALU_OPS}, **{op: 3 for op in MULTIPLY_OPS}, LOAD: 3, RSHR: 2, RSHL: 2}

# mask modes and operand B sources
MASK_ALL = 0
MASK_FLAG_SET = 1
MASK_FLAG_CLEAR = 2
MASK_NONE = 3
BSEL_RS2 = 0
BSEL_IMM = 1
BSEL_PE = 2
BSEL_ZERO = 3

# register port
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_HALT = 0x0008
REG_LIN_BASE = 0x0010
REG_LIN_SLOTS = 0x0014
REG_LIN_STRIDE = 0x0018
REG_LIN_COUNT = 0x001C
REG_LOUT_BASE = 0x0020
REG_LOUT_BEATS = 0x0024
REG_LOUT_STRIDE = 0x0028
REG_LOUT_COUNT = 0x002C
REG_LIN_RELEASED = 0x0030
REG_RING_CIRCUIT = 0x0040
REG_OPS_ACCEPTED = 0x0050
REG_STALL_CYCLES = 0x0054
ID_VALUE = 0x56505531

SETUP_WIDTHS = {
    REG_LIN_BASE: 0x1FF, REG_LIN_SLOTS: 0xF, REG_LIN_STRIDE: 0x1FF,
    REG_LOUT_BASE: 0x1FF, REG_LOUT_BEATS: 0x7FF, REG_LOUT_STRIDE: 0x1FF,
    REG_RING_CIRCUIT: 0xFFFF,
}

# MIMD data map
SEND_DOWN = 0x1000
SEND_UP = 0x1004
RECV_UP = 0x1008
RECV_DOWN = 0x100C
CORE_ID = 0x1010
RECEIVE_BUFFER_DEPTH = 4


class ModelError(Exception):
    pass


def operation(opcode, rd=0, rs1=0, rs2=0, rs3=0, mask=MASK_ALL, bsel=BSEL_RS2, imm=0):
    return (opcode << 58) | (rd << 54) | (rs1 << 50) | (rs2 << 46) | (rs3 << 42) \
        | (mask << 40) | (bsel << 38) | (imm & MASK32)


def imem_write(word_address, value):
    return (IMEM_WRITE << 58) | ((word_address & 0x1FF) << 32) | (value & MASK32)


def fields(word):
    return {
        "opcode": (word >> 58) & 0x3F,
        "rd": (word >> 54) & 0xF,
        "rs1": (word >> 50) & 0xF,
        "rs2": (word >> 46) & 0xF,
        "rs3": (word >> 42) & 0xF,
        "mask": (word >> 40) & 0x3,
        "bsel": (word >> 38) & 0x3,
        "imm": word & MASK32,
    }


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    return value - 0x100000000 if value & 0x80000000 else value


def count_reached(count, operand):
    return signed16((count - operand) & MASK16) >= 0


def registers_read(word, depth=RF_DEPTH):
    """Registers an operation may be held for. We include every field the
    issue rules name, so a stream that passes this check is free of holds."""
    f = fields(word)
    op = f["opcode"]
    if op not in ARRAY_OPS:
        return set()
    reads = set()
    if op != LOAD:
        reads.add(f["rs1"] % depth)
    if op == STORE or (op in ALU_OPS | MULTIPLY_OPS and f["bsel"] == BSEL_RS2):
        reads.add(f["rs2"] % depth)
    if op in SHIFT_OPS:
        reads.add(f["rs3"] % depth)
    return reads


def holds_in_stream(words, depth=RF_DEPTH):
    """Lists (index, producer index) where a consumer sits closer to its
    producer than the result latency allows."""
    holds = []
    last_writer = {}
    flag_writer = None
    for index, word in enumerate(words):
        f = fields(word)
        op = f["opcode"]
        producers = [last_writer[r] for r in registers_read(word, depth) if r in last_writer]
        if op in ARRAY_OPS and f["mask"] in (MASK_FLAG_SET, MASK_FLAG_CLEAR) and flag_writer is not None:
            producers.append(flag_writer)
        for producer in producers:
            latency = LATENCY[fields(words[producer])["opcode"]]
            if index - producer < latency:
                holds.append((index, producer))
        if op in LATENCY:
            last_writer[f["rd"] % depth] = index
        if op in (CMPEQ, CMPLT, CMPLTU):
            flag_writer = index
    return holds


class Core:
    def __init__(self, quad, pc, registers):
        self.quad = quad
        self.pc = pc
        self.x = registers
        self.halted = False
        self.trapped = False
        self.spinning = False


class Vpu:
    def __init__(self, rf_depth=RF_DEPTH):
        # Below 16 entries the cores run RV32E, with x8 to x15 in PEs 2 and 3.
        self.rf_depth = rf_depth
        self.core_registers = 32 if rf_depth >= 16 else 16
        self.pixels = [[None] * ROWS for _ in range(PES)]
        # A test sets this when a core is meant to wait on the ring until HALT. The hardware can
        # take more words than one receive buffer holds (pass-through buffers on the way), so such
        # a program must send the same value from the same registers for as long as it waits.
        self.halt_ends_waits = False
        self.core_reset()

    # resets

    def core_reset(self):
        """Every clk register clears; SRAM and register file contents are not guaranteed."""
        for p in range(PES):
            self.pixels[p] = [None] * ROWS
        self.rf = [[None] * self.rf_depth for _ in range(PES)]
        self.flag = [None] * PES
        self.setup = {address: 0 for address in SETUP_WIDTHS}
        self.halt = 0
        self.trap = 0
        self.lin_count = 0
        self.released = 0
        self.lout_count = 0
        self.sends = 0
        self.pending_lines = []
        self.landing = {}
        self.sending = {}
        self.lout = []
        self.mimd = None
        self.deferred_ops = []

    # register port

    def cfg_write(self, address, value):
        if address in SETUP_WIDTHS:
            self.setup[address] = value & SETUP_WIDTHS[address]
            if address in (REG_LIN_BASE, REG_LIN_SLOTS, REG_LIN_STRIDE):
                self._admit_lines()
        elif address == REG_HALT and value & 1 and self.mimd is not None:
            self._halt_cores()

    def cfg_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in SETUP_WIDTHS:
            return self.setup[address]
        values = {
            REG_HALT: self.halt,
            REG_LIN_COUNT: self.lin_count & MASK16,
            REG_LOUT_COUNT: self.lout_count & MASK16,
            REG_LIN_RELEASED: self.released & MASK16,
            REG_STATUS: ((self.mimd is not None) << 0) | (self.trap << 6),
        }
        return values.get(address, 0)

    # line input

    def line_in(self, pixels):
        self.pending_lines.append(list(pixels))
        self._admit_lines()

    def _slot_row(self, base, stride, slot, row):
        return (base + slot * stride + row) % ROWS

    def _admit_lines(self):
        slots = self.setup[REG_LIN_SLOTS]
        while self.pending_lines and slots and self.lin_count < self.released + slots and self.mimd is None:
            line = self.pending_lines.pop(0)
            number = self.lin_count
            slot = number % slots
            beats = (len(line) + 3) // 4
            for beat in range(beats):
                row = self._slot_row(self.setup[REG_LIN_BASE], self.setup[REG_LIN_STRIDE], slot, beat // 4)
                quad = beat % 4
                if row in self.sending:
                    raise ModelError(f"input line {number} may overwrite row {row} of output line {self.sending[row]}")
                if self.landing.get(row, number) != number:
                    raise ModelError(f"input lines {self.landing[row]} and {number} share row {row}")
                self.landing[row] = number
                for i in range(4):
                    column = beat * 4 + i
                    self.pixels[quad * 4 + i][row] = line[column] & MASK16 if column < len(line) else 0
            self.lin_count += 1

    def _check_row_access(self, row, what, writes):
        if row in self.landing:
            raise ModelError(f"{what} of row {row} races input line {self.landing[row]}")
        if writes and row in self.sending:
            raise ModelError(f"{what} of row {row} races output line {self.sending[row]}")

    # line output

    def _send_line(self, slot):
        beats = self.setup[REG_LOUT_BEATS]
        number = self.sends
        for beat in range(beats):
            row = self._slot_row(self.setup[REG_LOUT_BASE], self.setup[REG_LOUT_STRIDE], slot, beat // 4)
            if row in self.landing:
                raise ModelError(f"output line {number} reads row {row} while input line {self.landing[row]} may land")
            quad = beat % 4
            data = 0
            for i in range(4):
                value = self.pixels[quad * 4 + i][row]
                if value is None:
                    raise ModelError(f"output line {number} sends an unknown pixel (PE {quad * 4 + i}, row {row})")
                data |= value << (16 * i)
            self.lout.append((int(beat == beats - 1), data))
            self.sending[row] = number
        self.sends += 1
        self.lout_count += 1

    # SIMD operations

    def op(self, word):
        if self.mimd is not None:
            self.deferred_ops.append(word)
            return
        f = fields(word)
        opcode = f["opcode"]
        if opcode in ARRAY_OPS:
            self._array_op(f)
        elif opcode == WAIT_LINE:
            if not count_reached(self.lin_count, f["imm"] & MASK16):
                raise ModelError(f"WAIT_LINE {f['imm'] & MASK16} can never be reached ({self.lin_count} lines can enter)")
            for row in [row for row, line in self.landing.items() if line < (f["imm"] & MASK16)]:
                del self.landing[row]
        elif opcode == SEND_LINE:
            self._send_line(f["imm"] & 0xF)
        elif opcode == RELEASE_LINE:
            if self.released >= self.lin_count:
                raise ModelError("RELEASE_LINE of a line that has not arrived")
            self.released += 1
            self._admit_lines()
        elif opcode == WAIT_SENT:
            target = f["imm"] & MASK16
            if not count_reached(self.sends, target):
                raise ModelError(f"WAIT_SENT {target} can never be reached")
            for row in [row for row, line in self.sending.items() if line < target]:
                del self.sending[row]
        elif opcode == IMEM_WRITE:
            row = (word >> 32) & 0x1FF
            self._check_row_access(row, "IMEM_WRITE", True)
            for quad in range(QUADS):
                self.pixels[4 * quad][row] = f["imm"] & MASK16
                self.pixels[4 * quad + 1][row] = (f["imm"] >> 16) & MASK16
        elif opcode == START:
            self._start(f["imm"] & 0x7FF)

    def _operand_b(self, f, p):
        bsel = f["bsel"]
        if bsel == BSEL_RS2:
            return self.rf[p][f["rs2"] % self.rf_depth]
        if bsel == BSEL_IMM:
            return f["imm"] & MASK16
        if bsel == BSEL_PE:
            return p
        return 0

    def _enabled(self, f, p):
        mask = f["mask"]
        if mask == MASK_ALL:
            return True
        if mask == MASK_NONE:
            return False
        if self.flag[p] is None:
            raise ModelError(f"mask reads an unknown flag in PE {p}")
        return self.flag[p] == (1 if mask == MASK_FLAG_SET else 0)

    def _array_op(self, f):
        opcode = f["opcode"]
        rd = f["rd"] % self.rf_depth
        rs1 = f["rs1"] % self.rf_depth
        rs3 = f["rs3"] % self.rf_depth
        row = f["imm"] & 0x1FF
        enabled = [self._enabled(f, p) for p in range(PES)]

        if opcode in SHIFT_OPS:
            if opcode == RSHR:
                received = [self.rf[15][rs3] if p == 0 else self.rf[p - 1][rs1] for p in range(PES)]
            else:
                received = [self.rf[0][rs3] if p == 15 else self.rf[p + 1][rs1] for p in range(PES)]
            for p in range(PES):
                if enabled[p]:
                    self.rf[p][rd] = received[p]
            return

        if opcode == LOAD:
            if any(enabled):
                self._check_row_access(row, "LOAD", False)
            for p in range(PES):
                if enabled[p]:
                    self.rf[p][rd] = self.pixels[p][row]
            return

        if opcode == STORE:
            if any(enabled):
                self._check_row_access(row, "STORE", True)
            data = [self.rf[p][f["rs2"] % self.rf_depth] for p in range(PES)]
            for p in range(PES):
                if enabled[p]:
                    self.pixels[p][row] = data[p]
            return

        results = []
        for p in range(PES):
            a = self.rf[p][rs1]
            b = self._operand_b(f, p)
            results.append(None if not enabled[p] else self._alu(opcode, a, b, p))
        for p in range(PES):
            if not enabled[p]:
                continue
            value, flag = results[p]
            self.rf[p][rd] = value
            if opcode in (CMPEQ, CMPLT, CMPLTU):
                self.flag[p] = flag

    def _alu(self, opcode, a, b, p):
        if b is None or (opcode != MOV and a is None):
            return None, None
        amount = b & 0xF
        flag = None
        if opcode == ADD:
            value = a + b
        elif opcode == SUB:
            value = a - b
        elif opcode == AND:
            value = a & b
        elif opcode == OR:
            value = a | b
        elif opcode == XOR:
            value = a ^ b
        elif opcode == MIN:
            value = a if signed16(a) <= signed16(b) else b
        elif opcode == MAX:
            value = a if signed16(a) >= signed16(b) else b
        elif opcode == SHL:
            value = a << amount
        elif opcode == SHR:
            value = a >> amount
        elif opcode == SRA:
            value = signed16(a) >> amount
        elif opcode == CMPEQ:
            flag = int(a == b)
            value = flag
        elif opcode == CMPLT:
            flag = int(signed16(a) < signed16(b))
            value = flag
        elif opcode == CMPLTU:
            flag = int(a < b)
            value = flag
        elif opcode == MOV:
            value = b
        elif opcode == MUL:
            value = a * b
        elif opcode == MULH:
            value = (signed16(a) * signed16(b)) >> 16
        elif opcode == MULHU:
            value = (a * b) >> 16
        return value & MASK16, flag

    # MIMD mode

    def _start(self, pc):
        if self.landing:
            raise ModelError("START while input lines may still be landing")
        if self.sending:
            raise ModelError("START before every queued output line is known to have left")
        circuit = self.setup[REG_RING_CIRCUIT]
        self.circuits = [(circuit >> (4 * q)) & 0x3 for q in range(QUADS)]
        self.channels = {(q, direction): [] for q in range(QUADS) for direction in ("up", "down")}
        self.channel_senders = {}
        self.trap = 0
        cores = []
        for q in range(QUADS):
            registers = [0] + [self._read_core_register(q, n) for n in range(1, self.core_registers)]
            registers += [None] * (32 - self.core_registers)
            cores.append(Core(q, pc, registers))
        self.mimd = cores
        self._run_cores()

    def _register_pes(self, q, n):
        pair = self.core_registers // 2
        base = 4 * q + (2 if n & pair else 0)
        return base, base + 1, n & (pair - 1)

    def _read_core_register(self, q, n):
        even, odd, entry = self._register_pes(q, n)
        low = self.rf[even][entry]
        high = self.rf[odd][entry]
        if low is None or high is None:
            return None
        return low | (high << 16)

    def _halt_cores(self):
        for core in self.mimd:
            if not core.halted and not core.spinning:
                raise ModelError(f"HALT while core {core.quad} is still doing work whose end is timing dependent")
            core.halted = True
        self._leave_mimd()

    def _run_cores(self):
        for _ in range(2_000_000):
            progress = False
            for core in self.mimd:
                if core.halted or core.spinning:
                    continue
                if self._step(core):
                    progress = True
            if all(core.halted for core in self.mimd):
                self._leave_mimd()
                return
            if not progress:
                blocked = [core for core in self.mimd if not core.halted and not core.spinning]
                if blocked and not self.halt_ends_waits:
                    raise ModelError(f"cores {[core.quad for core in blocked]} deadlock on the ring")
                for core in blocked:
                    core.spinning = True
                return
        raise ModelError("MIMD run does not end")

    def _leave_mimd(self):
        for core in self.mimd:
            for n in range(1, self.core_registers):
                even, odd, entry = self._register_pes(core.quad, n)
                value = core.x[n]
                self.rf[even][entry] = None if value is None else value & MASK16
                self.rf[odd][entry] = None if value is None else (value >> 16) & MASK16
            # the x0 entry and the flags are not defined after a run
            self.rf[4 * core.quad][0] = None
            self.rf[4 * core.quad + 1][0] = None
            self.trap |= int(core.trapped)
        self.flag = [None] * PES
        self.halt = 0
        self.mimd = None
        deferred, self.deferred_ops = self.deferred_ops, []
        self._admit_lines()
        for word in deferred:
            self.op(word)

    def _memory_word(self, q, sram, word):
        low = self.pixels[4 * q + 2 * sram][word]
        high = self.pixels[4 * q + 2 * sram + 1][word]
        if low is None or high is None:
            raise ModelError(f"core {q} reads an unknown word {word} of SRAM {q}.{sram}")
        return low | (high << 16)

    def _write_data(self, q, word, value, byte_mask):
        for half in range(2):
            p = 4 * q + 2 + half
            lanes = (byte_mask >> (2 * half)) & 3
            if lanes == 0:
                continue
            part = (value >> (16 * half)) & MASK16
            if lanes == 3:
                self.pixels[p][word] = part
            elif self.pixels[p][word] is None:
                self.pixels[p][word] = None
            else:
                keep = 0xFF00 if lanes == 1 else 0x00FF
                self.pixels[p][word] = (self.pixels[p][word] & keep) | (part & ~keep & MASK16)

    def _route(self, q, direction):
        step = 1 if direction == "down" else -1
        bit = 1 if direction == "down" else 2
        target = (q + step) % QUADS
        while self.circuits[target] & bit:
            target = (target + step) % QUADS
            if target == q:
                raise ModelError(f"core {q}'s message circles the ring")
        receive = "up" if direction == "down" else "down"
        return target, receive

    def _step(self, core):
        """Executes one instruction; returns False when the core is held."""
        q = core.quad
        instruction = self._memory_word(q, 0, (core.pc >> 2) & 0x1FF)
        if instruction == 0x0000006F:
            core.spinning = True
            return True
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 0x1F
        funct3 = (instruction >> 12) & 0x7
        rs1 = (instruction >> 15) & 0x1F
        rs2 = (instruction >> 20) & 0x1F
        funct7 = instruction >> 25
        imm_i = signed32(instruction) >> 20
        imm_s = (signed32(instruction) >> 25 << 5) | ((instruction >> 7) & 0x1F)
        imm_b = (signed32(instruction) >> 31 << 12) | (((instruction >> 7) & 1) << 11) \
            | (((instruction >> 25) & 0x3F) << 5) | (((instruction >> 8) & 0xF) << 1)
        imm_u = instruction & 0xFFFFF000
        imm_j = (signed32(instruction) >> 31 << 20) | (((instruction >> 12) & 0xFF) << 12) \
            | (((instruction >> 20) & 1) << 11) | (((instruction >> 21) & 0x3FF) << 1)

        def x(n):
            value = core.x[n]
            if value is None:
                raise ModelError(f"core {q} reads unknown x{n} at pc {core.pc:#x}")
            return value

        def write(n, value):
            if n:
                core.x[n] = value & MASK32

        def illegal():
            core.halted = True
            core.trapped = True
            return True

        # RV32E names only x0 to x15 in the fields an instruction uses
        named = []
        if opcode in (0x37, 0x17, 0x6F, 0x67, 0x03, 0x13, 0x33):
            named.append(rd)
        if opcode in (0x67, 0x63, 0x03, 0x23, 0x13, 0x33):
            named.append(rs1)
        if opcode in (0x63, 0x23, 0x33):
            named.append(rs2)
        if any(n >= self.core_registers for n in named):
            return illegal()

        next_pc = (core.pc + 4) & MASK32

        if opcode == 0x37:
            write(rd, imm_u)
        elif opcode == 0x17:
            write(rd, core.pc + imm_u)
        elif opcode == 0x6F:
            write(rd, next_pc)
            next_pc = (core.pc + imm_j) & MASK32 & ~2
        elif opcode == 0x67:
            if funct3:
                return illegal()
            target = (x(rs1) + imm_i) & ~3
            write(rd, next_pc)
            next_pc = target & MASK32
        elif opcode == 0x63:
            a, b = x(rs1), x(rs2)
            conditions = {
                0: a == b, 1: a != b, 4: signed32(a) < signed32(b), 5: signed32(a) >= signed32(b),
                6: a < b, 7: a >= b,
            }
            if funct3 not in conditions:
                return illegal()
            if conditions[funct3]:
                next_pc = (core.pc + imm_b) & MASK32 & ~2
        elif opcode == 0x03:
            if funct3 not in (0, 1, 2, 4, 5):
                return illegal()
            address = (x(rs1) + imm_i) & MASK32
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}[funct3]
            address &= ~(size - 1) & MASK32
            if address >= 0x800:
                if address in (RECV_UP, RECV_DOWN, CORE_ID) and size != 4:
                    raise ModelError(f"core {q} reads a ring register with a {size}-byte load")
                if address == CORE_ID:
                    word = q
                elif address in (RECV_UP, RECV_DOWN):
                    channel = self.channels[(q, "up" if address == RECV_UP else "down")]
                    if not channel:
                        return False
                    word = channel.pop(0)
                else:
                    word = 0
                value = word
            else:
                word = self._memory_word(q, 1, (address >> 2) & 0x1FF)
                shift = 8 * (address & 3)
                value = (word >> shift) & ((1 << (8 * size)) - 1)
                if funct3 == 0 and value & 0x80:
                    value -= 0x100
                if funct3 == 1 and value & 0x8000:
                    value -= 0x10000
            write(rd, value)
        elif opcode == 0x23:
            if funct3 not in (0, 1, 2):
                return illegal()
            size = 1 << funct3
            address = (x(rs1) + imm_s) & MASK32 & ~(size - 1)
            data = x(rs2)
            if address >= 0x800:
                if address in (SEND_DOWN, SEND_UP):
                    if size != 4:
                        raise ModelError(f"core {q} writes a send register with a {size}-byte store")
                    target = self._route(q, "down" if address == SEND_DOWN else "up")
                    senders = self.channel_senders.setdefault(target, set())
                    senders.add(q)
                    if len(senders) > 1:
                        raise ModelError(f"receive buffer {target} has senders {sorted(senders)}")
                    channel = self.channels[target]
                    if len(channel) >= RECEIVE_BUFFER_DEPTH:
                        return False
                    channel.append(data & MASK16)
            else:
                shift = 8 * (address & 3)
                byte_mask = ((1 << size) - 1) << (address & 3)
                self._write_data(q, (address >> 2) & 0x1FF, (data << shift) & MASK32, byte_mask)
        elif opcode == 0x13:
            a = x(rs1)
            if funct3 == 0:
                value = a + imm_i
            elif funct3 == 2:
                value = int(signed32(a) < imm_i)
            elif funct3 == 3:
                value = int(a < (imm_i & MASK32))
            elif funct3 == 4:
                value = a ^ imm_i
            elif funct3 == 6:
                value = a | imm_i
            elif funct3 == 7:
                value = a & imm_i
            elif funct3 == 1:
                if funct7:
                    return illegal()
                value = a << rs2
            else:
                if funct7 not in (0, 0x20):
                    return illegal()
                value = (signed32(a) >> rs2) if funct7 else (a >> rs2)
            write(rd, value)
        elif opcode == 0x33:
            a, b = x(rs1), x(rs2)
            amount = b & 31
            table = {
                (0, 0): lambda: a + b, (0, 0x20): lambda: a - b, (1, 0): lambda: a << amount,
                (2, 0): lambda: int(signed32(a) < signed32(b)), (3, 0): lambda: int(a < b),
                (4, 0): lambda: a ^ b, (5, 0): lambda: a >> amount,
                (5, 0x20): lambda: signed32(a) >> amount, (6, 0): lambda: a | b, (7, 0): lambda: a & b,
            }
            if (funct3, funct7) not in table:
                return illegal()
            write(rd, table[(funct3, funct7)]())
        elif opcode == 0x0F:
            if funct3 not in (0, 1):
                return illegal()
        elif opcode == 0x73:
            if instruction in (0x00000073, 0x00100073):
                core.halted = True
                return True
            return illegal()
        else:
            return illegal()
        core.pc = next_pc
        return True
