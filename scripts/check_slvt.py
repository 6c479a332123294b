# SLVT share of one level's own cells, from its gate-level netlist
#   python3 scripts/check_slvt.py NETLIST TOP [--block NAME ...]
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w*|TAPCELL\w*)_ASAP7_75t_(SL|L|R|SRAM)$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(", re.S)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(body):
    # Split on semicolons outside escaped names, which end at white space
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        raise NetlistError(f"text after the last statement: {''.join(current).strip()[:60]}")


def read_modules(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name = found.group(1).lstrip("\\")
        body = found.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"module {name} has no port list")
        instances = Counter()
        for statement in statements(body[header_end + 1:]):
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise NetlistError(f"module {name}: cannot read '{statement[:80]}'")
            instances[match.group(1).lstrip("\\")] += 1
        modules[name] = instances
    leftover = re.sub(r"\bmodule\s+.*?\bendmodule\b", "", text, flags=re.S).strip()
    if leftover and not re.fullmatch(r"(`\w+[^\n]*\s*)*", leftover):
        raise NetlistError(f"text outside any module: {leftover[:60]}")
    return modules


def count_cells(modules, top, blocks):
    # Kit cells by type under top, through its own submodules; hardened blocks apart
    cells = Counter()
    skipped = Counter()
    unknown = set()

    def walk(name, factor, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        for child, count in modules[name].items():
            if FLAVOR.search(child):
                cells[child] += factor * count
            elif child in blocks:
                skipped[child] += factor * count
            elif child in modules:
                walk(child, factor * count, trail | {name})
            else:
                unknown.add(child)

    walk(top, 1, frozenset())
    if unknown:
        raise NetlistError(f"instances of undefined modules that are neither kit cells nor named blocks: {sorted(unknown)[:5]}")
    return cells, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("top")
    parser.add_argument("--block", action="append", default=[], help="hardened block counted at its own level")
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        raise SystemExit(f"slvt {arguments.top}: FAIL, no netlist {arguments.netlist}")
    try:
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        cells, skipped = count_cells(modules, arguments.top, set(arguments.block))
    except NetlistError as error:
        raise SystemExit(f"slvt {arguments.top}: FAIL, {arguments.netlist}: {error}")

    # Shares of the cells with a function; fill, decap and taps are left out
    flavors = Counter()
    physical = 0
    for cell, count in cells.items():
        if PHYSICAL_ONLY.match(cell):
            physical += count
        else:
            flavors[FLAVOR.search(cell).group(1)] += count
    total = sum(flavors.values())
    if total == 0:
        raise SystemExit(f"slvt {arguments.top}: FAIL, no kit cells in {arguments.netlist}")
    share = 100.0 * flavors["SL"] / total
    print(f"netlist  {arguments.netlist}")
    print(f"cells    {total} with a function: SLVT {flavors['SL']}, LVT {flavors['L']}, RVT {flavors['R']}"
          + (f", SRAM {flavors['SRAM']}" if flavors["SRAM"] else "")
          + f"; {physical} fill, decap and tap cells left out")
    for block, count in sorted(skipped.items()):
        print(f"blocks   {count} instances of {block}, counted at their own level")
    print(f"FIGURE {arguments.top}_slvt_pct {share:.2f}")
    passed = share <= LIMIT_PCT
    print(f"slvt {arguments.top}: {'PASS' if passed else 'FAIL'}, {share:.2f}% of cells are SLVT (at most {LIMIT_PCT:g}%)")
    sys.exit(0 if passed else 1)


main()
