# Routed delays of the core clock gate, run by nextpnr-ecp5 with --post-route.
import json
import os

REPORT = os.environ.get("TUREEN_GATE_REPORT", "gate_route.json")


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def bel_name(cell):
    return str(cell.bel) if cell.bel else None


def routed_delay(net, cell, port, errors):
    """Shortest and longest routed delay in ns from the net's driver to one user."""
    label = f"{net.name} to {cell.name}.{port}"
    user = None
    for candidate in net.users:
        if candidate.cell.name == cell.name and candidate.port == port:
            user = candidate
    if user is None:
        errors.append(f"{label}: no such user")
        return None
    if not net.driver.cell.bel or not cell.bel:
        errors.append(f"{label}: a cell is not placed")
        return None
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    cursor = ctx.getBelPinWire(user.cell.bel, user.port)
    shortest = longest = 0
    steps = 0

    # WALK BACK FROM THE SINK
    while cursor != source:
        if cursor not in net.wires or not net.wires[cursor].pip or steps > 1000:
            errors.append(f"{label}: the route does not reach the driver")
            return None
        pip = net.wires[cursor].pip
        shortest += ctx.getPipDelay(pip).minDelay()
        longest += ctx.getPipDelay(pip).maxDelay()
        cursor = ctx.getPipSrcWire(pip)
        steps += 1

    # nextpnr falls back to an estimate where a route is missing, so its figure is only a cross-check.
    # ECP5 wires carry no delay of their own, so the two sums must agree exactly.
    if longest != ctx.getNetinfoRouteDelay(net, user):
        errors.append(f"{label}: {longest} ps of pips against {ctx.getNetinfoRouteDelay(net, user)} ps "
                      f"from nextpnr")
        return None
    return [round(ctx.getDelayNS(shortest), 3), round(ctx.getDelayNS(longest), 3)]


def measure(result, errors):
    gates = []
    for name, cell in ctx.cells:
        if cell.type != "DCCA":
            continue
        enable = port_net(cell, "CE")
        if enable is not None and enable.driver.cell is not None and enable.driver.cell.type == "TRELLIS_FF":
            gates.append((cell, enable))
    if len(gates) != 1:
        errors.append(f"{len(gates)} DCCA cells with a registered clock enable, expected exactly 1")
        return

    gate, enable = gates[0]
    flop = enable.driver.cell
    clock = port_net(flop, "CLK")
    result["gate"] = {"cell": gate.name, "bel": bel_name(gate)}
    result["flop"] = {"cell": flop.name, "bel": bel_name(flop)}
    result["enable_route"] = routed_delay(enable, gate, "CE", errors)

    # CLOCK INSERTION
    gate_clock = port_net(gate, "CLKI")
    if clock is None or gate_clock is None or clock.name != gate_clock.name:
        errors.append("the enable flop and the DCCA input are not on the same clock net")
        return
    result["clock_net"] = clock.name
    result["clock_to_flop"] = routed_delay(clock, flop, "CLK", errors)
    result["clock_to_gate"] = routed_delay(clock, gate, "CLKI", errors)


# An exception would stop nextpnr with an error, so it goes into the file instead, where the
# timing summary fails the seed on it.
errors = []
result = {"errors": errors}
try:
    measure(result, errors)
except Exception as error:
    errors.append(f"{type(error).__name__}: {error}")

with open(REPORT, "w") as handle:
    json.dump(result, handle, indent=2)
    handle.write("\n")
for line in errors:
    print("gate route: " + line)
print("gate route: " + json.dumps({key: value for key, value in result.items() if key != "errors"}))
