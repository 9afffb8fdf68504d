import os
import re
import sys

# The capacitance unit of a corner's parasitics is set to the given scale of the extraction. The file is
# written anew and moved into place, so that a linked build folder keeps its own copy.
path, scale = sys.argv[1], sys.argv[2]
text = open(path).read()
unit = re.compile(r"^\*C_UNIT \S+ PF$", re.M)
if len(unit.findall(text)) != 1:
    sys.exit(f"raise_capacitance: {path} does not hold exactly one capacitance unit")
with open(path + ".new", "w") as handle:
    handle.write(unit.sub(f"*C_UNIT {scale} PF", text, count=1))
os.replace(path + ".new", path)
print(f"raise_capacitance: {path} with capacitance x{scale}")
