import re
import sys

# turn the first two-input AND of a netlist into an OR, in place; the equivalence check must then fail
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"^(\s*)AND2(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\()", text, flags=re.M)
if not gate:
    sys.exit(f"{path}: no two-input AND to swap")
swapped = f"{gate.group(1)}OR2{gate.group(2)}{gate.group(3)}"
print(f"{path}: {gate.group(0).strip()} becomes {swapped.strip()}")
open(path, "w").write(text[:gate.start()] + swapped + text[gate.end():])
