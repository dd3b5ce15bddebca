# deliberate test bug: the scan input of the first flop of chain 3 tied
# low in the netlist, so the chain no longer carries scan_in[3]
import re
import sys

netlist, chain_log = sys.argv[1], sys.argv[2]
with open(chain_log) as log:
    first = re.search(r"^Chain 3: \d+ flops, from (\S+) to ", log.read(), re.M).group(1)
name = first.replace("\\", "")

with open(netlist) as file:
    text = file.read()
cell = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;])*?\.SCD\()([^)]*)(\))")
text, count = cell.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"no single scan input of {name} in {netlist}")
with open(netlist, "w") as file:
    file.write(text)
print(f"{name}: SCD tied to 1'b0")
