#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# the kit has no sram view at -40 C, so the fast cells pair with the -55 C macros
SRAM_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}

MACROS = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

REMOVED = [
    "sg13g2_ebufn_*",
    "sg13g2_einvn_*",
    "sg13g2_dlhq_1",
    "sg13g2_dlhr_1",
    "sg13g2_dlhrq_1",
    "sg13g2_dllr_1",
    "sg13g2_dllrq_1",
    "sg13g2_nand4_1",
    "sg13g2_nor4_*",
    "sg13g2_and4_*",
    "sg13g2_or4_*",
    "sg13g2_mux4_1",
]

KEPT = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold"]

# decap cells stay in the views but are not approved for the netlist, where fill is sg13g2_fill_* only
UNAPPROVED = ["sg13g2_decap_*"]

DONT_USE = ["sg13g2_sighold", "sg13g2_buf_16", "sg13g2_inv_16"]
DONT_USE_CTS = ["sg13g2_sighold"]


class KitError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# liberty reading

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){};:,])
  | (?P<word>[^ \t\r\n(){};:,"\\]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise KitError(f"{path}:{line}: cannot read Liberty text")
        kind = found.lastgroup
        value = found.group()
        if kind not in ("space", "comment"):
            if kind == "string":
                value = value[1:-1]
            yield kind, value, found.start(), found.end(), line
        line += value.count("\n") if kind != "string" else found.group().count("\n")
        position = found.end()


class Group:
    def __init__(self, kind, args, start, line):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    tokens = list(liberty_tokens(text, path))
    root = Group("root", [], 0, 1)
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, start, end, line = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise KitError(f"{path}:{line}: unbalanced '}}'")
            stack[-1].end = end
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind not in ("word", "string"):
            raise KitError(f"{path}:{line}: unexpected '{value}'")
        name = value
        index += 1
        if index >= len(tokens):
            raise KitError(f"{path}:{line}: file ends after '{name}'")
        kind, value, _, _, _ = tokens[index]
        if value == ":":
            index += 1
            parts = []
            while index < len(tokens) and tokens[index][1] not in (";", "}") and tokens[index][4] == line:
                parts.append(tokens[index][1])
                index += 1
            stack[-1].attributes.setdefault(name, []).append(" ".join(parts))
            continue
        if value != "(":
            raise KitError(f"{path}:{line}: expected ':' or '(' after '{name}'")
        index += 1
        args = []
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][1] != ",":
                args.append(tokens[index][1])
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][1] == "{":
            group = Group(name, args, start, line)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(" ".join(args))
    if len(stack) != 1:
        raise KitError(f"{path}: group '{stack[-1].kind}' from line {stack[-1].line} is never closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def liberty_cells(library):
    return {group.args[0]: group for group in library.children("cell")}


def has_group(group, kind):
    return any(child.kind == kind or has_group(child, kind) for child in group.groups)


def has_attribute(group, name):
    return name in group.attributes or any(has_attribute(child, name) for child in group.groups)


def cut_spans(text, spans):
    pieces = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        line_end = text.find("\n", end)
        if line_end >= 0 and text[end:line_end].strip() == "":
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def removal_targets(names, view):
    targets = set()
    for pattern in REMOVED:
        found = fnmatch.filter(names, pattern)
        if not found:
            raise KitError(f"{view}: no cell matches {pattern}, which must be removed")
        targets.update(found)
    for name in KEPT:
        if name not in names:
            raise KitError(f"{view}: {name} must stay in the views but is not in the kit")
        if name in targets:
            raise KitError(f"{view}: {name} must stay in the views but a removal pattern matches it")
    return targets


def reduce_liberty(source, target):
    text = source.read_text()
    cells = liberty_cells(parse_liberty(text, source))
    removed = removal_targets(set(cells), source.name)
    target.write_text(cut_spans(text, [(cells[name].start, cells[name].end) for name in removed]))

    # read back what was written
    kept = liberty_cells(parse_liberty(target.read_text(), target))
    survivors = sorted(name for name in kept if matches(name, REMOVED))
    if survivors:
        raise KitError(f"{target}: removed cells survive: {' '.join(survivors)}")
    if set(kept) != set(cells) - removed:
        raise KitError(f"{target}: the reduced view lost cells that were not to be removed")
    for name, cell in kept.items():
        clock_gate = "clock_gating_integrated_cell" in cell.attributes
        if has_group(cell, "latch") and not clock_gate:
            raise KitError(f"{target}: {name} is a latch and is not on the removal list")
        if has_attribute(cell, "three_state"):
            raise KitError(f"{target}: {name} has a tri-state output and is not on the removal list")
    return sorted(kept), sorted(removed)


# lef reading

MACRO_START = re.compile(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$", re.MULTILINE)


def lef_macros(text, path):
    macros = {}
    for found in MACRO_START.finditer(text):
        name = found.group(1)
        ending = re.compile(r"^[ \t]*END[ \t]+" + re.escape(name) + r"[ \t]*$", re.MULTILINE).search(text, found.end())
        if not ending:
            raise KitError(f"{path}: MACRO {name} has no END {name}")
        if name in macros:
            raise KitError(f"{path}: MACRO {name} is defined twice")
        macros[name] = (found.start(), ending.end())
    if not re.search(r"^[ \t]*END[ \t]+LIBRARY\b", text, re.MULTILINE):
        raise KitError(f"{path}: no END LIBRARY")
    return macros


def reduce_lef(source, target):
    text = source.read_text()
    macros = lef_macros(text, source)
    removed = removal_targets(set(macros), source.name)
    target.write_text(cut_spans(text, [macros[name] for name in removed]))

    kept = lef_macros(target.read_text(), target)
    survivors = sorted(name for name in kept if matches(name, REMOVED))
    if survivors:
        raise KitError(f"{target}: removed cells survive: {' '.join(survivors)}")
    if set(kept) != set(macros) - removed:
        raise KitError(f"{target}: the reduced view lost cells that were not to be removed")
    return sorted(kept), sorted(removed)


# sram views

def copy_sram_views(kit, lef_folder, lib_folder):
    sram = kit / "libs.ref" / "sg13g2_sram"
    copies = {"lef": [], **{corner: [] for corner in CORNERS}}
    for macro in MACROS:
        source = sram / "lef" / f"{macro}.lef"
        if macro not in lef_macros(read(source), source):
            raise KitError(f"{source}: no MACRO {macro}")
        copies["lef"].append(copy(source, lef_folder))
        for corner in CORNERS:
            source = sram / "lib" / f"{macro}_{SRAM_CORNERS[corner]}.lib"
            if macro not in liberty_cells(parse_liberty(read(source), source)):
                raise KitError(f"{source}: no cell {macro}")
            copies[corner].append(copy(source, lib_folder))
    return copies


def read(path):
    if not path.is_file():
        raise KitError(f"{path}: missing from the kit")
    return path.read_text()


def copy(source, folder):
    target = folder / source.name
    shutil.copyfile(source, target)
    return target


def write_list(path, names):
    path.write_text("".join(f"{name}\n" for name in names))


def write_views(path, entries):
    lines = []
    for name, files in entries:
        lines.append(f"export {name} = " + " \\\n    ".join(str(item) for item in files) + "\n")
    path.write_text("".join(lines))


def build(output):
    if "PDK_ROOT" not in os.environ:
        raise KitError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    cells = kit / "libs.ref" / "sg13g2_stdcell"
    output = Path(os.path.abspath(output))
    lef_folder = output / "lef"
    lib_folder = output / "lib"
    lef_folder.mkdir(parents=True, exist_ok=True)
    lib_folder.mkdir(parents=True, exist_ok=True)

    # a failed run must leave no list behind for the flow to pick up
    for name in ("approved_cells.txt", "dont_use.txt", "dont_use_cts.txt", "views.mk"):
        (output / name).unlink(missing_ok=True)

    views = {}
    removed = {}
    for corner in CORNERS:
        source = cells / "lib" / f"sg13g2_stdcell_{corner}.lib"
        read(source)
        views[corner], removed[corner] = reduce_liberty(source, lib_folder / source.name)

    source = cells / "lef" / "sg13g2_stdcell.lef"
    read(source)
    views["lef"], removed["lef"] = reduce_lef(source, lef_folder / source.name)
    technology = cells / "lef" / "sg13g2_tech.lef"
    read(technology)
    copy(technology, lef_folder)

    reference = views[CORNERS[0]]
    for view, names in views.items():
        if names != reference:
            difference = sorted(set(names) ^ set(reference))
            raise KitError(f"the {view} view and the {CORNERS[0]} view hold different cells: {' '.join(difference)}")
    for name in DONT_USE + DONT_USE_CTS:
        if name not in reference:
            raise KitError(f"{name} is on a dont-use list but not in the reduced views")

    approved = [name for name in reference if not matches(name, UNAPPROVED)]
    write_list(output / "approved_cells.txt", approved)
    write_list(output / "dont_use.txt", DONT_USE)
    write_list(output / "dont_use_cts.txt", DONT_USE_CTS)

    sram = copy_sram_views(kit, lef_folder, lib_folder)
    write_views(output / "views.mk", [
        ("TECH_LEF", [lef_folder / technology.name]),
        ("SC_LEF", [lef_folder / "sg13g2_stdcell.lef"]),
        ("ADDITIONAL_LEFS", sram["lef"]),
        ("SLOW_LIB_FILES", [lib_folder / "sg13g2_stdcell_slow_1p08V_125C.lib"] + sram["slow_1p08V_125C"]),
        ("TYP_LIB_FILES", [lib_folder / "sg13g2_stdcell_typ_1p20V_25C.lib"] + sram["typ_1p20V_25C"]),
        ("FAST_LIB_FILES", [lib_folder / "sg13g2_stdcell_fast_1p32V_m40C.lib"] + sram["fast_1p32V_m40C"]),
        ("ADDITIONAL_GDS", [kit / "libs.ref" / "sg13g2_sram" / "gds" / f"{macro}.gds" for macro in MACROS]),
        ("DONT_USE_CELLS", DONT_USE),
        ("CTS_DONT_USE_CELLS", DONT_USE_CTS),
        ("FILL_CELLS", sorted(name for name in reference if fnmatch.fnmatchcase(name, "sg13g2_fill_*"))),
    ])

    print(f"cell_list: {len(reference)} cells in each view, {len(approved)} approved, "
          f"{len(removed['lef'])} removed: {' '.join(removed['lef'])}")
    print(f"cell_list: views in {output}")


def main():
    parser = argparse.ArgumentParser(description="Build the reduced IHP SG13G2 views of the approved cell list.")
    parser.add_argument("output", type=Path, help="folder for the views and lists (build/kit)")
    arguments = parser.parse_args()
    try:
        build(arguments.output)
    except (KitError, OSError) as error:
        print(f"cell_list: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
