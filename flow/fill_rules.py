# ---------------------------------------------------------------------------
# fill_rules.py  Platform fill rules without TopMetal2
# ---------------------------------------------------------------------------

import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    rules = json.load(file)
del rules["layers"]["TopMetal2"]
with open(target, "w") as file:
    json.dump(rules, file, indent=4)
