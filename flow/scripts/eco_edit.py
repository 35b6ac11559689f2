import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import connected, decode, fail, layer_summary, prune  # noqa: E402


# EDIT LIST

def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        verb, arguments = fields[0], fields[1:]
        expected = {'take': 2, 'net': 1, 'connect': 3, 'disconnect': 2, 'join': 3}.get(verb)
        if expected is None or len(arguments) != expected:
            fail(f'{path}:{number}: cannot read "{line.strip()}"')
        edits.append((verb, arguments))
    return edits


# APPLY

def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ['ECO_START_DB'])
    block = db.getChip().getBlock()
    edits = read_edits(os.environ['ECO_EDITS'])

    def instance(name):
        inst = block.findInst(name)
        if inst is None:
            fail(f'no instance {name}')
        return inst

    def iterm_of(inst_name, pin_name):
        iterm = instance(inst_name).findITerm(pin_name)
        if iterm is None:
            fail(f'no pin {inst_name}/{pin_name}')
        return iterm

    report = {'taken': [], 'new_nets': [], 'touched': {}, 'jobs': []}
    touched = report['touched']

    def touch(net):
        name = net.getName()
        if name not in touched:
            touched[name] = {'layers': layer_summary(net), 'fanout_before': len(net.getITerms()) - 1,
                             'cut': [], 'joined': []}
        return touched[name]

    # cells and nets
    for verb, arguments in edits:
        if verb == 'take':
            inst = instance(arguments[0])
            if inst.getMaster().getName() != arguments[1]:
                fail(f'{arguments[0]} is {inst.getMaster().getName()}, not {arguments[1]}')
            report['taken'].append({'instance': arguments[0], 'master': arguments[1],
                                    'location': list(inst.getLocation())})
        elif verb == 'net':
            if block.findNet(arguments[0]) is not None:
                fail(f'net {arguments[0]} exists already')
            odb.dbNet_create(block, arguments[0])
            report['new_nets'].append(arguments[0])
    taken = {entry['instance'] for entry in report['taken']}

    # The spare gates and ties are dont_touch so that repair leaves them; the ECO lifts it while it rewires them
    named = taken | {arguments[0] for verb, arguments in edits if verb in ('connect', 'disconnect')}
    held = [instance(name) for name in sorted(named) if instance(name).isDoNotTouch()]
    held_nets = [net for net in block.getNets() if net.isDoNotTouch()]
    for item in held + held_nets:
        item.setDoNotTouch(False)

    # cuts: every pin that leaves a routed net takes its stub with it
    moves = [(arguments[0], arguments[1], arguments[2] if verb == 'connect' else None)
             for verb, arguments in edits if verb in ('connect', 'disconnect')]
    for inst_name, pin_name, target in moves:
        iterm = iterm_of(inst_name, pin_name)
        old = iterm.getNet()
        if old is None:
            continue
        if target is not None and old.getName() == target:
            fail(f'{inst_name}/{pin_name} is on {target} already')
        entry = touch(old)
        kept = [other for other in old.getITerms() if other != iterm and other.getSigType() not in ('POWER', 'GROUND')]
        stub, covered = prune(old, iterm, kept) if old.getWire() is not None else ([], False)
        if covered:
            entry['covered'] = True
        entry['cut'].append({'pin': f'{inst_name}/{pin_name}', 'covered': covered, 'stub_layers': sorted(
            {element['via'].getName() if element['kind'] == 'via' else element['layer'].getName()
             for element in stub}), 'stub_elements': len(stub)})
        iterm.disconnect()
        if old.getWire() is not None and not connected(old):
            fail(f'{old.getName()} is no longer in one piece after {inst_name}/{pin_name} left it')

    # joins
    joins = {arguments[0]: (arguments[1], arguments[2]) for verb, arguments in edits if verb == 'join'}
    gained = {}
    for inst_name, pin_name, target in moves:
        if target is None:
            continue
        net = block.findNet(target)
        if net is None:
            fail(f'no net {target}')
        iterm = iterm_of(inst_name, pin_name)
        if target not in report['new_nets']:
            touch(net)['joined'].append(f'{inst_name}/{pin_name}')
        gained.setdefault(target, []).append(iterm)

    # routing jobs: a new net is routed whole, and so is a release net whose remaining wire covers a pin that left
    # it, since the new net could not reach that pin; any other release net gets a branch from its nearest
    # remaining pin
    for name, entry in touched.items():
        if entry.get('covered') and name not in gained:
            gained[name] = []
    for name, iterms in gained.items():
        net = block.findNet(name)
        existing = [other for other in net.getITerms() if other.getSigType() not in ('POWER', 'GROUND')]
        whole = (name in report['new_nets'] or touched.get(name, {}).get('covered', False)
                 or (len(existing) < 2 and net.getWire() is not None))
        join = None
        if whole and name in joins:
            fail(f'{name} is routed whole, so its join line does not apply')
        if not whole and existing:
            if name not in joins:
                fail(f'{name} gains pins and the edit list names no pin to join it at')
            join = iterm_of(*joins[name])
            if join not in existing:
                fail(f'{name} does not hold {"/".join(joins[name])} to join it at')
        for iterm in iterms:
            iterm.connect(net)
        if whole and name not in report['new_nets']:
            iterms = existing + iterms
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        pins = [f'{iterm.getInst().getName()}/{iterm.getMTerm().getName()}' for iterm in iterms]
        if len(pins) + (join is not None) < 2:
            continue
        report['jobs'].append({'net': name, 'new': whole, 'pins': pins,
                               'join': None if join is None else f'{join.getInst().getName()}/{join.getMTerm().getName()}'})

    # fanout after the edits
    for name, entry in touched.items():
        net = block.findNet(name)
        entry['fanout_after'] = len(net.getITerms()) - 1 if net is not None else 0
    for name in report['new_nets']:
        net = block.findNet(name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f'new net {name} has {len(drivers)} drivers')
    for name, entry in touched.items():
        net = block.findNet(name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) > 1:
            fail(f'{name} has {len(drivers)} drivers')

    for item in held + held_nets:
        item.setDoNotTouch(True)

    odb.write_db(db, os.environ['ECO_OUT_DB'])
    with open(os.environ['ECO_REPORT'], 'w') as stream:
        json.dump(report, stream, indent=1, default=str)
    with open(os.path.splitext(os.environ['ECO_REPORT'])[0] + '.nets', 'w') as stream:
        for name in report['new_nets'] + [name for name, entry in touched.items() if not entry.get('removed')]:
            stream.write(name + '\n')
    for job in report['jobs']:
        print(f"ECO EDIT job {job['net']}: {len(job['pins'])} pins, join {job['join']}")
    for name, entry in touched.items():
        print(f"ECO EDIT touched {name}: fanout {entry['fanout_before']} to {entry['fanout_after']}, "
              f"layers {' '.join(entry['layers'])}, cut {len(entry['cut'])}, joined {len(entry['joined'])}")
    print(f"ECO EDIT PASS: {len(report['taken'])} cells taken, {len(report['new_nets'])} new nets, "
          f"{len(touched)} release nets touched")


main()
