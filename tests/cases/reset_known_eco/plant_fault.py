import re
import sys

# Puts the reset of every flop that the edit list takes back on its island's tie high, in a copy of the ECO's netlist
edits, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def statement(name):
    match = re.search(r'\n\s*\w+\s+' + re.escape(name) + r'\s*\(([^;]*)\);', text)
    if not match:
        sys.exit('no instance %s in %s' % (name, source))
    return match


flops = []
for line in open(edits):
    words = line.split('#', 1)[0].split()
    if len(words) == 3 and words[0] == 'take' and re.match(r'sg13g2_s?df', words[2]):
        flops.append(words[1])
if not flops:
    sys.exit('the edit list takes no flop')

for flop in flops:
    island = re.match(r'(spare_island_\d+)_', flop)
    if not island:
        sys.exit('%s is in no spare island' % flop)
    tie = re.search(r'\.L_HI\(([^)]*)\)', statement(island.group(1) + '_tie_high').group(1))
    if not tie:
        sys.exit('%s_tie_high drives no net' % island.group(1))
    match = statement(flop)
    reset = re.search(r'\.RESET_B\(([^)]*)\)', match.group(1))
    if not reset or reset.group(1).strip() == tie.group(1).strip():
        sys.exit('%s/RESET_B is not off its tie high, so there is nothing to plant' % flop)
    start = match.start(1) + reset.start(1)
    end = match.start(1) + reset.end(1)
    text = text[:start] + tie.group(1) + text[end:]
    print('%s/RESET_B moved from %s to %s' % (flop, reset.group(1).strip(), tie.group(1).strip()))

open(target, 'w').write(text)
