#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tables.py: constant tables and their SystemVerilog package
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT_DIR = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT_DIR / "rtl" / "nwl_tables_pkg.sv"

ZC_ROOTS = (25, 29, 34)
GOLD_NC = 1600
GOLD_FIRST = GOLD_NC + 2 * 104
GOLD_LENGTH = 24


def round_half_away(value):
    # Exact halves (2047 cos(pi/3)) come out of floating point a little off
    # either way, so they are snapped and rounded away from zero.
    magnitude = abs(value)
    whole = math.floor(magnitude)
    if abs(magnitude - whole - 0.5) < 1e-6:
        rounded = whole + 1
    else:
        rounded = math.floor(magnitude + 0.5)
    return int(rounded) * (1 if value >= 0 else -1)


# ----------------------------------------------------------------------------
# PSS: Zadoff-Chu sequences and the quantized time-domain reference
# ----------------------------------------------------------------------------

def zadoff_chu(root):
    u = ZC_ROOTS[root]
    n = np.arange(62)
    exponent = np.where(n < 31, n * (n + 1), (n + 1) * (n + 2))
    return -np.pi * ((u * exponent) % 126) / 63.0


def zc_table(root):
    angle = zadoff_chu(root)
    re = [round_half_away(2047 * math.cos(a)) for a in angle]
    im = [round_half_away(2047 * math.sin(a)) for a in angle]
    return re, im


def pss_bin(n):
    # d_u(0..30) on subcarriers -31..-1, d_u(31..61) on +1..+31
    return n - 31 if n < 31 else n - 30


def pss_time_signal(root):
    spectrum = np.zeros(128, dtype=complex)
    for n, a in enumerate(zadoff_chu(root)):
        spectrum[pss_bin(n) % 128] = np.exp(1j * a)
    return np.fft.ifft(spectrum) * 128


def pss_reference(root):
    signal = pss_time_signal(root)
    q_re = np.where(signal.real >= 0, 1, -1)
    q_im = np.where(signal.imag >= 0, 1, -1)
    return q_re.astype(np.int64), q_im.astype(np.int64)


def pss_margin():
    return min(np.min(np.abs(np.concatenate([s.real, s.imag])))
               for s in (pss_time_signal(r) for r in range(3)))


# ----------------------------------------------------------------------------
# Trigonometric tables
# ----------------------------------------------------------------------------

def cos_table():
    return [round_half_away(2047 * math.cos(2 * math.pi * i / 1024)) for i in range(1024)]


