#!/usr/bin/env python3
# ============================================================================
# gate_commit_pin.py    Bad netlist case: a gate between pin and flop
# ============================================================================

import re
import sys

# The flush mask bit is gated with the valid pin ahead of its first flop,
# as a request flop written from the pins would need. The gate takes the
# pin's first load, an input buffer or the flop itself.
source, target, port, other = sys.argv[1:5]
connection = re.compile(r"\.(A|D)\(" + re.escape(port) + r"\)")

with open(source) as handle:
    text = handle.read()
if not connection.search(text):
    sys.exit(f"gate_commit_pin.py: no load on {port} in {source}")

text = connection.sub(r".\1(gate_commit_pin_net)", text, count=1)
gate = (f"  AND2x2_ASAP7_75t_R gate_commit_pin (.A({port}),\n"
        f"    .B({other}),\n"
        f"    .Y(gate_commit_pin_net));\n")
text = text.replace("endmodule", f" wire gate_commit_pin_net;\n{gate}endmodule", 1)
with open(target, "w") as handle:
    handle.write(text)
print(f"gate_commit_pin.py: {port} gated with {other} ahead of its flop")
