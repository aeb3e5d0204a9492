#!/usr/bin/env python3
# ============================================================================
# gen_program.py
# Solve microprogram, register map and reciprocal table
# ============================================================================

import argparse
import sys

RANK = 4
PROGRAM_OUTPUT = "rtl/solve/solve_pkg.sv"
HEADER_OUTPUT = "tb/unit/solve/solve_registers.h"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

PAIRS = [(p, q) for p in range(RANK) for q in range(p, RANK)]


def a2_index(p, q):
    return PAIRS.index((min(p, q), max(p, q)))


# N registers hold complex int18 values {im, re}
N_REGS = {}
for n, (p, q) in enumerate(PAIRS):
    N_REGS[f"A{p}{q}"] = n
for n, (i, k) in enumerate([(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]):
    N_REGS[f"L{i}{k}"] = 10 + n
N_REGS.update({"G21": 16, "G31": 17, "G32": 18, "M": 19, "T17": 20})
for k in range(RANK):
    N_REGS[f"R{k}"] = 21 + k
    N_REGS[f"U{k}"] = 26 + k
    N_REGS[f"YB{k}"] = 33 + k
    N_REGS[f"ABN{k}"] = 37 + k
    # Weights sit on a multiple of four so that the export index is rd[1:0]
    N_REGS[f"WB{k}"] = 44 + k
N_REGS["RQ"] = 25
for k in range(1, RANK):
    N_REGS[f"Y{k}"] = 29 + k

# E registers hold signed exponents and shift amounts
E_REGS = {}
for k in range(RANK):
    E_REGS[f"S{k}"] = k
    E_REGS[f"N{k}"] = 6 + k
    E_REGS[f"EU{k}"] = 11 + k
    E_REGS[f"EY{k}"] = 15 + k
    E_REGS[f"EV{k}"] = 19 + k
    E_REGS[f"MY{k}"] = 26 + k
    E_REGS[f"MA{k}"] = 31 + k
E_REGS.update({"SA": 4, "SMIN": 5, "NQ": 10, "EB": 23, "TA": 24, "TB": 25,
               "SY": 30, "SAB": 35})

# W registers hold complex int48 values
W_REGS = {f"YV{k}": k for k in range(RANK)}

# ----------------------------------------------------------------------------
# Instruction fields
# ----------------------------------------------------------------------------

SRC = {"NONE": 0, "MUL": 1, "LDW": 2, "LDA2": 3, "LDAB": 4, "LDACC": 5}
BSEL = {"N": 0, "ONE": 1, "T0": 2}
CMODE = {"AB": 0, "ACB": 1, "CAB": 2, "CACB": 3}
TERM = {"ZERO": 0, "E": 1, "FLOOR2": 2, "CEIL2": 3}
COMB = {"ADD": 0, "MAX": 1, "MIN": 2}
ACCOP = {"LOAD": 0, "SUB": 1, "ADD": 2, "K17SUB": 3}
EFN = {"NONE": 0, "MSB16": 1, "BITLEN": 2, "SEXP": 3, "SPEC": 4}

FIELDS = [
    # name, width, signed
    ("src", 3, False),
    ("ra", 6, False),
    ("rb", 6, False),
    ("a_t0", 1, False),
    ("a_im1", 1, False),
    ("b_sel", 2, False),
    ("cmode", 2, False),
    ("real_only", 1, False),
    ("clamp", 1, False),
    ("ex", 6, False),
    ("mx", 2, False),
    ("ey", 6, False),
    ("my", 2, False),
    ("ysub", 1, False),
    ("comb", 2, False),
    ("k", 8, True),
    ("trunc", 1, False),
    ("accop", 2, False),
    ("wacc", 1, False),
    ("wn", 1, False),
    ("rd", 6, False),
    ("ww", 1, False),
    ("wd", 2, False),
    ("efn", 3, False),
    ("ed", 6, False),
    ("export_wb", 1, False),
]


class Instr:
    def __init__(self, note, **fields):
        self.note = note
        self.f = {name: 0 for name, _, _ in FIELDS}
        for key, value in fields.items():
            if key not in self.f:
                raise KeyError(key)
            self.f[key] = value


PROGRAM = []


def emit(note, **fields):
    PROGRAM.append(Instr(note, **fields))


def spec(x=None, mx="E", y=None, my="E", sub=False, comb="ADD", k=0):
    """Shift or exponent value comb(term(E[x]), +-term(E[y])) + k."""
    out = {"k": k, "comb": COMB[comb], "ysub": int(sub)}
    if x is not None:
        out.update(ex=E_REGS[x], mx=TERM[mx])
    if y is not None:
        out.update(ey=E_REGS[y], my=TERM[my])
    return out


def mul(a, b, cmode="AB", b_sel="N"):
    out = {"src": SRC["MUL"], "ra": N_REGS[a], "cmode": CMODE[cmode], "b_sel": BSEL[b_sel]}
    if b_sel == "N":
        out["rb"] = N_REGS[b]
    return out


def to_n(name):
    return {"wn": 1, "rd": N_REGS[name]}


def to_e(name, fn):
    return {"efn": EFN[fn], "ed": E_REGS[name]}


def eset(note, name, **shift):
    emit(note, src=SRC["NONE"], **to_e(name, "SPEC"), **shift)


def max4(note, names, target, comb="MAX", k=0):
    eset(note, "TA", **spec(names[0], y=names[1], comb=comb))
    eset(note, "TB", **spec(names[2], y=names[3], comb=comb))
    eset(note, target, **spec("TA", y="TB", comb=comb, k=k))


def reciprocal(note, target, n_reg):
    # m = v >> (n - 17), truncated, with v <= 0 clamped to 1
    emit(note + " norm", src=SRC["LDACC"], clamp=1, real_only=1, trunc=1,
         **spec(n_reg, k=-17), **to_n("M"))
    # t17 = 2^17 - rnd(m T0 - 1, 17), the -1 from the unit imaginary parts
    emit(note + " t17", **mul("M", None, b_sel="T0"), a_im1=1, real_only=1,
         k=17, accop=ACCOP["K17SUB"], **to_n("T17"))
    # r = min(rnd(T0 t17, 16), 2^17 - 1), the limit being the int18 saturation
    emit(note + " r", **mul("M", "T17"), a_t0=1, real_only=1, k=16, **to_n(target))


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

def build():
    # S1 diagonal scaling
    for p in range(RANK):
        emit(f"S1 s{p}", src=SRC["LDA2"], ra=a2_index(p, p), real_only=1, **to_e(f"S{p}", "SEXP"))
    for p, q in PAIRS:
        emit(f"S1 A{p}{q}", src=SRC["LDA2"], ra=a2_index(p, q), real_only=int(p == q),
             **spec(f"S{p}", y=f"S{q}"), **to_n(f"A{p}{q}"))
    release = len(PROGRAM)
    max4("S1 smax", ["S0", "S1", "S2", "S3"], "SA")
    max4("S1 smin", ["S0", "S1", "S2", "S3"], "SMIN", comb="MIN")

    # S2 factorization. G(i, 0) is conj(A(0, i)), taken straight from A.
    def g_operand(i, j):
        return (f"A0{i}", True) if j == 0 else (f"G{i}{j}", False)

    for k in range(RANK):
        last_dacc = k == 0
        emit(f"S2 dacc{k} load", **mul(f"A{k}{k}", None, b_sel="ONE"), real_only=1, k=-8,
             wacc=1, **(to_e(f"N{k}", "BITLEN") if k == 0 else {}))
        for j in range(k):
            g, conj_g = g_operand(k, j)
            cmode = "CACB" if conj_g else "ACB"
            fields = to_e(f"N{k}", "BITLEN") if j == k - 1 else {}
            emit(f"S2 dacc{k} j{j}", **mul(g, f"L{k}{j}", cmode=cmode), real_only=1,
                 **spec(f"N{j}", mx="CEIL2", k=-5), accop=ACCOP["SUB"], wacc=1, **fields)
        reciprocal(f"S2 pivot{k}", f"R{k}", f"N{k}")
        for i in range(k + 1, RANK):
            if k == 0:
                emit(f"S2 L{i}0", **mul(f"A0{i}", "R0", cmode="CAB"),
                     **spec("N0", mx="FLOOR2", k=5), **to_n(f"L{i}0"))
                continue
            emit(f"S2 gacc{i}{k} load", **mul(f"A{k}{i}", None, cmode="CAB", b_sel="ONE"),
                 k=-8, wacc=1)
            for j in range(k):
                g, conj_g = g_operand(i, j)
                cmode = "CACB" if conj_g else "ACB"
                emit(f"S2 gacc{i}{k} j{j}", **mul(g, f"L{k}{j}", cmode=cmode),
                     **spec(f"N{j}", mx="CEIL2", k=-5), accop=ACCOP["SUB"], wacc=1)
            emit(f"S2 G{i}{k}", src=SRC["LDACC"], k=8, **to_n(f"G{i}{k}"))
            emit(f"S2 L{i}{k}", **mul(f"G{i}{k}", f"R{k}"),
                 **spec(f"N{k}", mx="FLOOR2", k=5), **to_n(f"L{i}{k}"))

    # S3 forward substitution
    for i in range(RANK):
        fields = to_e(f"EU{i}", "MSB16") if i == 0 else {}
        emit(f"S3 uacc{i} load", src=SRC["LDAB"], ra=i, **spec(f"S{i}", y="SA", sub=True, k=-8),
             wacc=1, **fields)
        for k in range(i):
            fields = to_e(f"EU{i}", "MSB16") if k == i - 1 else {}
            emit(f"S3 uacc{i} k{k}", **mul(f"L{i}{k}", f"U{k}"),
                 **spec(f"N{k}", mx="CEIL2", y=f"EU{k}", sub=True, k=3),
                 accop=ACCOP["SUB"], wacc=1, **fields)
        emit(f"S3 um{i}", src=SRC["LDACC"], **spec(f"EU{i}"), **to_n(f"U{i}"))

    # S4 back substitution
    for i in range(RANK):
        eset(f"S4 ev{i}", f"EV{i}", **spec(f"EU{i}", y=f"N{i}", sub=True))
    max4("S4 ebase", ["EV0", "EV1", "EV2", "EV3"], "EB", k=4)
    for i in reversed(range(RANK)):
        last = i == RANK - 1
        fields = {"efn": EFN["MSB16"], "ed": E_REGS[f"EY{i}"], "ww": 1, "wd": W_REGS[f"YV{i}"]} if last else {}
        emit(f"S4 yacc{i} init", **mul(f"U{i}", f"R{i}"), **spec("EB", y=f"EV{i}", sub=True),
             wacc=1, **fields)
        for k in range(i + 1, RANK):
            fields = {"efn": EFN["MSB16"], "ed": E_REGS[f"EY{i}"], "ww": 1, "wd": W_REGS[f"YV{i}"]} \
                if k == RANK - 1 else {}
            emit(f"S4 yacc{i} k{k}", **mul(f"L{k}{i}", f"Y{k}", cmode="CAB"),
                 **spec(f"N{i}", mx="CEIL2", y=f"EY{k}", sub=True, k=3),
                 accop=ACCOP["SUB"], wacc=1, **fields)
        if i > 0:
            emit(f"S4 ym{i}", src=SRC["LDACC"], **spec(f"EY{i}"), **to_n(f"Y{i}"))

    # S5 block normalization and the distortionless scale
    for p in range(RANK):
        emit(f"S5 yv{p}", src=SRC["LDW"], ra=W_REGS[f"YV{p}"], **spec(f"S{p}", y="SMIN", sub=True),
             ww=1, wd=W_REGS[f"YV{p}"], **to_e(f"MY{p}", "MSB16"))
    max4("S5 sy", ["MY0", "MY1", "MY2", "MY3"], "SY")
    for p in range(RANK):
        emit(f"S5 yb{p}", src=SRC["LDW"], ra=W_REGS[f"YV{p}"], **spec("SY"), **to_n(f"YB{p}"))
    for p in range(RANK):
        emit(f"S5 ab{p} msb", src=SRC["LDAB"], ra=p, **to_e(f"MA{p}", "MSB16"))
    max4("S5 sab", ["MA0", "MA1", "MA2", "MA3"], "SAB")
    for p in range(RANK):
        emit(f"S5 abn{p}", src=SRC["LDAB"], ra=p, **spec("SAB"), **to_n(f"ABN{p}"))
    for p in range(RANK):
        fields = to_e("NQ", "BITLEN") if p == RANK - 1 else {}
        emit(f"S5 q{p}", **mul(f"YB{p}", f"ABN{p}", cmode="ACB"), real_only=1,
             accop=ACCOP["LOAD" if p == 0 else "ADD"], wacc=1, **fields)
    reciprocal("S5 scale", "RQ", "NQ")

    # S6 beamspace weights, exported to the back-mapping
    for p in range(RANK):
        emit(f"S6 wb{p}", **mul(f"YB{p}", "RQ"), **spec("NQ", y="SAB", k=-13),
             export_wb=1, **to_n(f"WB{p}"))
    return release


# ----------------------------------------------------------------------------
# Reciprocal table
# ----------------------------------------------------------------------------

def recip_table(idx):
    den = 65536 + 256 * idx + 128
    num = 1 << 33
    return (2 * num + den) // (2 * den)


def rnd(v, s):
    if s == 0:
        return v
    if s < 0:
        return v << -s
    return (v + (1 << (s - 1))) >> s


def check_reciprocal():
    """The RTL forms t17 as 2^17 - rnd(m T0 - 1, 17) and clamps r by int18
    saturation, so check both forms and the operand ranges for every m."""
    for m in range(1 << 16, 1 << 17):
        t0 = recip_table((m >> 8) & 255)
        t17 = rnd((1 << 34) - m * t0, 17)
        if t17 != (1 << 17) - rnd(m * t0 - 1, 17):
            return f"t17 differs at m = {m}"
        if not 0 <= t17 < (1 << 17) or not 0 < t0 < (1 << 17):
            return f"operand out of 17 bits at m = {m}"
        r = rnd(t0 * t17, 16)
        if r < 0:
            return f"negative r at m = {m}"
    return None


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def field_value(name, value):
    width = next(w for n, w, _ in FIELDS if n == name)
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'d{value}"


def write_package(path, release):
    lines = [
        "// ============================================================================",
        "// solve_pkg.sv",
        "// Solve microprogram and tables, generated by gen_program.py",
        "// ============================================================================",
        "",
        "package solve_pkg;",
        "",
        f"    localparam int PROGRAM_LENGTH = {len(PROGRAM)};",
        f"    localparam int A2_RELEASE     = {release};",
        "",
        "    // Every engine decodes only the fields of its own stage",
        "    // verilator lint_off UNUSEDPARAM",
    ]
    for group, table in (("SRC", SRC), ("BSEL", BSEL), ("CMODE", CMODE), ("TERM", TERM),
                         ("COMB", COMB), ("ACC", ACCOP), ("EFN", EFN)):
        width_of = {"SRC": 3, "EFN": 3}.get(group, 2)
        for name, value in table.items():
            lines.append(f"    localparam logic [{width_of - 1}:0] {group}_{name:<7} = {width_of}'d{value};")
        lines.append("")
    lines.append("    // verilator lint_on UNUSEDPARAM")
    lines.append("")
    lines.append("    typedef struct packed {")
    for name, w, signed in FIELDS:
        kind = "logic signed" if signed else "logic"
        rng = f"[{w - 1}:0] " if w > 1 else ""
        lines.append(f"        {kind} {rng}{name};")
    lines.append("    } instr_t;")
    lines.append("")
    lines.append("    function automatic instr_t program_word(input logic [6:0] pc);")
    lines.append("        instr_t w;")
    lines.append("        w = '0;")
    lines.append("        case (pc)")
    for n, ins in enumerate(PROGRAM):
        parts = [f"w.{name} = {field_value(name, ins.f[name])};"
                 for name, _, _ in FIELDS if ins.f[name] != 0]
        lines.append(f"            // {ins.note}")
        lines.append(f"            7'd{n}: begin " + " ".join(parts) + " end")
    lines.append("            default: w = '0;")
    lines.append("        endcase")
    lines.append("        return w;")
    lines.append("    endfunction")
    lines.append("")
    lines.append("    function automatic logic [16:0] recip_table(input logic [7:0] idx);")
    lines.append("        case (idx)")
    for idx in range(256):
        lines.append(f"            8'd{idx}: return 17'd{recip_table(idx)};")
    lines.append("            default: return 17'd0;")
    lines.append("        endcase")
    lines.append("    endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_header(path, release):
    lines = [
        "// ============================================================================",
        "// solve_registers.h",
        "// Solve register map, generated by gen_program.py",
        "// ============================================================================",
        "#pragma once",
        "",
        f"constexpr int kProgramLength = {len(PROGRAM)};",
        f"constexpr int kA2Release = {release};",
        "",
    ]
    for prefix, table in (("kN", N_REGS), ("kE", E_REGS), ("kW", W_REGS)):
        for name, value in sorted(table.items(), key=lambda item: item[1]):
            lines.append(f"constexpr int {prefix}{name} = {value};")
        lines.append("")
    for prefix, table in (("kN", N_REGS), ("kE", E_REGS), ("kW", W_REGS)):
        names = [""] * 64
        for name, value in table.items():
            names[value] = name
        lines.append(f"constexpr const char *{prefix}Names[64] = {{")
        for row in range(0, 64, 8):
            lines.append("    " + " ".join(f'"{n}",' for n in names[row:row + 8]))
        lines.append("};")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--list", action="store_true", help="print the program")
    parser.add_argument("--package", default=PROGRAM_OUTPUT, help="package file that --check compares")
    args = parser.parse_args()

    problem = check_reciprocal()
    if problem:
        print(f"gen_program: reciprocal check failed, {problem}")
        return 1
    release = build()
    if max(N_REGS.values()) > 63 or max(E_REGS.values()) > 63 or len(PROGRAM) > 127:
        print("gen_program: register map or program too large")
        return 1
    if args.list:
        for n, ins in enumerate(PROGRAM):
            print(f"{n:3d} {ins.note}")
    if args.check:
        import tempfile, filecmp, os
        with tempfile.TemporaryDirectory() as tmp:
            write_package(os.path.join(tmp, "pkg.sv"), release)
            write_header(os.path.join(tmp, "reg.h"), release)
            for made, kept in ((os.path.join(tmp, "pkg.sv"), args.package),
                               (os.path.join(tmp, "reg.h"), HEADER_OUTPUT)):
                if not filecmp.cmp(made, kept, shallow=False):
                    print(f"gen_program: {kept} is out of date")
                    return 1
        print(f"gen_program: {len(PROGRAM)} instructions, files up to date")
        return 0
    write_package(PROGRAM_OUTPUT, release)
    write_header(HEADER_OUTPUT, release)
    print(f"gen_program: {len(PROGRAM)} instructions, A2 released at {release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
