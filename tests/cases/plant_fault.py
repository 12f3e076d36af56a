#!/usr/bin/env python3
# ============================================================================
# plant_fault.py  Deliberate test bugs planted in a built netlist
# ============================================================================
"""Plants one deliberate test bug in a netlist, in place.

Sign-off's fault runs call it on their own copy of the build, so that the
project's guards can be seen to fail. Usage:
    plant_fault.py withdrawn-sram NETLIST.v
    plant_fault.py shared-port NETLIST.v MODULE KEPT MOVED
    plant_fault.py open-scan NETLIST.v MODULE
    plant_fault.py tied-reset NETLIST.v MODULE PORT
"""

import os
import re
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
SPARE = "planted_spare"


def module_span(text, name):
    match = re.search(r"\bmodule\s+%s\b.*?\bendmodule\b" % re.escape(name), text, re.S)
    if not match:
        sys.exit("plant_fault: module %s not found" % name)
    return match.start(), match.end()


def connected(net):
    return re.compile(r"(\.\w+\s*\(\s*)%s(\s*\))" % re.escape(net))


def withdrawn_sram(text):
    with open(os.path.join(CASES, "sram_128x64_instance.v")) as case:
        return text + "\n" + case.read(), "module sram_128x64_instance with fakeregfile_128x64"


# The moved port's driver and loads keep a spare net, and the port is
# assigned from the kept one. The slice's two constant outputs were written
# this way in Run record 09 (a tie for each constant output).
def shared_port(body, kept, moved):
    if re.search(r"\bassign\s+%s\s*=" % re.escape(moved), body):
        sys.exit("plant_fault: %s is already assigned" % moved)
    body, count = connected(moved).subn(r"\g<1>%s\g<2>" % SPARE, body)
    if count == 0:
        sys.exit("plant_fault: no pin on %s" % moved)
    header = body.index(");") + 2
    body = body[:header] + "\n wire %s;" % SPARE + body[header:]
    body = body.replace("endmodule", " assign %s = %s;\nendmodule" % (moved, kept))
    return body, "%s moved onto the net of %s" % (moved, kept)


def open_scan(body):
    flop = re.search(r"^\s*SDFH\w*\s+(\\\S+|\w+)\s*\([^;]*?\);", body, re.M)
    if not flop:
        sys.exit("plant_fault: no scan flip-flop")
    pins, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", flop.group(0))
    if count != 1:
        sys.exit("plant_fault: %s has no SI pin" % flop.group(1))
    body = body[:flop.start()] + pins + body[flop.end():]
    return body, "scan input of %s tied low" % flop.group(1).strip()


# Every pin on the port's net is tied to 1, the inactive level of an
# active-low reset, so no register is ever reset and each stays X.
def tied_reset(body, port):
    if re.search(r"\bassign\b[^;]*\b%s\b" % re.escape(port), body):
        sys.exit("plant_fault: %s is read by an assign" % port)
    body, count = connected(port).subn(r"\g<1>1'b1\g<2>", body)
    if count == 0:
        sys.exit("plant_fault: no pin on %s" % port)
    return body, "%d pin(s) on %s tied high" % (count, port)


PLANTS = {
    "withdrawn-sram": (0, withdrawn_sram),
    "shared-port": (3, shared_port),
    "open-scan": (1, open_scan),
    "tied-reset": (2, tied_reset),
}


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in PLANTS:
        sys.exit(__doc__)
    needed, plant = PLANTS[sys.argv[1]]
    path, arguments = sys.argv[2], sys.argv[3:]
    if len(arguments) != needed:
        sys.exit(__doc__)
    with open(path) as netlist:
        text = netlist.read()

    if needed:
        start, end = module_span(text, arguments[0])
        body, said = plant(text[start:end], *arguments[1:])
        text = text[:start] + body + text[end:]
    else:
        text, said = plant(text)

    with open(path, "w") as netlist:
        netlist.write(text)
    print("plant_fault: deliberate test bug in %s, %s" % (path, said))


if __name__ == "__main__":
    main()
