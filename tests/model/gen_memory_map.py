#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

BANK = "0000111000011110001110001111000111000110001110001111"

# TONES
DATA52 = [t for t in range(-28, 29) if t not in (0, -21, -7, 7, 21)]
LEGACY = range(2, 50)


def position_of(tone):
    return tone + 28 if tone < 0 else tone + 27


def interleave48(bit):
    return 3 * (bit % 16) + bit // 16 + 2


def interleave52(bit):
    return 4 * (bit % 13) + bit // 13


TONES48 = [interleave48(k) for k in range(48)]
TONES52 = [interleave52(k) for k in range(52)]
BIT48 = {tone: k for k, tone in enumerate(TONES48)}
BIT52 = {tone: k for k, tone in enumerate(TONES52)}

# SOFT-BIT ADDRESSES
BANK_OF = [int(c) for c in BANK]
RANK = [sum(1 for other in range(d) if BANK[other] == BANK[d]) for d in range(52)]
IMAG_RANK = [sum(1 for other in range(2, d) if BANK[other] == BANK[d]) if d in LEGACY else None
             for d in range(52)]


def real_word(symbol, d):
    return BANK_OF[d], 26 * (symbol % 3) + RANK[d]


def imag_word(symbol, d):
    return 1 - BANK_OF[d], 78 + 24 * (symbol - 3) + IMAG_RANK[d]


# CHECKS
def faults():
    found = []
    if len(BANK) != 52 or set(BANK) - set("01"):
        return ["the bank table is not 52 characters of 0 and 1"]
    for name, tones in (("48-tone", TONES48), ("52-tone", TONES52)):
        if sorted(tones) != (list(LEGACY) if name == "48-tone" else list(range(52))):
            found.append("%s interleaver does not cover its tones once each" % name)
        for step in range(len(tones) // 2):
            if BANK[tones[2 * step]] == BANK[tones[2 * step + 1]]:
                found.append("%s interleaver: both coded bits of step %d in bank %s"
                             % (name, step, BANK[tones[2 * step]]))
    if BANK.count("0") != 26:
        found.append("%d of the 52 tones in bank 0, not 26" % BANK.count("0"))
    legacy_zero = sum(1 for d in LEGACY if BANK[d] == "0")
    if legacy_zero != 24:
        found.append("%d of the 48 legacy data tones in bank 0, not 24" % legacy_zero)

    owners = {}
    for symbol in range(2, 7):
        for d in range(52):
            owners.setdefault(real_word(symbol, d), set()).add(("real", symbol % 3, d))
    for symbol in (3, 4):
        for d in LEGACY:
            owners.setdefault(imag_word(symbol, d), set()).add(("imag", symbol - 3, d))
    for (bank, address), users in sorted(owners.items()):
        if len(users) != 1:
            found.append("bank %d address %d is shared by %s" % (bank, address, sorted(users)))
        if not 0 <= address < 126:
            found.append("bank %d address %d outside 0..125" % (bank, address))
    for bank in (0, 1):
        used = sum(1 for b, _ in owners if b == bank)
        if used != 126:
            found.append("bank %d uses %d words, not 126" % (bank, used))

    for path in ("rtl/pfc_softbit_store.v", "tests/model/pfc_model.py"):
        with open(os.path.join(ROOT, path)) as source:
            tables = re.findall(r'"([01]{52})"', source.read())
        if tables != [BANK]:
            found.append("%s does not hold this bank table" % path)
    return found


# TABLES
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def estimate_rows():
    rows = []
    for k in (0, 1, 2, 3, 4, 5, 6, 7, 52, 53, 54, 55, 56, 57, 894, 895):
        word = k // 2
        rows.append([k, k // 56, k % 56, word, word % 2, word // 2, "[63:32]" if k % 2 else "[31:0]",
                     k // 4, "[%d:%d]" % (32 * (k % 4) + 31, 32 * (k % 4))])
    return rows


def tone_rows():
    rows = []
    for d, tone in enumerate(DATA52):
        legacy = d in LEGACY
        real = ", ".join(str(real_word(symbol, d)[1]) for symbol in (3, 4, 2))
        imag = ", ".join(str(imag_word(symbol, d)[1]) for symbol in (3, 4)) if legacy else "-"
        rows.append([d, "%+d" % tone, position_of(tone), d - 2 if legacy else "-", BIT52[d],
                     BIT48[d] if legacy else "-", BANK_OF[d], real,
                     1 - BANK_OF[d] if legacy else "-", imag])
    return rows


def first_word_rows():
    names = {}
    for symbol, slot in ((3, 0), (4, 1), (2, 2)):
        for d in range(52):
            bank, address = real_word(symbol, d)
            names[bank, address] = "real r = %d, d = %d" % (slot, d)
    for symbol in (3, 4):
        for d in LEGACY:
            bank, address = imag_word(symbol, d)
            names[bank, address] = "imag q = %d, d = %d" % (symbol - 3, d)
    rows = []
    for address in (0, 1, 2, 3, 4, 5, 26, 52, 78, 79, 80, 102, 125):
        rows.append([address, names[0, address], names[1, address]])
    return rows


def main():
    found = faults()
    if found:
        for fault in found:
            print("FAIL " + fault, file=sys.stderr)
        sys.exit(1)

    print(simple_table(["k", "s", "j", "p", "bank", "row", "half", "withdrawn row", "withdrawn bits"],
                       estimate_rows()))
    print()
    print(simple_table(["d", "tone", "j", "e", "52-tone bit", "48-tone bit", "real bank",
                        "real address (r = 0, 1, 2)", "imag bank", "imag address (q = 0, 1)"], tone_rows()))
    print()
    print(simple_table(["address", "bank 0", "bank 1"], first_word_rows()))


if __name__ == "__main__":
    main()
