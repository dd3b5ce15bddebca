# deliberate test bug: the clock-to-output rise table of one output made
# 30 ps later in a timing model
import re
import sys

library, pin = sys.argv[1], sys.argv[2]
with open(library) as lines:
    text = lines.read()

start = text.index(f'pin("{pin}")')
table = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)(")')
found = table.search(text, start)
if not found or "pin(" in text[start + 1:found.start()]:
    sys.exit(f"no cell_rise table at {pin} in {library}")
values = ",".join(f"{float(value) + 0.030:.5f}" for value in found.group(2).split(","))
print(f"{pin} cell_rise {found.group(2)} made {values}")
text = text[:found.start(2)] + values + text[found.end(2):]
with open(library, "w") as out:
    out.write(text)
