#!/usr/bin/env python3
# Shift port registers for the sign-off configuration

import re
import sys

BEGIN = "# begin shift port registers (scripts/offset_registers.py)"
END = "# end shift port registers"
STEPS = {0: "on the undelayed test clock", 1: "clocked about 2 ns after group 0",
         2: "clocked about 4 ns after group 0", 3: "clocked about 6 ns after group 0"}


def fail(message):
    print(f"FAIL offset_registers: {message}", flush=True)
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: offset_registers.py [--check] CHAINS_REPORT CONFIG.toml")
    report, config = arguments
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"{report} not readable: {error.strerror}")

    # chain ends by stagger group
    ends = {}
    for line in lines[1:]:
        if line.startswith("balance"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            fail(f"{report}: unparsed line '{line}'")
        group = int(fields[1])
        ends.setdefault(group, []).extend(fields[3:5])
    if sorted(ends) != [0, 1, 2, 3] or any(len(names) != 4 for names in ends.values()):
        fail(f"{report}: expected two chains in each of four groups")

    # write the block between its markers
    block = [BEGIN]
    for group in sorted(ends):
        names = ", ".join(f'"{name}"' for name in ends[group])
        block += ["[[timing.offset]]", f"name = [{names}]",
                  f'reason = "scan chain ends of stagger group {group}, {STEPS[group]} in shift mode"', ""]
    block += ["[[timing.offset]]", 'name = ["busy_core$_DFF_PN1_", "ring_dout_core$_DFFE_PN0P_"]',
              'reason = "busy and ring output registers, which the tester strobes like the scan outputs in shift mode"', "",
              "[[timing.offset]]", 'name = ["u_core.u_event_port.u_valid_hold.in$_DFF_PN0_"]',
              'reason = "event valid register on the event clock, which passes all three delay lines in shift mode"',
              END]
    text = open(config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        fail(f"{config}: no block between '{BEGIN}' and '{END}'")
    written = pattern.sub(lambda _: "\n".join(block), text)
    count = sum(len(names) for names in ends.values()) + 3

    # compare only, for the project checks
    if check:
        if written != text:
            fail(f"{config} does not list the chain ends of {report}: run scripts/offset_registers.py")
        print(f"PASS offset_registers: {count} listed registers match {report}", flush=True)
        return
    open(config, "w").write(written)
    print(f"offset_registers: {count} registers written to {config}", flush=True)


if __name__ == "__main__":
    main()
