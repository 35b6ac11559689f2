import re
import sys

band_source, top_source, folder = sys.argv[1], sys.argv[2], sys.argv[3]
instance = re.compile(r'^ *(\w+) +(\S+) +\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(([^()]*)\)')


def write(name, text):
    open(f'{folder}/{name}.v', 'w').write(text)


def tie(text, cell, name, value):
    body = cell.group(0)
    faulty = re.sub(rf'\.{name}\([^()]*\)', f'.{name}({value})', body)
    if faulty == body:
        sys.exit(f'{cell.group(2)} has no {name} pin')
    print(f'{name} of {cell.group(2)} tied to {value}')
    return text[:cell.start()] + faulty + text[cell.end():]


# Every pin of the chosen cells on those nets is tied low
def cut(text, nets, chosen):
    count = 0
    for cell in reversed(list(instance.finditer(text))):
        if not chosen(cell):
            continue
        body = pin.sub(lambda match: f".{match[1]}(1'b0)" if match[2].strip() in nets else match[0], cell.group(0))
        if body != cell.group(0):
            count += 1
            text = text[:cell.start()] + body + text[cell.end():]
    print(f'test_mode cut from {count} cells')
    return text


# Nets that carry test_mode, through the buffers after its port
def test_mode_nets(text):
    cells = list(instance.finditer(text))
    nets = {'test_mode'}
    grown = True
    while grown:
        grown = False
        for cell in cells:
            if cell.group(1).startswith('sg13g2_buf_'):
                pins = {name: net.strip() for name, net in pin.findall(cell.group(3))}
                if pins.get('A') in nets and pins.get('X') not in nets:
                    nets.add(pins['X'])
                    grown = True
    return nets


# PARTITION
# A scan flop loses its scan enable, so its chain captures there instead of shifting, and another flop's scan
# input is tied low, so its chain breaks. In the third copy test_mode reaches no cell, so the reset register drives
# the partition's resets in test mode.
band = open(band_source).read()
flops = [cell for cell in instance.finditer(band) if cell.group(1).startswith('sg13g2_sdf')]
if len(flops) < 4:
    sys.exit(f'{band_source} holds {len(flops)} scan flops')
write('scan_enable_cut', tie(band, flops[len(flops) // 2], 'SCE', "1'b0"))
write('scan_input_tied', tie(band, flops[len(flops) // 4], 'SCD', "1'b0"))

nets = test_mode_nets(band)
faulty = cut(band, nets, lambda cell: not cell.group(1).startswith('sg13g2_buf_'))
if faulty == band:
    sys.exit(f'no cell of {band_source} takes test_mode')
write('test_mode_cut', faulty)

# TOP
# The top's reset muxes lose test_mode while the partitions keep it, so the top's reset stages drive the
# partitions' reset pins in test mode
top = open(top_source).read()
nets = test_mode_nets(top)
faulty = cut(top, nets, lambda cell: cell.group(2).startswith('\\u_reset/'))
if faulty == top:
    sys.exit(f'no reset mux of {top_source} takes test_mode')
write('top_test_mode_cut', faulty)
