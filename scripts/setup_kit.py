#!/usr/bin/env python3
# ==============================================================================
# setup_kit.py
# ASAP7 run-time kit cut at M7
# ==============================================================================

import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SOURCE = FLOW_HOME / "platforms" / "asap7"
TARGET = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit/asap7")
STAMP = TARGET.parent / (TARGET.name + ".sha256")
TOP_LAYER = "M7"

# The DRC deck stays the installed one, so it is not copied. The LibreLane
# setup is not used by this flow.
SKIPPED = {"drc", "openlane"}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"


# ------------------------------------------------------------------------------
# Input hash
# ------------------------------------------------------------------------------

def input_files():
    for path in sorted(SOURCE.rglob("*")):
        relative = path.relative_to(SOURCE)
        if relative.parts[0] in SKIPPED or not path.is_file():
            continue
        yield relative, path


def input_hash():
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for relative, path in input_files():
        digest.update(str(relative).encode())
        digest.update(b"\0")
        with path.open("rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")


def lef_blocks(text):
    """Split a LEF into (kind, name, lines) blocks and loose lines."""
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            blocks.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        stop = index
        while not end.match(lines[stop]):
            stop += 1
        blocks.append((kind, name, lines[index:stop + 1]))
        index = stop + 1
    return blocks


def removed_layers(blocks):
    """Routing and cut layers that follow the top layer in the stack."""
    names = []
    above = False
    for kind, name, lines in blocks:
        if kind != "LAYER":
            continue
        layer_type = re.search(r"^\s*TYPE\s+(\w+)", "".join(lines), re.M)
        if layer_type and layer_type.group(1) in ("ROUTING", "CUT") and above:
            names.append(name)
        if name == TOP_LAYER:
            above = True
    return set(names)


def reduce_tech_lef(path):
    blocks = lef_blocks(path.read_text())
    removed = removed_layers(blocks)
    kept = []
    via_names = set()
    for kind, name, lines in blocks:
        body = "".join(lines)
        used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        if kind == "LAYER" and name in removed:
            continue
        if kind in ("VIA", "VIARULE") and used & removed:
            via_names.add(name)
            continue
        kept.append(body)
    path.write_text("".join(kept))
    return removed, via_names


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

def reduce_lyt(path, removed):
    text = path.read_text()
    numbers = set()

    def map_entries(match):
        entries = match.group(1).split("';'")
        kept = []
        for entry in entries:
            layer, _, target = entry.strip("'").partition(" : ")
            if layer.split(".")[0] in removed:
                numbers.add(target.split("/")[0].strip())
                continue
            kept.append(entry.strip("'"))
        return "layer_map('" + "';'".join(kept) + "')"

    text = re.sub(r"layer_map\('(.*?)'\)", map_entries, text)

    def connection(match):
        layers = set(match.group(1).split(","))
        return "" if layers & removed else match.group(0)

    text = re.sub(r" *<connection>([^<]*)</connection>\n", connection, text)

    def symbol(match):
        return "" if match.group(1) in removed else match.group(0)

    text = re.sub(r" *<symbols>(\w+)='[^<]*</symbols>\n", symbol, text)
    path.write_text(text)
    return numbers


def reduce_lyp(path, numbers):
    text = path.read_text()

    def properties(match):
        source = re.search(r"<source>(\d+)/", match.group(0))
        return "" if source and source.group(1) in numbers else match.group(0)

    text = re.sub(r" <properties>\n.*?</properties>\n", properties, text, flags=re.S)
    path.write_text(text)


# ------------------------------------------------------------------------------
# RC tables and OpenROAD settings
# ------------------------------------------------------------------------------

def reduce_lines(path, removed):
    pattern = re.compile(r"\b(" + "|".join(sorted(removed)) + r")\b")
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if not pattern.search(line)))


def reduce_rcx(path, top_index):
    """Drop every table that names a metal above the top one."""
    text = path.read_text()
    head, _, body = text.partition("\nMetal ")
    head = re.sub(r"^LayerCount\s+\d+", f"LayerCount {top_index}", head, flags=re.M)
    tail = ""
    if "\nEND DensityModel" in body:
        body, _, tail = body.rpartition("\nEND DensityModel")
        tail = "\nEND DensityModel" + tail
    kept = []
    for block in ("Metal " + body).split("\n\n"):
        header = block.splitlines()[0] if block.strip() else ""
        indexes = [int(token) for token in header.split()[1:] if token.isdigit()]
        if header.startswith("Metal") and any(index > top_index for index in indexes):
            continue
        kept.append(block)
    path.write_text(head + "\n" + "\n\n".join(kept) + tail)


def point_drc_at_installed_deck(path):
    text = path.read_text()
    text = text.replace("$(PLATFORM_DIR)/drc/", "$(FLOW_HOME)/platforms/asap7/drc/")
    path.write_text(text)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def build():
    digest = input_hash()
    if TARGET.is_dir() and STAMP.is_file() and STAMP.read_text().strip() == digest:
        print(f"kit: {TARGET} is up to date ({digest[:12]})")
        return

    staging = TARGET.parent / (TARGET.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    for relative, path in input_files():
        (staging / relative).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, staging / relative)

    removed, vias = reduce_tech_lef(staging / TECH_LEF)
    numbers = reduce_lyt(staging / "KLayout/asap7.lyt", removed)
    reduce_lyp(staging / "KLayout/asap7.lyp", numbers)
    reduce_lines(staging / "setRC.tcl", removed)
    reduce_lines(staging / "openRoad/make_tracks.tcl", removed)
    reduce_rcx(staging / "rcx_patterns.rules", int(TOP_LAYER[1:]))
    point_drc_at_installed_deck(staging / "config.mk")

    shutil.rmtree(TARGET, ignore_errors=True)
    staging.rename(TARGET)
    STAMP.write_text(digest + "\n")
    print(f"kit: layers removed  {' '.join(sorted(removed))}")
    print(f"kit: vias removed    {' '.join(sorted(vias))}")
    print(f"kit: GDS layers cut  {' '.join(sorted(numbers, key=int))}")
    print(f"kit: built {TARGET} ({digest[:12]})")


if __name__ == "__main__":
    build()
