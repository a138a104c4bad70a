# Routed delays of the host pin nets that doc/host_timing.rst budgets, run by nextpnr-ecp5 --run on a routed JSON
import re

LUT_INPUTS = ("A", "B", "C", "D")
MAX_LUTS = 6


def route_delay(net, user):
    # nextpnr estimates the delay of a net without routing, so refuse one
    if len(net.wires) == 0:
        raise SystemExit(f"pin_delays: net {net.name} is not routed")
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def is_lut(cell, port):
    if cell.type != "TRELLIS_COMB" or port not in LUT_INPUTS:
        return False
    return "MODE" not in cell.params or str(cell.params["MODE"]) == "LOGIC"


# Address pins to the first register or RAM pin, through LUTs. The index
# tables that synthesis builds on A[7:2] put a few LUTs in front of some
# registers, so those paths are followed through them.
address = {}


def follow(pin, net, routing, luts):
    for user in net.users:
        cell = user.cell
        if cell.type == "IOLOGIC":
            continue
        delay = routing + route_delay(net, user)
        if is_lut(cell, user.port):
            if luts == MAX_LUTS:
                raise SystemExit(f"pin_delays: host_a[{pin}] passes more than {MAX_LUTS} LUTs at {cell.name}")
            output = cell.ports["F"].net
            if output is not None:
                follow(pin, ctx.nets[output.name], delay, luts + 1)
            continue
        key = (pin, cell.name, f"{cell.type}.{user.port}", luts)
        address[key] = max(delay, address.get(key, 0.0))


enable = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    match = re.match(r"host_a\[(\d+)\]\$tr_io$", driver.cell.name)
    if match:
        follow(int(match.group(1)), net, 0.0, 0)
        continue
    for user in net.users:
        if driver.cell.name.startswith("host.host_d_oe") and user.cell.name.startswith("host_d["):
            # the enable passes an inverting LUT on its way to the PIO
            output = ctx.nets[user.cell.ports["F"].net.name]
            longest = 0.0
            for sink in output.users:
                longest = max(longest, route_delay(output, sink))
            enable.append((route_delay(net, user) + longest, f"host_d_oe -> {user.cell.name} -> PIO, routing only"))

if not address or not enable:
    raise SystemExit("pin_delays: no routed address or host_d enable net found")
for (pin, cell, sink, luts), delay in sorted(address.items(), key=lambda item: -item[1]):
    print(f"host_a[{pin}] -> {cell} {sink}, {luts} LUT{'' if luts == 1 else 's'}, routing {delay:.3f} ns")
for delay, text in sorted(enable, reverse=True)[:4]:
    print(f"{text}: {delay:.3f} ns")
