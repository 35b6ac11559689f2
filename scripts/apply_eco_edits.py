import argparse
import os
import re
import sys

SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')
DECLARATION = re.compile(r'\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)', re.S)
INSTANCE = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


class EditError(Exception):
    pass


def plain(token):
    token = token.strip()
    if token.startswith('\\'):
        name, rest = re.match(r'\\(\S+)(.*)', token, re.S).groups()
        return name + re.sub(r'\s', '', rest)
    return re.sub(r'\s', '', token)


def identifier(name):
    return name if SIMPLE_NAME.fullmatch(name) else '\\' + name + ' '


def spaced(expression):
    expression = expression.strip()
    return expression + ' ' if re.search(r'\\\S+$', expression) else expression


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# STATEMENTS
# Split at semicolons outside comments and escaped names, which end at white space
def statements(text, start, end):
    spans = []
    first = start
    index = start
    while index < end:
        char = text[index]
        if char == '\\':
            while index < end and not text[index].isspace():
                index += 1
            continue
        if text.startswith('//', index):
            index = text.find('\n', index)
            index = end if index < 0 else index
            continue
        if text.startswith('/*', index):
            index = text.find('*/', index) + 2
            if index < 2:
                raise EditError('unterminated comment in the netlist')
            continue
        if char == ';':
            spans.append((first, index + 1))
            first = index + 1
        index += 1
    return spans


def connections(body):
    found = []
    index = 0
    while True:
        dot = body.find('.', index)
        if dot < 0:
            return found
        match = re.match(r'\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(', body[dot:])
        if not match:
            raise EditError('cannot read the connection at: ' + body[dot:dot + 40])
        index = dot + match.end()
        depth = 1
        opened = index
        while depth:
            if index >= len(body):
                raise EditError('unbalanced connection of pin ' + match.group(1))
            if body[index] == '\\':
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += {'(': 1, ')': -1}.get(body[index], 0)
            index += 1
        found.append([match.group(1), body[opened:index - 1].strip()])


