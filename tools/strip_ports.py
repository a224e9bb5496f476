"""Takes output ports off a copy of a flat netlist for the equivalence check."""
import re
import sys

# The pad that drove a removed port gets its core input tied low, as in the
# RTL. The pads are boxes to the checker, so a constant on the scan_en port
# would not reach the scan flops: their scan enable pins are tied low here.
# Only scan flops are touched, because the clock gates' SCE pins carry
# test_mode in the RTL as well.
SCAN_FLOP = re.compile(r"(\bsg13g2_sdf\w+\s+\S+\s*\()([^;]*)(\);)")

names = sys.argv[1:]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\n", "", text, flags=re.M)
    text = re.sub(r"\(\s*" + name + r"(\[\d+\])?\s*\)", "()", text)
    pattern = r"(u_pad_" + name + r"_\d+\s*\([^;]*?\.c2p\()[^)]*(\))"
    text = re.sub(pattern, r"\g<1>1'b0\2", text, flags=re.S)


def hold_scan_enable(match):
    pins = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", match.group(2))
    return match.group(1) + pins + match.group(3)


text = SCAN_FLOP.sub(hold_scan_enable, text)
sys.stdout.write(text)
