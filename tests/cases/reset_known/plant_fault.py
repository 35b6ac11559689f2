import re
import sys

# Cuts the sample reset synchronizer off its pin in a copy of the top netlist, so the sample domain never resets
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index('module \\reset_sync$gaillardia_trg.u_reset.u_sample_sync')
end = text.index('endmodule', start)
module = text[start:end]
faulty = re.sub(r'\.RESET_B\([^)]*\)', ".RESET_B(1'b1)", module)
if faulty == module:
    sys.exit('no reset pin found in the sample reset synchronizer')
open(target, 'w').write(text[:start] + faulty + text[end:])
