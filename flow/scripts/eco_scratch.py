import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import boxes, decode, fail, overlaps, pin_shapes  # noqa: E402

# SCRATCH DESIGN
# The edited database is routed in a copy where every net but the ECO's is special, with its wires as special
# wires, so the router keeps them as obstacles and touches nothing else. A release net that gains a pin is
# routed as a branch from its nearest remaining pin; its own remaining wires stay as obstacles under another name.
# The copy goes to the router as DEF, since the router stops on the release database's stored pin access.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['ECO_EDIT_DB'])
block = db.getChip().getBlock()
report = json.load(open(os.environ['ECO_EDIT_REPORT']))
jobs = {job['net']: job for job in report['jobs']}
margin = int(float(os.environ.get('ECO_WINDOW_MARGIN', '60')) * db.getTech().getDbUnitsPerMicron())


def iterm_of(name):
    inst_name, pin_name = name.rsplit('/', 1)
    return block.findInst(inst_name).findITerm(pin_name)


# window around every pin that the ECO routes
points = []
for job in jobs.values():
    for name in job['pins'] + ([job['join']] if job['join'] else []):
        points.append(iterm_of(name).getAvgXY()[1:])
window = (min(x for x, y in points) - margin, min(y for x, y in points) - margin,
          max(x for x, y in points) + margin, max(y for x, y in points) + margin)


def inside(box):
    return box[0] <= window[2] and window[0] <= box[2] and box[1] <= window[3] and window[1] <= box[3]


def join_segment(net, pin, targets):
    """The net's Metal2 or Metal3 segment nearest the join pin that touches no pin and is long enough to land on
    in its middle, and the piece of it nearest the new pins that the branch lands on."""
    pins = [shape for iterm in net.getITerms() for shape in pin_shapes(iterm)]
    x, y = pin.getAvgXY()[1:]
    best = None
    for element in decode(net):
        if element['kind'] != 'segment' or element['layer'].getName() not in ('Metal2', 'Metal3'):
            continue
        shapes = boxes(element)
        layer_name, box = shapes[0]
        if overlaps(shapes, pins) or max(box[2] - box[0], box[3] - box[1]) < 2 * clearance + piece:
            continue
        distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
        if best is None or distance < best[0]:
            best = (distance, element, layer_name, box)
    if best is None:
        fail(f'{net.getName()}: no segment to join near {pin.getInst().getName()}/{pin.getMTerm().getName()}')
    _, element, layer_name, box = best
    target_x = sum(point[0] for point in targets) // len(targets)
    target_y = sum(point[1] for point in targets) // len(targets)
    if box[2] - box[0] >= box[3] - box[1]:
        centre = min(max(target_x, box[0] + clearance + piece // 2), box[2] - clearance - piece // 2)
        landing_box = (centre - piece // 2, box[1], centre + piece // 2, box[3])
        rest = [(box[0], box[1], landing_box[0], box[3]), (landing_box[2], box[1], box[2], box[3])]
    else:
        centre = min(max(target_y, box[1] + clearance + piece // 2), box[3] - clearance - piece // 2)
        landing_box = (box[0], centre - piece // 2, box[2], centre + piece // 2)
        rest = [(box[0], box[1], box[2], landing_box[1]), (box[0], landing_box[3], box[2], box[3])]
    return element, layer_name, landing_box, rest


def hold(net, owner, skip=None):
    """Moves the net's wire elements inside the window to special wires of owner, all but skip."""
    elements = decode(net)
    swire = None
    for element in elements:
        if not any(inside(box) for _, box in boxes(element)) or same(element, skip):
            continue
        if swire is None:
            swire = odb.dbSWire_create(owner, 'ROUTED')
        if element['kind'] == 'via':
            x, y, _ = element['points'][0]
            odb.dbSBox_create(swire, element['via'], x, y, 'NONE')
        else:
            for layer_name, box in boxes(element):
                odb.dbSBox_create(swire, db.getTech().findLayer(layer_name), *box, 'NONE')
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    return swire


def same(element, other):
    return other is not None and element['kind'] == other['kind'] and element['points'] == other['points'] \
        and element['layer'].getName() == other['layer'].getName()


# A branch lands on a 1 um piece of the segment, at least 1 um from either end
piece = int(1.0 * db.getTech().getDbUnitsPerMicron())
clearance = int(1.0 * db.getTech().getDbUnitsPerMicron())
joins = {}
held = 0
for net in list(block.getNets()):
    name = net.getName()
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    if net.isSpecial():
        continue
    job = jobs.get(name)
    if job is None:
        hold(net, net)
        net.setSpecial()
        held += 1
        continue
    if job['new']:
        continue
    # The branch lands on a segment of the net's own wire near the join pin, which the scratch copy makes a pin of
    # the branch, so the router keeps its other-net spacing to every other shape of the net
    keep = {iterm_of(pin) for pin in job['pins']}
    segment, layer_name, landing_box, rest = join_segment(net, iterm_of(job['join']),
                                                          [iterm.getAvgXY()[1:] for iterm in keep])
    joins[name] = (layer_name, landing_box)
    owner = odb.dbNet_create(block, name + '__held')
    owner.setSpecial()
    swire = hold(net, owner, skip=segment)
    layer = db.getTech().findLayer(layer_name)
    for box in rest:
        odb.dbSBox_create(swire or odb.dbSWire_create(owner, 'ROUTED'), layer, *box, 'NONE')
    for iterm in list(net.getITerms()):
        if iterm not in keep and iterm.getSigType() not in ('POWER', 'GROUND'):
            iterm.disconnect()
    bterm = odb.dbBTerm_create(net, f'eco_join_{len(joins)}')
    bterm.setIoType('INOUT')
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *landing_box)
    bpin.setPlacementStatus('FIRM')
print(f'ECO ROUTE: {held} nets held as special wires, {len(jobs)} nets to route in '
      f'{(window[2] - window[0]) / 1000:.1f} x {(window[3] - window[1]) / 1000:.1f} um')

odb.write_def(block, os.environ['ECO_SCRATCH_DEF'])
with open(os.environ['ECO_SCRATCH_WINDOW'], 'w') as stream:
    json.dump({'window': window, 'joins': {name: {'layer': layer_name, 'box': box}
                                           for name, (layer_name, box) in joins.items()}}, stream)
for name, (layer_name, box) in joins.items():
    print(f'ECO SCRATCH join {name} on {layer_name} at {[value / 1000 for value in box]}')
