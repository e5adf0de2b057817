"""Small two-pass RV32I assembler for the MIMD test programs."""

import re

REGISTER_ALIASES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
IMMEDIATE_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMMEDIATE_OPS = {"slli": (1, 0), "srli": (5, 0), "srai": (5, 0x20)}
REGISTER_OPS = {
    "add": (0, 0), "sub": (0, 0x20), "sll": (1, 0), "slt": (2, 0), "sltu": (3, 0),
    "xor": (4, 0), "srl": (5, 0), "sra": (5, 0x20), "or": (6, 0), "and": (7, 0),
}


class AssemblyError(Exception):
    pass


def register(name):
    name = name.strip().lower()
    if name in REGISTER_ALIASES:
        return REGISTER_ALIASES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError(f"bad register {name!r}")


def check_range(value, bits, signed, what):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if not low <= value <= high:
        raise AssemblyError(f"{what} {value} out of range")
    return value & ((1 << bits) - 1)


def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    imm = check_range(imm, 12, True, "immediate")
    return (imm << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(imm, rs2, rs1, funct3):
    imm = check_range(imm, 12, True, "offset")
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | 0x23


def b_type(offset, rs2, rs1, funct3):
    if offset & 1:
        raise AssemblyError("odd branch offset")
    imm = check_range(offset, 13, True, "branch offset")
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0x63


def u_type(imm20, rd, opcode):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def j_type(offset, rd):
    if offset & 1:
        raise AssemblyError("odd jump offset")
    imm = check_range(offset, 21, True, "jump offset")
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def split_constant(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


def memory_operand(text):
    match = re.fullmatch(r"\s*(.*?)\s*\(\s*(\w+)\s*\)\s*", text)
    if not match:
        raise AssemblyError(f"bad memory operand {text!r}")
    return match.group(1) or "0", register(match.group(2))


def assemble(source, origin=0):
    """Returns the program as a list of 32-bit words placed from byte address origin."""
    statements = []
    for line_number, raw in enumerate(source.splitlines(), 1):
        line = raw.split("#")[0].strip()
        while True:
            match = re.match(r"([A-Za-z_.][\w.]*)\s*:\s*(.*)", line)
            if not match:
                break
            statements.append((line_number, "label", [match.group(1)]))
            line = match.group(2).strip()
        if not line:
            continue
        parts = line.split(None, 1)
        operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []
        statements.append((line_number, parts[0].lower(), operands))

    # pass 1: sizes and labels
    symbols = {}
    address = origin
    sizes = []
    for line_number, mnemonic, operands in statements:
        if mnemonic == "label":
            if operands[0] in symbols:
                raise AssemblyError(f"line {line_number}: label {operands[0]} defined twice")
            symbols[operands[0]] = address
            sizes.append(0)
            continue
        size = 4
        if mnemonic in ("li", "la"):
            size = 8
        sizes.append(size)
        address += size

    def value_of(text):
        text = text.strip()
        if text in symbols:
            return symbols[text]
        try:
            return int(text, 0)
        except ValueError:
            raise AssemblyError(f"unknown symbol or number {text!r}")

    # pass 2: encoding
    words = []
    address = origin
    for (line_number, mnemonic, operands), size in zip(statements, sizes):
        if mnemonic == "label":
            continue
        try:
            words.extend(encode(mnemonic, operands, address, value_of))
        except AssemblyError as error:
            raise AssemblyError(f"line {line_number}: {error}")
        address += size
    return words


def encode(mnemonic, operands, address, value_of):
    ops = operands

    # pseudo-instructions
    if mnemonic == "nop":
        return [i_type(0, 0, 0, 0, 0x13)]
    if mnemonic in ("li", "la"):
        high, low = split_constant(value_of(ops[1]))
        rd = register(ops[0])
        return [u_type(high, rd, 0x37), i_type(low, rd, 0, rd, 0x13)]
    if mnemonic == "mv":
        return [i_type(0, register(ops[1]), 0, register(ops[0]), 0x13)]
    if mnemonic == "not":
        return [i_type(-1, register(ops[1]), 4, register(ops[0]), 0x13)]
    if mnemonic == "neg":
        return [r_type(0x20, register(ops[1]), 0, 0, register(ops[0]), 0x33)]
    if mnemonic == "j":
        return [j_type(value_of(ops[0]) - address, 0)]
    if mnemonic == "jr":
        return [i_type(0, register(ops[0]), 0, 0, 0x67)]
    if mnemonic == "ret":
        return [i_type(0, 1, 0, 0, 0x67)]
    if mnemonic == "call":
        return [j_type(value_of(ops[0]) - address, 1)]
    if mnemonic == "beqz":
        return [b_type(value_of(ops[1]) - address, 0, register(ops[0]), 0)]
    if mnemonic == "bnez":
        return [b_type(value_of(ops[1]) - address, 0, register(ops[0]), 1)]
    if mnemonic == ".word":
        return [value_of(ops[0]) & 0xFFFFFFFF]

    # base instructions
    if mnemonic == "lui":
        return [u_type(value_of(ops[1]), register(ops[0]), 0x37)]
    if mnemonic == "auipc":
        return [u_type(value_of(ops[1]), register(ops[0]), 0x17)]
    if mnemonic == "jal":
        if len(ops) == 1:
            return [j_type(value_of(ops[0]) - address, 1)]
        return [j_type(value_of(ops[1]) - address, register(ops[0]))]
    if mnemonic == "jalr":
        if len(ops) == 1:
            return [i_type(0, register(ops[0]), 0, 1, 0x67)]
        offset, base = memory_operand(ops[1])
        return [i_type(value_of(offset), base, 0, register(ops[0]), 0x67)]
    if mnemonic in BRANCHES:
        return [b_type(value_of(ops[2]) - address, register(ops[1]), register(ops[0]), BRANCHES[mnemonic])]
    if mnemonic in LOADS:
        offset, base = memory_operand(ops[1])
        return [i_type(value_of(offset), base, LOADS[mnemonic], register(ops[0]), 0x03)]
    if mnemonic in STORES:
        offset, base = memory_operand(ops[1])
        return [s_type(value_of(offset), register(ops[0]), base, STORES[mnemonic])]
    if mnemonic in IMMEDIATE_OPS:
        return [i_type(value_of(ops[2]), register(ops[1]), IMMEDIATE_OPS[mnemonic], register(ops[0]), 0x13)]
    if mnemonic in SHIFT_IMMEDIATE_OPS:
        funct3, funct7 = SHIFT_IMMEDIATE_OPS[mnemonic]
        shamt = check_range(value_of(ops[2]), 5, False, "shift amount")
        return [r_type(funct7, shamt, register(ops[1]), funct3, register(ops[0]), 0x13)]
    if mnemonic in REGISTER_OPS:
        funct3, funct7 = REGISTER_OPS[mnemonic]
        return [r_type(funct7, register(ops[2]), register(ops[1]), funct3, register(ops[0]), 0x33)]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "fence.i":
        return [0x0000100F]
    if mnemonic == "ecall":
        return [0x00000073]
    if mnemonic == "ebreak":
        return [0x00100073]
    if mnemonic == "csrrw":
        csr = check_range(value_of(ops[1]), 12, False, "CSR number")
        return [(csr << 20) | (register(ops[2]) << 15) | (1 << 12) | (register(ops[0]) << 7) | 0x73]
    raise AssemblyError(f"unknown mnemonic {mnemonic!r}")
