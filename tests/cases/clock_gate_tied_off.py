import re
import sys

# tie the enable of one clock gate in a copy of a netlist low, as synthesis does for a register that is never
# written, so that the flops behind the gate get no clock edge
source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
gates = list(re.finditer(r"^\s*ICGx\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S))
if len(gates) <= number:
    sys.exit(f"{source}: {len(gates)} clock gates, none numbered {number}")
gate = gates[number]
pins, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b0)", gate.group(2))
if count != 1:
    sys.exit(f"{source}: {gate.group(1)} has no enable pin")
print(f"{target}: enable of {gate.group(1)} tied low")
open(target, "w").write(text[:gate.start(2)] + pins + text[gate.end(2):])
