#!/usr/bin/env python3
# Usage: handoff_check.py HANDOFF_DIR TILE_RUN TOP_RUN [VAR=VALUE ...], from the project's root
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"ss": "SS", "ff": "FF"}
TILE_VIEWS = {"lef": "mac_tile.lef", "slow": "mac_tile_ss.lib", "fast": "mac_tile_ff.lib", "gds": "mac_tile.gds"}
TILE_COUNT = 8

misses = []


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def report(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def readable(path, what):
    if path.is_file():
        return True
    report(False, f"{what}: {path} is missing")
    return False


def load_config(path, overrides):
    config = tomllib.loads(path.read_text())
    variables = {**config.get("vars", {}), **overrides}

    def resolve(text):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)

    return config, resolve


def load_record(run, design):
    record_path = run / "report.json"
    if not readable(record_path, f"sign-off record of {design}"):
        return None
    record = json.loads(record_path.read_text())
    if record.get("name") != design:
        report(False, f"{record_path} is a run of {record.get('name')}, not {design}")
        return None
    print(f"      {run}: sign-off run of {design}, verdict {record.get('verdict')}")
    return record.get("inputs", {})


# Handed-off file against a reference file, and the reference against what the run recorded.
def same_as(handed, reference, source, inputs=None):
    if not readable(handed, handed.name) or not readable(reference, f"{handed.name} ({source})"):
        return
    handed_hash = digest(handed)
    if handed_hash != digest(reference):
        report(False, f"{handed.name} differs from {reference} ({source})")
        return
    if inputs is not None:
        recorded = inputs.get(str(reference))
        if recorded is None:
            report(False, f"{handed.name}: {reference} is not among the run's recorded inputs")
            return
        if recorded != handed_hash:
            report(False, f"{handed.name}: {reference} changed since the sign-off run read it")
            return
    report(True, f"{handed.name} = {reference} ({source})")


# A database the views were written from must be the one the run judged.
def judged(path, inputs, design):
    if not readable(path, f"database of {design}"):
        return
    recorded = inputs.get(str(path))
    if recorded is None:
        report(False, f"{path} is not among the recorded inputs of the {design} sign-off run")
    elif recorded != digest(path):
        report(False, f"{path} changed since the {design} sign-off run judged it")
    else:
        report(True, f"{path} is the database the {design} sign-off run judged")


def level(handoff, run, design, config_path, overrides):
    config, resolve = load_config(config_path, overrides)
    inputs = load_record(run, design)
    if inputs is None:
        return config, resolve, None
    judged(Path(resolve(config["files"]["odb"])), inputs, design)
    same_as(handoff / f"{design}.gds", Path(resolve(config["files"]["gds"])), f"{config_path} [files] gds", inputs)
    same_as(handoff / f"{design}.v", run / "layout" / "final.v", "the run's netlist")
    for suffix, corner in CORNERS.items():
        same_as(handoff / f"{design}_{suffix}.spef", run / "parasitics" / f"{corner}.spef", "the run's extraction")
    for mode in config["mode"]:
        for sdc in mode["sdc"]:
            same_as(handoff / f"{design}_{mode['name']}.sdc", Path(resolve(sdc)), f"{config_path} mode {mode['name']}", inputs)
        for suffix, corner in CORNERS.items():
            same_as(handoff / f"{design}_{mode['name']}_{suffix}.sdc", run / "timing" / mode["name"] / corner / "effective.sdc",
                    "the run's constraints as read")
    return config, resolve, inputs


def main():
    if len(sys.argv) < 4 or not all("=" in argument for argument in sys.argv[4:]):
        print("HANDOFF CHECK FAIL: usage: handoff_check.py HANDOFF_DIR TILE_RUN TOP_RUN [VAR=VALUE ...]")
        return 1
    handoff, tile_run, top_run = (Path(argument) for argument in sys.argv[1:4])

    # Variables given to the top's sign-off with -D, such as the final database's variant. Sign-off
    # records its inputs relative to the project's root, so an absolute path is made relative.
    overrides = {}
    for argument in sys.argv[4:]:
        name, value = argument.split("=", 1)
        if os.path.isabs(value):
            value = os.path.relpath(value)
        overrides[name] = value
    if not handoff.is_dir():
        print(f"HANDOFF CHECK FAIL: no folder {handoff}")
        return 1

    # TILE LEVEL
    level(handoff, tile_run, "mac_tile", Path("signoff/mac_tile.toml"), {})

    # TOP LEVEL
    top_config, resolve, top_inputs = level(handoff, top_run, "neva_mac", Path("signoff/neva_mac.toml"), overrides)

    # TILE VIEWS READ BY THE TOP
    # The Liberty, LEF and GDS written here from the routed tile must be byte for byte those that
    # the top's configuration names and its sign-off run read.
    tile_macros = [macro for macro in top_config.get("macro", []) if macro.get("name") == "mac_tile"]
    if len(tile_macros) != 1:
        report(False, f"signoff/neva_mac.toml has {len(tile_macros)} [[macro]] entries for mac_tile")
    else:
        macro = tile_macros[0]
        named = {"lef": macro.get("lef"), "gds": macro.get("gds"), **macro.get("lib", {})}
        for key, view in TILE_VIEWS.items():
            if not named.get(key):
                report(False, f"{view}: signoff/neva_mac.toml names no {key} view for mac_tile")
                continue
            same_as(handoff / view, Path(resolve(named[key])), f"signoff/neva_mac.toml [[macro]] mac_tile {key}", top_inputs)

    # TOP NETLIST
    netlist = handoff / "neva_mac.v"
    if netlist.is_file():
        text = netlist.read_text()
        tiles = re.findall(r"^\s*mac_tile\s+(\S+)\s*\(", text, re.MULTILINE)
        defined = re.search(r"^\s*module\s+mac_tile\b", text, re.MULTILINE) is not None
        report(len(tiles) == TILE_COUNT and not defined,
               f"neva_mac.v holds {len(tiles)} instances of mac_tile ({' '.join(tiles)})"
               + (" and a definition of mac_tile" if defined else ", mac_tile not defined in it"))

    if misses:
        print(f"HANDOFF CHECK FAIL: {len(misses)} misses, first: {misses[0]}")
        return 1
    print("HANDOFF CHECK PASS: the views are those of the databases and tile views that sign-off read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