def sin_table():
    return [round_half_away(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(1024)]


def twiddle_re():
    return [round_half_away(16384 * math.cos(2 * math.pi * e / 256)) for e in range(256)]


def twiddle_im():
    return [round_half_away(-16384 * math.sin(2 * math.pi * e / 256)) for e in range(256)]


def cordic_atan():
    return [round_half_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


# ----------------------------------------------------------------------------
# SSS m-sequences and the (m0, m1) table
# ----------------------------------------------------------------------------

def m_sequence(taps):
    x = [0, 0, 0, 0, 1]
    for i in range(26):
        x.append(sum(x[i + t] for t in taps) % 2)
    return x


SSS_S_BITS = m_sequence((2, 0))
SSS_C_BITS = m_sequence((3, 0))
SSS_Z_BITS = m_sequence((4, 2, 1, 0))


def sss_m_pair(n_id_1):
    q_prime = n_id_1 // 30
    q = (n_id_1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = n_id_1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss_nid1_table():
    table = [[0xFF] * 31 for _ in range(31)]
    for n_id_1 in range(168):
        m0, m1 = sss_m_pair(n_id_1)
        table[m0][m1] = n_id_1
    return table


# ----------------------------------------------------------------------------
# Gold sequence for the CRS scrambling
# ----------------------------------------------------------------------------

def gold_x1(length):
    x = [1] + [0] * 30
    for n in range(length - 31):
        x.append((x[n + 3] + x[n]) % 2)
    return x


def gold_x2(c_init, length):
    x = [(c_init >> i) & 1 for i in range(31)]
    for n in range(length - 31):
        x.append((x[n + 3] + x[n + 2] + x[n + 1] + x[n]) % 2)
    return x


def gold_sequence(c_init, count, first=0):
    x1 = gold_x1(GOLD_NC + first + count)
    x2 = gold_x2(c_init, GOLD_NC + first + count)
    return [x1[GOLD_NC + n] ^ x2[GOLD_NC + n] for n in range(first, first + count)]


def gold_x1_bits():
    x1 = gold_x1(GOLD_FIRST + GOLD_LENGTH)
    return x1[GOLD_FIRST:GOLD_FIRST + GOLD_LENGTH]


def gold_x2_rows():
    rows = [0] * GOLD_LENGTH
    for j in range(31):
        x2 = gold_x2(1 << j, GOLD_FIRST + GOLD_LENGTH)
        for i in range(GOLD_LENGTH):
            rows[i] |= x2[GOLD_FIRST + i] << j
    return rows


# ----------------------------------------------------------------------------
# Package writer
# ----------------------------------------------------------------------------

def bits_value(bits):
    return sum(b << i for i, b in enumerate(bits))


def signed_literal(width, value):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def format_list(items, per_line, indent):
    lines = []
    for start in range(0, len(items), per_line):
        lines.append(indent + ", ".join(items[start:start + per_line]))
    return ",\n".join(lines)


def array_1d(declaration, items, per_line):
    return f"  localparam {declaration} = '{{\n{format_list(items, per_line, '    ')}\n  }};\n"


def array_2d(declaration, rows, per_line):
    blocks = ["    '{\n" + format_list(row, per_line, "      ") + "\n    }" for row in rows]
    return f"  localparam {declaration} = '{{\n" + ",\n".join(blocks) + "\n  };\n"


def section(title):
    rule = "  // " + "-" * 72
    return f"\n{rule}\n  // {title}\n{rule}\n\n"


def generate_package():
    text = []
    rule = "// " + "-" * 76
    text.append(f"{rule}\n// nwl_tables_pkg.sv: constant tables, generated by model/tables.py\n{rule}\n\n")
    text.append("package nwl_tables_pkg;\n\n")
    text.append("  // Every unit uses only some of the tables.\n")
    text.append("  /* verilator lint_off UNUSEDPARAM */\n")

    text.append(section("PSS reference signs, bit n set for -1"))
    q_re = []
    q_im = []
    for root in range(3):
        re, im = pss_reference(root)
        q_re.append(f"128'h{bits_value([int(v < 0) for v in re]):032x}")
        q_im.append(f"128'h{bits_value([int(v < 0) for v in im]):032x}")
    text.append(array_1d("logic [127:0] PSS_QRE [3]", q_re, 1))
    text.append(array_1d("logic [127:0] PSS_QIM [3]", q_im, 1))

    text.append(section("NCO sine and cosine, 2047 full scale"))
    text.append(array_1d("logic signed [11:0] COS_TABLE [1024]",
                         [signed_literal(12, v) for v in cos_table()], 8))
    text.append(array_1d("logic signed [11:0] SIN_TABLE [1024]",
                         [signed_literal(12, v) for v in sin_table()], 8))

    text.append(section("FFT twiddles, 16384 full scale"))
    text.append(array_1d("logic signed [15:0] TWIDDLE_RE [256]",
                         [signed_literal(16, v) for v in twiddle_re()], 8))
    text.append(array_1d("logic signed [15:0] TWIDDLE_IM [256]",
                         [signed_literal(16, v) for v in twiddle_im()], 8))

    text.append(section("CORDIC arctangents, 2^16 per turn"))
    text.append(array_1d("logic signed [15:0] CORDIC_ATAN [16]",
                         [signed_literal(16, v) for v in cordic_atan()], 8))

    text.append(section("Zadoff-Chu sequences d_u(n), 2047 full scale"))
    zc = [zc_table(root) for root in range(3)]
    text.append(array_2d("logic signed [11:0] ZC_RE [3][62]",
                         [[signed_literal(12, v) for v in re] for re, _ in zc], 8))
    text.append(array_2d("logic signed [11:0] ZC_IM [3][62]",
                         [[signed_literal(12, v) for v in im] for _, im in zc], 8))

    text.append(section("SSS m-sequences x(i), bit i"))
    text.append(f"  localparam logic [30:0] SSS_S = 31'h{bits_value(SSS_S_BITS):08x};\n")
    text.append(f"  localparam logic [30:0] SSS_C = 31'h{bits_value(SSS_C_BITS):08x};\n")
    text.append(f"  localparam logic [30:0] SSS_Z = 31'h{bits_value(SSS_Z_BITS):08x};\n")

    text.append(section("N_ID_1 by (m0, m1), 8'hFF outside the table"))
    text.append(array_2d("logic [7:0] SSS_NID1 [31][31]",
                         [[f"8'h{v:02x}" for v in row] for row in sss_nid1_table()], 16))

    text.append(section("Gold sequence state at n = 1808, bit i for n + i"))
    text.append(f"  localparam logic [23:0] GOLD_X1 = 24'h{bits_value(gold_x1_bits()):06x};\n\n")
    text.append(array_1d("logic [30:0] GOLD_X2_ROWS [24]",
                         [f"31'h{v:08x}" for v in gold_x2_rows()], 4))

    text.append("\n  /* verilator lint_on UNUSEDPARAM */\n\nendpackage\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write or check rtl/nwl_tables_pkg.sv.")
    parser.add_argument("--check", action="store_true",
                        help="compare the package on disk with the generated text")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    args = parser.parse_args()

    text = generate_package()
    if args.check:
        if not args.output.exists():
            print(f"tables: {args.output} is missing", file=sys.stderr)
            return 1
        if args.output.read_text() != text:
            print(f"tables: {args.output} differs from the generated package", file=sys.stderr)
            return 1
        print(f"tables: {args.output} is up to date")
        return 0

    args.output.write_text(text)
    print(f"tables: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
