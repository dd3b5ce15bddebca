# deliberate test bug: the test enable of the clock gate above
# u_cfg.g_skid_word[0] tied to test_mode instead of scan_en, so that gate
# stays open in capture while shift still works
import re
import sys

netlist = sys.argv[1]
with open(netlist) as file:
    text = file.read()

# Each net's driving buffer or gate, and every instance's pins.
instances = {}
drivers = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for output in ("X", "GCLK"):
        if output in pins:
            drivers[pins[output]] = name

flop = next((name for name in instances if name.startswith("\\u_cfg.g_skid_word[0].word[")), None)
if flop is None:
    sys.exit(f"no flop of u_cfg.g_skid_word[0] in {netlist}")
net = instances[flop][1]["CLK"]
gate = None
for level in range(8):
    driver = drivers.get(net)
    if driver is None:
        break
    cell, pins = instances[driver][0], instances[driver][1]
    if cell == "sg13g2_slgcp_1":
        gate = driver
        break
    net = pins["A"]
if gate is None or gate.lstrip("\\").startswith("spare_"):
    sys.exit(f"no clock gate above {flop} in {netlist}")

cell, pins, start, end = instances[gate]
body, count = re.subn(r"\.SCE\(\s*[^)]*?\s*\)", ".SCE(test_mode)", text[start:end])
if count != 1:
    sys.exit(f"no single SCE pin on {gate} in {netlist}")
with open(netlist, "w") as file:
    file.write(text[:start] + body + text[end:])
print(f"{gate}: SCE tied to test_mode")
