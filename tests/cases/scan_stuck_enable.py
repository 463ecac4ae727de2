import re
import sys

# tie the scan enable of one scan flop in a copy of a netlist low, so that the flop takes its functional input
# while the chain shifts; the chains still trace, and only the shift simulation can see the fault
source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
flops = list(re.finditer(r"^\s*SDFHx\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S))
if len(flops) <= number:
    sys.exit(f"{source}: {len(flops)} scan flops, none numbered {number}")
flop = flops[number]
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{source}: {flop.group(1)} has no scan enable pin")
print(f"{target}: scan enable of {flop.group(1)} tied low")
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
