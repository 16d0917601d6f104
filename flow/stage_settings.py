import re
import sys

import yaml

config, variables, *stages = sys.argv[1:]
documented = yaml.safe_load(open(variables))
assignment = re.compile(r"(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:=|:=|\?=|\+=)")

# LOGICAL LINES
# A line that is neither a comment nor a plain assignment stops the stamp, because a conditional
# or an include could hide a setting from it.
text = open(config).read().replace("\\\n", " ")
settings = []
for line in text.splitlines():
    line = " ".join(line.split())
    if not line or line.startswith("#"):
        continue
    match = assignment.match(line)
    if not match:
        sys.exit(f"{config}: not an assignment: {line}")

    # STAGES THAT SEE IT
    # The stock flow unsets, in each of its stages, every variable that it documents for other
    # stages only; undocumented variables reach every stage.
    seen_in = (documented.get(match.group(1)) or {}).get("stages") or ["All stages"]
    if "All stages" in seen_in or set(seen_in) & set(stages):
        settings.append(line)
print("\n".join(settings))
