#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=$(cd "${FLOW_DIR:-$root/build/flow}" && pwd)
platform="$FLOW_HOME/platforms/asap7"

# STREAM DEF
# klayout joins a wire run that ends in a stub shorter than half the wire width into one path, and the
# joined path loses the end extension of the segment before the stub. Every routed shape of the database
# is therefore written as its own rectangle or via, which klayout reads exactly.
FLOW_DIR="$flow" openroad -python -exit /dev/stdin <<'PY'
import os
import odb

flow = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{flow}/final.odb")
block = db.getChip().getBlock()
RECT_OPCODE = 14

for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue

    # collect shapes
    shapes = []
    points = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        points[path.junction_id] = (path.point.x(), path.point.y(), path.layer)
        while paths.getNextShape(item):
            points[item.junction_id] = (item.point.x(), item.point.y(), item.layer)
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append((via.getBottomLayer(), x, y, via, None))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer(), box.xMin(), box.yMin(), None, box))

    # The path iterator leaves out the router's patches. Each is a RECT entry, with three operands after it, that
    # counts from the point before it and lies on that point's layer.
    point = None
    for index in range(wire.length()):
        if index in points:
            point = points[index]
        if wire.getOpcode(index) & 0x1f == RECT_OPCODE:
            x, y, layer = point
            box = odb.Rect(x + wire.getData(index), y + wire.getData(index + 1),
                           x + wire.getData(index + 2), y + wire.getData(index + 3))
            shapes.append((layer, box.xMin(), box.yMin(), None, box))

    # rewrite wire
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, x, y, via, box in shapes:
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        if box is not None:
            encoder.addRect(0, 0, box.dx(), box.dy())
        elif isinstance(via, odb.dbTechVia):
            encoder.addTechVia(via)
        else:
            encoder.addVia(via)
    encoder.end()

if not odb.write_def(block, f"{flow}/stream.def"):
    raise SystemExit("write_def failed")
PY

# TECHNOLOGY FILE
# The LEF paths in the generated file count from the DEF's folder, so the DEF must stay in the flow folder.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in L SL R; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_256x32; do
  lefs+=("$platform/lef/$macro.lef")
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$flow/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$flow"

# STREAM
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_R_220121a.gds"
# The SRAM abstracts have no layout in the kit, so the stream script must let their cells stay empty.
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name=tdi_lock -rd in_def="$flow/stream.def" -rd in_files="$cells" -rd seal_file= \
  -rd out_file="$flow/final.gds" -rd tech_file="$flow/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$flow/final.gds"
