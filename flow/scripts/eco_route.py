import json
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import decode, fail  # noqa: E402

tech = Tech()
for lef in os.environ['ECO_LEFS'].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ['ECO_SCRATCH_DEF'])
block = design.getBlock()
jobs = {job['net']: job for job in json.load(open(os.environ['ECO_EDIT_REPORT']))['jobs']}

# ROUTING
bottom = os.environ.get('ECO_BOTTOM_LAYER', 'Metal2')
top = os.environ.get('ECO_TOP_LAYER', 'Metal3')
threads = os.environ.get('NUM_CORES', '8')
design.evalTclString(f'set_thread_count {threads}')
design.evalTclString(f'set_routing_layers -signal {bottom}-{top}')
design.evalTclString('global_route -allow_congestion -verbose')

# Spare pins lie under other nets' Metal2, which the placement left free to cross them, so the branches may
# leave a pin on Metal1
design.evalTclString(f"set_routing_layers -signal {os.environ.get('ECO_PIN_LAYER', 'Metal1')}-{top}")
design.evalTclString(f"detailed_route -disable_via_gen "
                     f"-droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '20')} "
                     f"-output_drc {os.environ['ECO_ROUTE_DRC']} -verbose 1")

# ROUTES
routes = {}
for name in jobs:
    net = block.findNet(name)
    routes[name] = []
    for element in decode(net):
        (x, y, extension), *rest = element['points']
        routes[name].append({
            'kind': element['kind'], 'layer': element['layer'].getName(), 'type': element['type'],
            'rule': element['rule'].getWidth() if element['rule'] else None,
            'points': [list(point) for point in element['points']],
            'via': element['via'].getName() if element['kind'] == 'via' else None,
            'delta': list(element['delta']) if element['kind'] == 'rect' else None})
    if not routes[name]:
        fail(f'{name} was not routed')
with open(os.environ['ECO_ROUTES'], 'w') as stream:
    json.dump(routes, stream, indent=1)
print(f'ECO ROUTE PASS: {len(routes)} nets routed, '
      f'{sum(len(elements) for elements in routes.values())} wire elements')
