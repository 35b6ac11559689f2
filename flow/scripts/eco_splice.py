import json
import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import boxes, connected, encode, fail  # noqa: E402

# ROUTES INTO THE EDITED DATABASE
# A new net, or a release net routed whole, takes the routed wire as it is. A branch is encoded on a scratch net
# and appended to the release net's wire, so the release part keeps its shapes.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['ECO_EDIT_DB'])
block = db.getChip().getBlock()
tech = db.getTech()
report = json.load(open(os.environ['ECO_EDIT_REPORT']))
routes = json.load(open(os.environ['ECO_ROUTES']))
jobs = {job['net']: job for job in report['jobs']}
if set(jobs) != set(routes):
    fail(f'routes and jobs differ: {sorted(set(jobs) ^ set(routes))}')

# The scratch held the other nets' wires inside its window alone, so every routed shape must lie within it
window = json.load(open(os.environ['ECO_SCRATCH_WINDOW']))['window']

summary = {}
for name, job in jobs.items():
    net = block.findNet(name)
    elements = []
    for item in routes[name]:
        if item['rule'] is not None:
            fail(f'{name}: a non-default rule on a routed element')
        element = {'kind': item['kind'], 'layer': tech.findLayer(item['layer']), 'type': item['type'], 'rule': None,
                   'points': [tuple(point) for point in item['points']]}
        if item['kind'] == 'via':
            element['via'] = tech.findVia(item['via'])
            if element['via'] is None:
                fail(f'{name}: no technology via {item["via"]}')
        if item['kind'] == 'rect':
            element['delta'] = tuple(item['delta'])
        elements.append(element)
        for layer, box in boxes(element):
            if box[0] < window[0] or box[1] < window[1] or box[2] > window[2] or box[3] > window[3]:
                fail(f'{name}: a {layer} shape at {box} lies outside the held window {window}')
    if job['new']:
        if net.getWire() is not None:
            fail(f'{name} is routed whole but still has a wire')
        encode(net, elements)
    else:
        branch = odb.dbNet_create(block, name + '__branch')
        encode(branch, elements)
        net.getWire().append(branch.getWire())
        odb.dbNet_destroy(branch)
    if not connected(net):
        fail(f'{name} is not in one piece after the splice')
    length = Counter()
    for element in elements:
        if element['kind'] == 'segment':
            (x1, y1, _), (x2, y2, _) = element['points']
            length[element['layer'].getName()] += abs(x2 - x1) + abs(y2 - y1)
        elif element['kind'] == 'via':
            length[element['via'].getName()] += 1
    summary[name] = {'whole': job['new'], 'elements': len(elements),
                     'wire_um': {layer: value / 1000 for layer, value in length.items() if not layer.startswith('Via')},
                     'vias': {layer: value for layer, value in length.items() if layer.startswith('Via')}}

# every touched net, new or cut, must be one piece
for name in report['touched']:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None and not connected(net):
        fail(f'{name} is not in one piece')

odb.write_db(db, os.environ['ECO_OUT_DB'])
with open(os.environ['ECO_SPLICE_REPORT'], 'w') as stream:
    json.dump(summary, stream, indent=1)
for name, entry in summary.items():
    wire = ', '.join(f'{layer} {value:.1f}' for layer, value in sorted(entry['wire_um'].items()))
    print(f"ECO SPLICE {name}: {'whole' if entry['whole'] else 'branch'}, {entry['elements']} elements, wire um {wire}")
print(f'ECO SPLICE PASS: {len(summary)} nets')
