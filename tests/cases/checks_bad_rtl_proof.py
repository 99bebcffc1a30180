#!/usr/bin/env python3
# ============================================================================
# checks_bad_rtl_proof.py
# Routed top with one flop's next state inverted
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: checks_bad_rtl_proof.py NETLIST OUTPUT INSTANCE")

source, target, instance = sys.argv[1:]
text = open(source).read()

# The flop's D pin is moved behind an inverter of the kit
pattern = re.compile(r"(SDFHx\d+_ASAP7_75t_\w+ " + re.escape(instance) + r" +\([^;]*?\.D\()([^)]*)(\))", re.S)
match = pattern.search(text)
if match is None or text.count("endmodule") != 1:
    sys.exit(f"flop {instance} not found in {source}")

net = match.group(2).strip()
text = text[:match.start(2)] + "rtl_proof_bad_d" + text[match.end(2):]
text = text.replace("endmodule",
                    "wire rtl_proof_bad_d;\n"
                    f" INVx1_ASAP7_75t_R rtl_proof_bad (.A({net} ), .Y(rtl_proof_bad_d));\n"
                    "endmodule")
open(target, "w").write(text)
