# deliberate test bug: the test enable of the first clock gate in the
# netlist tied to test_mode instead of scan_en, so that gate stays open in
# capture while shift still works
import re
import sys

netlist = sys.argv[1]
with open(netlist) as file:
    text = file.read()
gate = re.search(r"\bsg13g2_slgcp_1\s+(\S+)\s*\(([^;]*?)\);", text)
if gate is None:
    sys.exit(f"no sg13g2_slgcp_1 in {netlist}")
pins, count = re.subn(r"\.SCE\(\s*[^)]*?\s*\)", ".SCE(test_mode)", gate.group(2))
if count != 1:
    sys.exit(f"no single SCE pin on {gate.group(1)} in {netlist}")
text = text[:gate.start(2)] + pins + text[gate.end(2):]
with open(netlist, "w") as file:
    file.write(text)
print(f"{gate.group(1)}: SCE tied to test_mode")
