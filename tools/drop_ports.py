import re
import sys

# the named outputs of the top become plain wires, so that the netlist matches a reference without them
names = sys.argv[1:]
text = sys.stdin.read()
for name in names:
    text = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(name) + r"\s*;",
                  r"\1wire\2" + name + ";", text, flags=re.MULTILINE)
    text = re.sub(r"(module\s+\S+\s*\()([^;]*?)\);", lambda match: match.group(1) + re.sub(
        r",?\s*\\?" + re.escape(name) + r"\b\s*(?=[,)]|$)", "", match.group(2)) + ");", text, count=1, flags=re.DOTALL)
sys.stdout.write(text)
