import os
import re
import sys

# One buffer of the placed lane is moved 10 um under the first memory, into its 20 um keep-out.
path = sys.argv[1]
text = open(path).read()
memory = re.search(r"^    - \S+ RM_IHPSG13_1P_\S+ \+ FIXED \( (-?\d+) (-?\d+) \) N ;$", text, re.M)
buffer = re.search(r"^    - (\S+) (sg13g2_buf_\S+) \+ PLACED \( -?\d+ -?\d+ \) (\S+) ;$", text, re.M)
if not memory or not buffer:
    sys.exit(f"keepout_cell: {path} has no fixed memory or no placed buffer")
x = int(memory.group(1)) + 50000
y = int(memory.group(2)) - 10000
moved = f"    - {buffer.group(1)} {buffer.group(2)} + PLACED ( {x} {y} ) {buffer.group(3)} ;"
with open(path + ".new", "w") as handle:
    handle.write(text[:buffer.start()] + moved + text[buffer.end():])
os.replace(path + ".new", path)
print(f"keepout_cell: {buffer.group(1)} moved to ({x / 1000:g} {y / 1000:g})")
