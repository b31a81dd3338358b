# ----------------------------------------------------------------------------
# handoff_lef.py : abstract of the final database for the chip
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# write_abstract_lef gives no SYMMETRY, so strict placers would keep the
# block in R0. Both flips are allowed, because the block is a hard macro
# with its own rows.
if len(re.findall(r"^MACRO ", text, re.M)) != 1:
    sys.exit(f"{source} does not hold exactly one macro")
if re.search(r"^\s*SYMMETRY ", text, re.M):
    sys.exit(f"{source} already has a SYMMETRY statement")
text, count = re.subn(r"^(\s*)CLASS BLOCK ;\n", r"\1CLASS BLOCK ;\n\1SYMMETRY X Y ;\n", text, flags=re.M)
if count != 1:
    sys.exit(f"{source} has {count} CLASS BLOCK statements, not one")

open(target, "w").write(text)
print(f"wrote {target}")