def elements(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        parts = re.findall(r'\\\S+\s*(?:\[\d+\])?|[^,{}\s][^,{}]*', expression[1:-1])
        return [plain(part) for part in parts if part.strip()]
    if not expression or re.match(r"\d*'[bBhHdDoO]", expression):
        return []
    return [plain(expression)]


# CELL PINS
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                master = masters.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == 'PIN' and master is not None:
                pin = master.setdefault(words[1], {'direction': 'INPUT', 'use': 'SIGNAL'})
            elif len(words) >= 2 and words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif len(words) >= 2 and words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif len(words) >= 2 and words[0] == 'END' and pin is not None and words[1] in master:
                pin = None
    return masters


def pin_of(masters, master, pin):
    pins = masters.get(master)
    if pins is None:
        return None
    if pin in pins:
        return pins[pin]
    bits = [name for name in pins if name.startswith(pin + '[')]
    return pins[bits[0]] if bits else None


# NETLIST
class Netlist:
    def __init__(self, text, top, masters):
        self.text = text
        self.masters = masters
        header = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
        if not header:
            raise EditError('no module ' + top + ' in the netlist')
        closing = re.compile(r'\bendmodule\b').search(text, header.end())
        if not closing:
            raise EditError('module ' + top + ' has no endmodule')
        self.wires = {}
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.new_wires = []
        self.touched = set()
        self.last_declaration = None
        spans = statements(text, header.end(), closing.start())
        for start, end in spans[1:]:
            statement = text[start:end - 1]
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.findall(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*', names):
                    name = plain(name)
                    if high is not None:
                        self.buses[name] = (min(int(high), int(low)), max(int(high), int(low)))
                    else:
                        self.wires[name] = kind
                    if kind != 'wire':
                        self.ports[name] = kind
                if kind == 'wire' or self.last_declaration is None:
                    self.last_declaration = end
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                master, name, body = instance.groups()
                self.instances[plain(name)] = {
                    'master': master, 'name': name.strip(), 'span': (start, end),
                    'connections': connections(body), 'edited': False}
            elif statement.strip() and not statement.strip().startswith(('assign', '//')):
                raise EditError('cannot read the statement: ' + statement.strip()[:80])
        if self.last_declaration is None:
            self.last_declaration = spans[0][1] if spans else header.end()

    def net(self, name):
        if name in self.wires:
            return identifier(name)
        bit = re.fullmatch(r'(.*)\[(\d+)\]', name)
        if bit and bit.group(1) in self.buses:
            low, high = self.buses[bit.group(1)]
            if low <= int(bit.group(2)) <= high:
                return identifier(bit.group(1)).rstrip() + ('[%s]' % bit.group(2))
        raise EditError('net ' + name + ' is not declared in the netlist')

    def instance(self, name):
        if name not in self.instances:
            raise EditError('no instance ' + name + ' in the netlist')
        return self.instances[name]

    def signal_pin(self, inst, pin):
        found = pin_of(self.masters, inst['master'], pin)
        if found is None:
            raise EditError('%s (%s) has no pin %s' % (inst['name'], inst['master'], pin))
        if found['use'] in ('POWER', 'GROUND'):
            raise EditError('%s/%s is a supply pin' % (inst['name'], pin))
        if pin not in self.masters[inst['master']]:
            raise EditError('%s/%s is a bus, which the edits do not move' % (inst['name'], pin))
        return found

    # EDITS
    def take(self, name, master):
        inst = self.instance(name)
        if inst['master'] != master:
            raise EditError('%s is a %s, not %s' % (name, inst['master'], master))

    def declare(self, name):
        if name in self.wires or name in self.buses or re.sub(r'\[\d+\]$', '', name) in self.buses:
            raise EditError('net ' + name + ' exists already')
        self.wires[name] = 'wire'
        self.new_wires.append(name)
        self.touched.add(name)

    def connect(self, inst_name, pin, net_name):
        inst = self.instance(inst_name)
        self.signal_pin(inst, pin)
        net = self.net(net_name)
        for connection in inst['connections']:
            if connection[0] == pin:
                self.touched.update(elements(connection[1]))
                connection[1] = net
                break
        else:
            inst['connections'].append([pin, net])
        self.touched.add(net_name)
        inst['edited'] = True

    def disconnect(self, inst_name, pin):
        inst = self.instance(inst_name)
        self.signal_pin(inst, pin)
        kept = [connection for connection in inst['connections'] if connection[0] != pin]
        if len(kept) == len(inst['connections']):
            raise EditError('%s/%s has no connection to remove' % (inst_name, pin))
        for connection in inst['connections']:
            if connection[0] == pin:
                self.touched.update(elements(connection[1]))
        inst['connections'] = kept
        inst['edited'] = True

    # NETS AFTER THE EDITS
    # Every touched net keeps one driver if it has loads, and a new net joins at least one pin
    def check_nets(self):
        pins = {name: [] for name in self.touched}
        for name, inst in self.instances.items():
            for pin, expression in inst['connections']:
                for net in elements(expression):
                    if net in pins:
                        found = pin_of(self.masters, inst['master'], pin)
                        if found is None:
                            raise EditError('%s (%s) is on touched net %s, and no LEF gives its pin %s'
                                            % (inst['name'], inst['master'], net, pin))
                        pins[net].append(('%s/%s' % (name, pin), found['direction']))
        problems = []
        for net in sorted(pins):
            port = self.ports.get(net) or self.ports.get(re.sub(r'\[\d+\]$', '', net))
            drivers = [pin for pin, direction in pins[net] if direction == 'OUTPUT']
            drivers += ['port ' + net] if port == 'input' else []
            loads = [pin for pin, direction in pins[net] if direction != 'OUTPUT']
            loads += ['port ' + net] if port == 'output' else []
            if len(drivers) > 1:
                problems.append('net %s has %d drivers: %s' % (net, len(drivers), ', '.join(drivers)))
            elif loads and not drivers:
                problems.append('net %s drives %d pins and has no driver' % (net, len(loads)))
            elif net in self.new_wires and not pins[net]:
                problems.append('new net %s joins no pin' % net)
            if drivers:
                print('net %s: driver %s, %d loads' % (net, drivers[0], len(loads)))
            else:
                print('net %s: %d loads, no driver' % (net, len(loads)))
        if problems:
            raise EditError('; '.join(problems))

    def write(self, path):
        pieces = []
        position = 0
        edited = sorted((inst['span'], inst) for inst in self.instances.values() if inst['edited'])
        inserts = [(self.last_declaration, None)] + [(span, inst) for span, inst in edited]
        for span, inst in sorted(inserts, key=lambda item: item[0] if isinstance(item[0], int) else item[0][0]):
            if inst is None:
                pieces.append(self.text[position:span])
                pieces.extend('\n wire %s;' % identifier(name) for name in self.new_wires)
                position = span
                continue
            start, end = span
            pieces.append(self.text[position:start])
            lead = re.match(r'\s*', self.text[start:end]).group(0)
            body = ',\n    '.join('.%s(%s)' % (pin, spaced(net)) for pin, net in inst['connections'])
            pieces.append('%s%s %s (%s);' % (lead, inst['master'], inst['name'] + (' ' if inst['name'].startswith('\\') else ''), body))
            position = end
        pieces.append(self.text[position:])
        with open(path, 'w') as output:
            output.write(''.join(pieces))


# EDIT LIST
def apply(netlist, path):
    counts = {'take': 0, 'net': 0, 'connect': 0, 'disconnect': 0, 'join': 0}
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        command, names = words[0], [unescape(word) for word in words[1:]]
        shapes = {'take': 2, 'net': 1, 'connect': 3, 'disconnect': 2, 'join': 3}
        if command not in shapes or len(names) != shapes[command]:
            raise EditError('%s line %d: cannot read "%s"' % (path, number, line.strip()))
        try:
            if command == 'take':
                netlist.take(*names)
            elif command == 'net':
                netlist.declare(*names)
            elif command == 'connect':
                netlist.connect(*names)
            elif command == 'disconnect':
                netlist.disconnect(*names)
        except EditError as error:
            raise EditError('%s line %d: %s' % (path, number, error))
        counts[command] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='gaillardia_trg')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('edits')
    parser.add_argument('netlist')
    parser.add_argument('output')
    arguments = parser.parse_args()

    try:
        netlist = Netlist(open(arguments.netlist).read(), arguments.top, read_lef(arguments.lef))
        counts = apply(netlist, arguments.edits)
        netlist.check_nets()
        netlist.write(arguments.output)
    except (EditError, OSError) as error:
        print('FAIL edits: %s' % error)
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        sys.exit(1)
    edited = sum(inst['edited'] for inst in netlist.instances.values())
    print('EDITS PASS: %d cells taken, %d nets added, %d pins connected, %d disconnected, %d instances rewritten in %s'
          % (counts['take'], counts['net'], counts['connect'], counts['disconnect'], edited, arguments.output))


if __name__ == '__main__':
    main()
