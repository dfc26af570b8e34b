#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXTRACT_ENV = "TDI_CELL_MIX_FACTS"
OPENROAD_SECONDS = 600

SLVT_MAX_SHARE = 0.35
ASPECT = 2.5
ASPECT_TOLERANCE = 0.005
OUTLINE_TOLERANCE_UM = 0.005

FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The same kit LEFs as the flow, for a DEF given without a database.
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeram7_256x32.lef"]


# EXTRACTION (runs inside openroad -python)

def extract(design, out_path):
    import odb

    db = odb.dbDatabase.create()
    if design.endswith(".def"):
        for lef in LEF_FILES:
            odb.read_lef(db, str(LEF_DIR / lef))
        odb.read_def(db.getTech(), design)
    else:
        odb.read_db(db, design)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = cells.setdefault(master.getName(), {"count": 0, "area_um2": 0.0, "block": master.isBlock(),
                                                    "type": master.getType()})
        entry["count"] += 1
        entry["area_um2"] += master.getWidth() * master.getHeight() / dbu / dbu
    facts = {"die": box_um(block.getDieArea()), "core": box_um(block.getCoreArea()), "cells": cells}
    Path(out_path).write_text(json.dumps(facts, indent=1))


# JUDGEMENT

def judge(facts, args):
    counts = {"LVT": 0, "SLVT": 0, "other": 0, "physical": 0, "macro": 0}
    areas = {"standard": 0.0, "macro": 0.0}
    # Taps count towards utilization, as in the flow's own figure, but fill and decap cells do not.
    physical_kinds = {}
    for name, entry in facts["cells"].items():
        if entry["block"]:
            counts["macro"] += entry["count"]
            areas["macro"] += entry["area_um2"]
            continue
        if PHYSICAL_ONLY.match(name) or entry["type"] in ("CORE_WELLTAP", "CORE_SPACER"):
            counts["physical"] += entry["count"]
            kind = PHYSICAL_ONLY.match(name).group(1).lower() if PHYSICAL_ONLY.match(name) else entry["type"]
            physical_kinds[kind] = physical_kinds.get(kind, 0) + entry["count"]
            if kind == "tapcell":
                areas["standard"] += entry["area_um2"]
            continue
        flavor = FLAVOR.search(name)
        key = {"L": "LVT", "SL": "SLVT"}.get(flavor.group(1) if flavor else None, "other")
        counts[key] += entry["count"]
        areas["standard"] += entry["area_um2"]

    logic_cells = counts["LVT"] + counts["SLVT"] + counts["other"]
    x0, y0, x1, y1 = facts["die"]
    width, height = x1 - x0, y1 - y0
    cx0, cy0, cx1, cy1 = facts["core"]
    core_area = (cx1 - cx0) * (cy1 - cy0)

    # FIGURES
    share = counts["SLVT"] / logic_cells if logic_cells else 0.0
    physical = ", ".join(f"{kind} {count}" for kind, count in sorted(physical_kinds.items())) or "none"
    print(f"cells             {logic_cells}  (LVT {counts['LVT']}, SLVT {counts['SLVT']}, other {counts['other']})")
    print(f"slvt_share        {share:.4f}")
    print(f"physical_only     {counts['physical']}  ({physical})")
    print(f"macros            {counts['macro']}")
    print(f"die_um            {width:.3f} x {height:.3f}")
    print(f"die_area_um2      {width * height:.1f}")
    aspect = width / height if height else 0.0
    print(f"aspect            {aspect:.4f}")
    utilization = (areas["standard"] + areas["macro"]) / core_area if core_area else 0.0
    print(f"core_area_um2     {core_area:.1f}")
    print(f"utilization       {utilization:.4f}  (standard cells and taps {areas['standard']:.1f} um2, "
          f"macros {areas['macro']:.1f} um2)")

    # LIMITS
    failures = []
    if logic_cells == 0:
        failures.append("no standard cells")
    if share > args.slvt_max:
        failures.append(f"SLVT share {share:.4f} over {args.slvt_max}")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.4f} not {ASPECT} within {ASPECT_TOLERANCE:.1%}")
    if abs(width - args.width) > OUTLINE_TOLERANCE_UM or abs(height - args.height) > OUTLINE_TOLERANCE_UM:
        failures.append(f"die {width:.3f} x {height:.3f} um, {args.width:.3f} x {args.height:.3f} um expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cell mix and outline of a tdi_lock database.")
    parser.add_argument("design", nargs="?", default=str(ROOT / "build/flow/final.odb"),
                        help="OpenROAD database, or a DEF that uses the kit cells")
    parser.add_argument("--width", type=float, required=True, help="expected die width in um")
    parser.add_argument("--height", type=float, required=True, help="expected die height in um")
    parser.add_argument("--slvt-max", type=float, default=SLVT_MAX_SHARE, help="largest SLVT share of cells")
    args = parser.parse_args()

    design = Path(args.design).absolute()
    if not design.is_file():
        print(f"cell-mix: FAIL, {design} not found")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        facts_path = Path(scratch) / "facts.json"
        try:
            result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                     str(Path(__file__).absolute())],
                                    env=dict(os.environ, **{EXTRACT_ENV: os.pathsep.join([str(design), str(facts_path)])}),
                                    capture_output=True, text=True, timeout=OPENROAD_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"cell-mix: FAIL, openroad did not run: {error}")
            return 1
        if result.returncode != 0 or not facts_path.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"cell-mix: FAIL, openroad could not read {design}")
            return 1
        facts = json.loads(facts_path.read_text())

    failures = judge(facts, args)
    if failures:
        print(f"cell-mix: FAIL, {'; '.join(failures)}")
        return 1
    print(f"cell-mix: PASS, SLVT at most {args.slvt_max:.0%} of cells, {ASPECT}:1 outline of "
          f"{args.width:.3f} x {args.height:.3f} um")
    return 0


if __name__ == "__main__":
    if os.environ.get(EXTRACT_ENV):
        extract(*os.environ[EXTRACT_ENV].split(os.pathsep))
    else:
        sys.exit(main())
