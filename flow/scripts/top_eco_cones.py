import argparse
import hashlib
import re
import sys
from pathlib import Path

# CELL LIBRARY

FUNCTIONS = {}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_liberty_pins(path):
    """Direction of every pin of every cell, and the sequential cells, from a Liberty file."""
    text = Path(path).read_text()
    cells = {}
    sequential = set()
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body, re.S):
            pins[pin.group(1)] = pin.group(2)
        cells[name] = pins
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
            FUNCTIONS[(name, pin.group(1))] = pin.group(2)
        if re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body):
            sequential.add(name)
    return cells, sequential


# NETLIST


def pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    blocks = [hashlib.sha256(seed + index.to_bytes(4, 'big')).digest() for index in range(PATTERNS // 256)]
    return int.from_bytes(b''.join(blocks), 'big') & MASK


def net_key(text):
    """One spelling for a net: escaped names lose their backslash and the space before a bit select."""
    text = text.strip()
    if text.startswith('\\'):
        match = re.match(r'\\(\S+)\s*(\[\d+\])?$', text)
        if not match:
            raise ValueError(f'unparsed net {text!r}')
        return match.group(1) + (match.group(2) or '')
    if not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$|^\d+'[bh][0-9a-fA-F]+$", text):
        raise ValueError(f'unparsed net {text!r}')
    return text


def read_modules(path):
    """Each module's text without attributes; a module is parsed when it is first needed."""
    text = Path(path).read_text()
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    texts = {}
    for match in re.finditer(r'^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M):
        texts[match.group(1).lstrip('\\')] = match.group(3)
    return Netlist(texts)


class Netlist(dict):
    def __init__(self, texts):
        super().__init__()
        self.texts = texts

    def __missing__(self, name):
        self[name] = parse_module(name, self.texts[name])
        return self[name]

    def names(self):
        return list(self.texts)


def parse_module(name, body):
    ports = {}
    for declaration in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', body, re.M):
        port = declaration.group(5).lstrip('\\')
        if declaration.group(2):
            high, low = int(declaration.group(3)), int(declaration.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{port}[{bit}]'] = declaration.group(1)
        else:
            ports[port] = declaration.group(1)
    instances = {}
    for instance in re.finditer(r'^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        kind = instance.group(1).lstrip('\\')
        if kind in ('wire', 'input', 'output', 'inout', 'assign', 'reg'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(([^()]*)\)', instance.group(3)):
            if pin.group(2).strip():
                if pin.group(2).strip().startswith('{'):
                    raise ValueError(f'{name}: concatenation on {instance.group(2)} {pin.group(1)}')
                pins[pin.group(1)] = net_key(pin.group(2))
        instances[instance.group(2).lstrip('\\')] = (kind, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        raise ValueError(f'{name}: assign statements are not handled')
    return ports, instances


class Module:
    def __init__(self, modules, name, cells, sequential):
        self.ports, self.instances = modules[name]
        self.modules = modules
        self.cells = cells
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        for inst, (kind, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(kind, pin) == 'output':
                    if net in self.driver:
                        raise ValueError(f'{net} has two drivers')
                    self.driver[net] = ('inst', inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def direction(self, kind, pin):
        if kind in self.cells:
            return self.cells[kind][pin]
        ports, _ = self.modules[kind]
        return ports[pin]

    def is_logic(self, inst):
        kind = self.instances[inst][0]
        return kind in self.cells and kind not in self.sequential

    def endpoints(self):
        """Data inputs of flip-flops, latches and submodules (clocks left out), and the module's outputs."""
        points = {}
        for inst, (kind, pins) in self.instances.items():
            if self.is_logic(inst):
                continue
            for pin, net in pins.items():
                if self.direction(kind, pin) == 'input' and pin not in ('CLK', 'clk'):
                    points[f'{inst}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[port] = port
        return points

    def signature(self, net, memo):
        """Hash of the logic that drives a net, down to flip-flops, ports and constants. Drive strengths and
        buffers are left out, since they do not change the function."""
        if net in memo:
            return memo[net]
        if re.match(r"^\d+'[bh]", net):
            value = f'const:{net}'
        elif net not in self.driver:
            value = f'undriven:{net}'
        elif self.driver[net][0] == 'port':
            value = f'port:{net}'
        else:
            _, inst, pin = self.driver[net]
            kind, pins = self.instances[inst]
            if not self.is_logic(inst):
                value = f'state:{inst}/{pin}'
            else:
                function = re.sub(r'_\d+$', '', kind)
                inputs = [(name, pins[name]) for name in sorted(pins) if self.direction(kind, name) == 'input']
                if function == 'sg13g2_buf' and len(inputs) == 1:
                    value = self.signature(inputs[0][1], memo)
                else:
                    parts = [function, pin] + [f'{name}={self.signature(source, memo)}' for name, source in inputs]
                    value = hashlib.sha1('|'.join(parts).encode()).hexdigest()
        memo[net] = value
        return value

    def value(self, net, memo):
        """The net under PATTERNS random patterns on the flip-flops and ports, each drawn from its own name, so that
        both netlists see the same patterns."""
        if net in memo:
            return memo[net]
        if re.match(r"^\d+'[bh]", net):
            result = MASK if int(net.split("'")[1][1:], 16) else 0
        elif net not in self.driver:
            result = pattern(f'undriven:{net}')
        elif self.driver[net][0] == 'port':
            result = pattern(f'port:{net}')
        else:
            _, inst, pin = self.driver[net]
            kind, pins = self.instances[inst]
            if not self.is_logic(inst):
                result = pattern(f'state:{inst}/{pin}')
            else:
                function = FUNCTIONS.get((kind, pin))
                if function is None:
                    raise ValueError(f'{kind}.{pin} has no function')
                names = {name: self.value(source, memo) for name, source in pins.items()
                         if self.direction(kind, name) == 'input'}
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                expression = re.sub(r'\b([01])\b', lambda digit: 'MASK' if digit.group(1) == '1' else '0', expression)
                result = eval(expression, {'MASK': MASK}, names) & MASK
        memo[net] = result
        return result

    def cone(self, net, found):
        """Logic cells that drive a net, down to flip-flops, ports and constants."""
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if not driver or driver[0] != 'inst' or not self.is_logic(driver[1]) or driver[1] in found:
                continue
            found.add(driver[1])
            kind, pins = self.instances[driver[1]]
            stack.extend(source for name, source in pins.items() if self.direction(kind, name) == 'input')
        return found


# DATABASE NAMES


def database_name(prefix, name):
    return prefix + name.replace('[', '\\[').replace(']', '\\]')


def inner_pin(module, inst, pin, prefix):
    """The database instance and pin behind a submodule's input port, or a cell's own pin."""
    kind, _ = module.instances[inst]
    if kind in module.cells:
        return database_name(prefix, inst), pin
    ports, instances = module.modules[kind]
    net = pin
    targets = [(child, child_pin) for child, (child_kind, child_pins) in instances.items()
               for child_pin, child_net in child_pins.items() if child_net == net]
    if len(targets) != 1 or instances[targets[0][0]][0] not in module.cells:
        raise ValueError(f'{inst}.{pin}: port reaches {len(targets)} cells')
    child, child_pin = targets[0]
    return database_name(prefix, inst) + '/' + database_name('', child), child_pin


def braced(text):
    if '{' in text or '}' in text:
        raise ValueError(f'name with a brace: {text}')
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='synthesized netlist of the release')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--output', required=True, help='Tcl edit list for the ECO stage')
    arguments = parser.parse_args()

    cells, sequential = read_liberty_pins(arguments.liberty)
    release = read_modules(arguments.release)
    patched = read_modules(arguments.patched)

    # CHANGED MODULES
    changed_modules = [name for name in patched.names() if release.texts.get(name) != patched.texts[name]]
    missing = [name for name in release.names() if name not in patched.texts]
    if missing:
        raise SystemExit(f'modules gone from the patched netlist: {", ".join(missing)}')
    top = next(name for name in patched.names() if '$' not in name)
    edits = []
    report = []
    for name in changed_modules:
        if name == top:
            raise SystemExit('the top module itself changed; this stage handles changes inside submodules only')
        prefix = name.split('$', 1)[1].split('.', 1)[1].replace('.', '/') + '/'
        old = Module(release, name, cells, sequential)
        new = Module(patched, name, cells, sequential)

        # CHANGED ENDPOINTS
        old_points = old.endpoints()
        new_points = new.endpoints()
        if set(old_points) != set(new_points):
            raise SystemExit(f'{name}: the state elements or outputs differ: '
                             f'{sorted(set(old_points) ^ set(new_points))}')
        old_memo = {}
        new_memo = {}
        # An endpoint whose logic is unchanged in function stays as it is, however the patched synthesis mapped it;
        # sign-off's equivalence proves the result.
        changed = sorted(point for point in new_points
                         if old.value(old_points[point], old_memo) != new.value(new_points[point], new_memo))
        outputs = [point for point in changed if '/' not in point]
        if outputs:
            raise SystemExit(f'{name}: outputs changed ({", ".join(outputs)}); their loads lie outside the module')

        # NEW CONES
        # A net of the patched cones whose logic a release net already has, gate for gate, is taken from that net,
        # and only the logic in front of the rest is copied. Random patterns cannot decide this: a wide equality
        # is almost never true under them and would match any other such net.
        old_structure = {}
        new_structure = {}
        release_nets = {}
        for net in sorted(old.driver):
            release_nets.setdefault(old.signature(net, old_structure), net)
        cone = set()
        boundary = {}
        inside = set()
        stack = [new_points[point] for point in changed]
        while stack:
            net = stack.pop()
            if net in boundary or net in inside:
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f'{name}: {net} has no driver in the patched netlist')
            match = release_nets.get(new.signature(net, new_structure))
            if driver[0] == 'inst' and new.is_logic(driver[1]) and match is None:
                inside.add(net)
                cone.add(driver[1])
                kind, pins = new.instances[driver[1]]
                stack.extend(source for pin, source in pins.items() if new.direction(kind, pin) == 'input')
                continue
            source = match if match is not None else net
            source_driver = old.driver.get(source)
            if source_driver is None:
                raise SystemExit(f'{name}: {net} has no counterpart in the release netlist')
            if source_driver[0] == 'inst':
                if old.instances[source_driver[1]][0] not in cells:
                    raise SystemExit(f'{name}: {net} comes from submodule {source_driver[1]}')
                candidates = [f'{braced(database_name(prefix, source_driver[1]))} {source_driver[2]}']
            else:
                candidates = []
            # a module input, or a driver that repair took away: any release pin that the net reaches
            loads = old.loads.get(source, [])
            if not loads and not candidates:
                raise SystemExit(f'{name}: input {source} reaches no cell of the release netlist')
            for load, load_pin in sorted(loads):
                database_inst, database_pin = inner_pin(old, load, load_pin, prefix)
                candidates.append(f'{braced(database_inst)} {database_pin}')
            boundary[net] = 'pin ' + ' '.join(candidates)
        old_cone = set()
        for point in changed:
            old.cone(old_points[point], old_cone)
        report.append(f'{name}: {len(changed)} endpoints changed, {len(cone)} cells copied from the patched cones, '
                      f'{len(boundary)} nets taken from the release, release cones {len(old_cone)} cells')
        report.extend(f'  {point}' for point in changed)

        # EDIT LIST
        edits.append(f'# {name}')
        edits.append(f'eco_module {braced(prefix.rstrip("/"))}')
        for net, source in boundary.items():
            edits.append(f'eco_source {braced(net)} {source}')
        for net in sorted(inside):
            edits.append(f'eco_net {braced(net)} {braced(database_name(prefix, "eco" + net))}')
        for inst in sorted(cone):
            kind, pins = new.instances[inst]
            connections = ' '.join(f'{pin} {braced(net)}' for pin, net in sorted(pins.items()))
            edits.append(f'eco_cell {braced(database_name(prefix, "eco" + inst))} {kind} {{{connections}}}')
        for point in changed:
            inst, pin = point.rsplit('/', 1)
            database_inst, database_pin = inner_pin(new, inst, pin, prefix)
            edits.append(f'eco_endpoint {braced(database_inst)} {database_pin} {braced(new_points[point])}')

    if not changed_modules:
        raise SystemExit('the patched netlist equals the release netlist')
    Path(arguments.output).write_text('\n'.join(edits) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
