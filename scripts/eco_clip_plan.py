"""Plans the clip status ECO on release 1.2's routed netlist, in spare cells only.

    python3 scripts/eco_clip_plan.py ROUTED.v ROUTED.def CHAINS.txt PLAN.tcl ROLES.txt LIBERTY... [--reference REF.v]
        [--avoid AVOIDED.txt]

The change's logic is written below as two-input gates over nets that the routed netlist already
has. Those nets are found by their signatures against functions computed from the registers that
they depend on. Each gate then takes a free spare of its master, the one that adds the least wire,
and the flag takes a spare flop beside a leaf of group 0's always-on tree. With --reference, the
next states of the flag and of the two rewired registers are compared with the patched RTL's
netlist over the same random patterns before any layout is touched. AVOIDED.txt names spares
("spare INSTANCE") whose pins the router could not reach past the held wires.
"""
import itertools
import math
import re
import sys
from collections import defaultdict

import eco_netlist as E

E.WIDTH = 1 << 15
E.PASSES = 1
E.MASK = (1 << E.WIDTH) - 1
MASK = E.MASK

# REPEATERS
# No new net runs more than 0.55 mm from its source to a reader without a spare buffer: an x2
# spare drives that much wire in about 0.4 ns at the slow corner.
REPEATER_SPAN_UM = 550.0
MAX_FANOUT = 8                  # the kit's limit, which sign-off holds
CLOCK_LEAF_MAX_SINKS = MAX_FANOUT - 1
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def fail(text):
    print(f"eco_clip_plan: {text}", file=sys.stderr)
    sys.exit(1)


# LAYOUT
def read_places(path):
    places = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                                int(match.group(4)) / 1000.0)
    if not places:
        fail(f"no placed component in {path}")
    return places


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for line in source:
            match = re.match(r"chain (\d+) group (\d+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"group": int(match.group(2)), "flops": []}
            elif current is not None and line.startswith("  ") and line.strip():
                chains[current]["flops"].append(line.strip())
    if not chains:
        fail(f"no chain in {path}")
    return chains


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main(routed_path, def_path, chains_path, plan_path, roles_path, *rest):
    reference_path = None
    avoided = set()
    liberty = list(rest)
    if "--reference" in liberty:
        index = liberty.index("--reference")
        reference_path = liberty[index + 1]
        del liberty[index:index + 2]
    if "--avoid" in liberty:
        index = liberty.index("--avoid")
        with open(liberty[index + 1]) as source:
            avoided = {line.split()[1] for line in source if line.split()[:1] == ["spare"]}
        del liberty[index:index + 2]
    library = E.read_liberty(liberty)
    routed = E.Netlist(routed_path)
    places = read_places(def_path)
    chains = read_chains(chains_path)
    simulation = E.Simulation(routed, library)
    values, evaluate = simulation.run(0)
    for net in list(simulation.driver):
        evaluate(net)

    sinks = defaultdict(list)
    for name, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            if not E.is_output(library[master], pin):
                sinks[net].append((name, pin))

    def where(name):
        if name not in places:
            fail(f"instance {name} is not placed")
        return places[name][1:]

    pin_cache = {}

    def pins_of(net):
        if net in pin_cache:
            return pin_cache[net]
        points = [where(inst) for inst, _ in sinks[net]]
        source = simulation.driver.get(net)
        if source and source[0] not in ("port", "assign", "const"):
            points.append(where(source[0]))
        pin_cache[net] = points
        return points

    by_value = defaultdict(list)
    for net, value in values.items():
        if not net.startswith("1'b"):
            by_value[value].append(net)

    def register(stem):
        found = [name for name in routed.cells if name.split("$")[0] == stem]
        if len(found) != 1:
            fail(f"register {stem} matches {found[:3]}")
        master, pins = routed.cells[found[0]]
        return found[0], pins

    def stored(stem):
        return values[register(stem)[1]["Q"]]

    # ANCHORS
    # Registers with a reset value of 1 hold their complement (a reset flop with its D and Q
    # inverted), so each compare is tried with either polarity of the ceiling.
    def less(a, b):
        below = 0
        equal = MASK
        for bit in reversed(range(len(a))):
            below |= equal & ~a[bit] & b[bit]
            equal &= ~(a[bit] ^ b[bit]) & MASK
        return below & MASK

    anchors = {}

    def anchor(label, value):
        nets = by_value.get(value, [])
        if not nets:
            return False
        anchors[label] = nets
        return True

    for color in range(4):
        code = [stored(f"g_color[{color}].u_inv_lane.out_code[{bit}]") for bit in range(10)]
        ceiling = [stored(f"code_ceiling[{color * 10 + bit}]") for bit in range(10)]
        if not (anchor(f"below_{color}", less(code, ceiling)) or
                anchor(f"below_{color}", less(code, [~bit & MASK for bit in ceiling]))):
            fail(f"no net holds color {color}'s compare of its code with its ceiling")
    valid = sorted((name for name in routed.cells if name.startswith("g_color[0].u_inv_lane.valid_pipe[")),
                   key=lambda name: int(re.search(r"\[(\d+)\]\$", name).group(1)))
    anchors["lane_valid"] = [routed.cells[valid[-1]][1]["Q"]]
    anchors["hold_write"] = by_value[stored("u_apb_regs.hold_write")]
    anchors["hold_wdata_0"] = by_value[stored("u_apb_regs.hold_wdata[0]")]
    address = [stored(f"u_apb_regs.hold_addr[{bit}]") for bit in range(12)]
    for bit in range(12):
        anchors[f"hold_addr_{bit}"] = by_value[address[bit]]
    apb_up_seen = values[register("u_apb_regs.u_apb_sync.q[2]")[1]["Q"]]
    request = (stored("u_apb_regs.up_stages[3]") & apb_up_seen &
               (stored("u_apb_regs.request_late") ^ stored("u_apb_regs.ack_toggle")))
    if not anchor("request", request):
        fail("no net holds the core side's request")

    # Address decode of 0x034 from the bridge's own decode terms, each found by its literals.
    target = 0x034
    literal = [address[bit] if target >> bit & 1 else ~address[bit] & MASK for bit in range(12)]
    terms = {}
    for size in range(2, 12):
        for bits in itertools.combinations(range(12), size):
            value = MASK
            for bit in bits:
                value &= literal[bit]
            if by_value.get(value):
                terms[bits] = ("true", by_value[value])
            elif by_value.get(~value & MASK):
                terms[bits] = ("complement", by_value[~value & MASK])
    for bits, (polarity, nets) in sorted(terms.items()):
        print(f"decode term over address bits {list(bits)}: {polarity} {nets[:3]}")
    wanted = {(0, 1, 2, 3): "complement", (6, 7): "true", (8, 9, 10, 11): "true"}
    for bits, polarity in wanted.items():
        if terms.get(bits, ("", []))[0] != polarity:
            fail(f"the decode term over address bits {list(bits)} is not in the netlist as planned")
    anchors["address_low_n"] = terms[(0, 1, 2, 3)][1]
    anchors["address_67_zero"] = terms[(6, 7)][1]
    anchors["address_high_zero"] = terms[(8, 9, 10, 11)][1]

    response_error, response_error_pins = register("u_apb_regs.resp_error")
    response_bit, response_bit_pins = register("u_apb_regs.resp_rdata[0]")
    anchors["error_next"] = [response_error_pins["D"]]
    anchors["rdata_next"] = [response_bit_pins["D"]]
    for label, nets in sorted(anchors.items()):
        print(f"anchor {label}: {nets[:4]}")

    # LOGIC
    # Gates over anchors (a:), new nets (n:) and the flag's pins (flag:Q, flag:Q_N), in two-input
    # NAND and NOR where they can be, since each spare group has one OR and one AND. The compare of
    # the farthest color is taken through an inverter beside its source, so that the code
    # register's own path sees one small load, and it enters the flag's last gate.
    gates = [
        ("flag_d", "sg13g2_nand2_2", {"A": "n:set_2_n", "B": "n:keep_or_set_n"}, "Y"),
        ("keep_or_set_n", "sg13g2_nor2_2", {"A": "n:set_013", "B": "n:keep"}, "Y"),
        ("keep", "sg13g2_nor2_2", {"A": "flag:Q_N", "B": "n:clear"}, "Y"),
        ("set_013", "sg13g2_and2_1", {"A": "a:lane_valid", "B": "n:code_013_high"}, "X"),
        ("code_013_high", "sg13g2_nand2_2", {"A": "n:code_01_low", "B": "a:below_3"}, "Y"),
        ("code_01_low", "sg13g2_inv_2", {"A": "n:code_01_high"}, "Y"),
        ("code_01_high", "sg13g2_nand2_2", {"A": "a:below_0", "B": "a:below_1"}, "Y"),
        ("set_2_n", "sg13g2_nand2_2", {"A": "a:lane_valid", "B": "n:code_2_high"}, "Y"),
        ("code_2_high", "sg13g2_inv_2", {"A": "a:below_2"}, "Y"),
        ("address_45_n", "sg13g2_nand2_2", {"A": "a:hold_addr_4", "B": "a:hold_addr_5"}, "Y"),
        ("address_high_n", "sg13g2_nand2_2", {"A": "a:address_67_zero", "B": "a:address_high_zero"}, "Y"),
        ("address_high", "sg13g2_nor2_2", {"A": "n:address_45_n", "B": "n:address_high_n"}, "Y"),
        ("address_low", "sg13g2_inv_2", {"A": "a:address_low_n"}, "Y"),
        ("select", "sg13g2_and2_1", {"A": "n:address_high", "B": "n:address_low"}, "X"),
        ("select_n", "sg13g2_inv_2", {"A": "n:select"}, "Y"),
        ("error_d", "sg13g2_and2_1", {"A": "a:error_next", "B": "n:select_n"}, "X"),
        ("read", "sg13g2_nor2_2", {"A": "n:select_n", "B": "a:hold_write"}, "Y"),
        ("rdata_d", "sg13g2_mux2_1", {"A0": "a:rdata_next", "A1": "flag:Q", "S": "n:read"}, "X"),
        ("write_n", "sg13g2_nand2_2", {"A": "a:request", "B": "a:hold_write"}, "Y"),
        ("data_n", "sg13g2_nand2_2", {"A": "a:hold_wdata_0", "B": "n:select"}, "Y"),
        ("clear", "sg13g2_nor2_2", {"A": "n:write_n", "B": "n:data_n"}, "Y"),
    ]
    taps = {"code_2_high"}
    critical = {"n:" + name for name in ("flag_d", "keep_or_set_n", "set_2_n", "set_013", "code_013_high", "code_01_low",
                                          "code_01_high", "code_2_high")}
    functions = {"sg13g2_nand2_2": lambda a, b: ~(a & b), "sg13g2_nor2_2": lambda a, b: ~(a | b),
                 "sg13g2_or2_1": lambda a, b: a | b, "sg13g2_and2_1": lambda a, b: a & b,
                 "sg13g2_inv_2": lambda a: ~a, "sg13g2_buf_2": lambda a: a,
                 "sg13g2_mux2_1": lambda a0, a1, s: (a1 & s) | (a0 & ~s)}

    def next_states(value_of, flag_q):
        """Next states of the flag, resp_error and resp_rdata[0] from the gates, in any order."""
        net = {}

        def read(ref):
            kind, name = ref.split(":", 1)
            if kind == "a":
                return value_of(anchors[name][0])
            if kind == "flag":
                return flag_q if name == "Q" else ~flag_q & MASK
            return net.get(name)

        for _ in gates:
            for name, master, inputs, _ in gates:
                values_in = [read(inputs[pin]) for pin in sorted(inputs)]
                if name not in net and all(value is not None for value in values_in):
                    net[name] = functions[master](*values_in) & MASK
        return net["flag_d"], net["error_d"], net["rdata_d"]

    # SPARES
    spares = {}
    for name, (master, x, y) in places.items():
        if SPARE.match(name) and name not in avoided:
            spares[name] = (master, (x, y))
    print(f"spares: {len(spares)} gates and flops, {len(avoided)} left out because the router cannot reach a pin")

    def driver_point(net):
        source = simulation.driver.get(net)
        if source and source[0] not in ("port", "assign", "const"):
            return where(source[0])
        return pins_of(net)[0]

    # THE FLAG AND ITS CLOCK, RESET, SCAN ENABLE AND CHAIN
    # The flag joins a shortest chain, so that the chains stay within one flop of each other, and
    # so takes a leaf of that chain's group's always-on tree, the clock that the RTL gives the
    # bridge. Of those leaves and the spare flops beside them, it takes the place where the
    # farthest of the compares and lane 0's valid reach it soonest, with the register bridge's
    # nets, which have time to spare, weighed less.
    shortest = min(len(chain["flops"]) for chain in chains.values())
    short_chains = {number for number, chain in chains.items() if len(chain["flops"]) == shortest}
    longest = max(len(chain["flops"]) for chain in chains.values())
    if longest - (shortest + 1) > 1:
        fail("no chain can take the flag within one flop of the others")
    groups = {chains[number]["group"] for number in short_chains}
    print(f"chains of {shortest} to {longest} flops: the flag joins one of chains {sorted(short_chains)} "
          f"(groups {sorted(groups)})")
    def tree_root(net):
        """The gate at the root of a clock net's tree, and the buffers between them."""
        depth = 0
        while True:
            source = simulation.driver.get(net)
            if not source or source[0] in ("port", "assign"):
                return None, depth
            master, pins = routed.cells[source[0]]
            if re.match(r"sg13g2_(buf|clkbuf)", master):
                net = pins["A"]
                depth += 1
                continue
            return source[0], depth

    flops = [(name, point) for name, (master, point) in spares.items() if master == "sg13g2_sdfbbp_1"]
    bridge = where(response_bit)
    sources = [driver_point(anchors[label][0]) for label in ("below_0", "below_1", "below_2", "below_3", "lane_valid")]
    # Only leaves as deep as the tree's deepest are taken: a shallow leaf clocks the flag up to a
    # nanosecond early, which takes that much from its set path and gives a hold miss to the next
    # flop of its chain.
    candidates = []
    deepest = defaultdict(int)
    for net, loads in sinks.items():
        if not net.startswith("clknet_leaf_"):
            continue
        root, depth = tree_root(net)
        match = re.match(r"u_clk_rst\.g_group\[(\d)\]\.u_aon\.u_gate$", root or "")
        if match and int(match.group(1)) in groups:
            deepest[root] = max(deepest[root], depth)
            candidates.append((net, int(match.group(1)), root, depth, len(loads)))
    leaves = [(net, group, pins_of(net)) for net, group, root, depth, loads in candidates
              if depth == deepest[root] and loads <= CLOCK_LEAF_MAX_SINKS]
    best = None
    for flop, point in flops:
        reach = max(distance(point, source) for source in sources) + 0.3 * distance(point, bridge)
        for net, group, points in leaves:
            cost = reach + 4 * min(distance(point, pin) for pin in points)
            if best is None or cost < best[0]:
                best = (cost, flop, point, net, group)
    _, flag, flag_point, clock_leaf, group = best
    print(f"flag: {flag} at ({flag_point[0]:.1f}, {flag_point[1]:.1f}), clock leaf {clock_leaf} of group {group}'s "
          f"always-on tree, {tree_root(clock_leaf)[1]} buffers deep ({len(sinks[clock_leaf])} sinks before)")

    def nearest_net(pattern, point, limit, leaf_pins=None):
        """The nearest net of a tree with a free load; with leaf_pins, only a leaf whose loads are
        all such pins, so that the flag sits behind as many cells as the tree's other sinks."""
        found = None
        for net, loads in sinks.items():
            if not re.match(pattern, net) or len(loads) >= limit:
                continue
            if leaf_pins is not None and any(pin not in leaf_pins for inst, pin in loads):
                continue
            cost = min(distance(point, pin) for pin in pins_of(net))
            if found is None or cost < found[0]:
                found = (cost, net)
        if found is None:
            fail(f"no net like {pattern} near the flag")
        return found[1]

    reset_fanout = min(MAX_FANOUT, max(len(loads) for net, loads in sinks.items() if net.startswith("reset_tree_core_")))
    scan_fanout = min(MAX_FANOUT, max(len(loads) for net, loads in sinks.items() if net.startswith("scan_enable_")))
    # The reset must come from a leaf of the core reset tree: a net that drives buffers there would
    # put the flag behind fewer cells than every other reset pin.
    reset_net = nearest_net(r"reset_tree_core_", flag_point, reset_fanout, leaf_pins={"RESET_B", "SET_B"})
    scan_enable = nearest_net(r"scan_enable_", flag_point, scan_fanout)
    print(f"flag reset from {reset_net} ({len(sinks[reset_net])} sinks, tree's largest {reset_fanout}), "
          f"scan enable from {scan_enable} ({len(sinks[scan_enable])} sinks, tree's largest {scan_fanout})")

    # The flag joins the chain link of its group that adds the least wire, preferring one between
    # two flops on its own clock leaf, so that neither new scan hop crosses a clock skew.
    leaf_flops = {inst for inst, pin in sinks[clock_leaf] if pin == "CLK"}
    link = None
    for number, chain in chains.items():
        if number not in short_chains or chain["group"] != group:
            continue
        for first, second in zip(chain["flops"], chain["flops"][1:]):
            first_q = routed.cells[first][1].get("Q")
            if first_q is None or routed.cells[second][1].get("SCD") != first_q:
                continue
            added = (min(distance(flag_point, pin) for pin in pins_of(first_q)) +
                     distance(flag_point, where(second)))
            cost = (0 if first in leaf_flops and second in leaf_flops else 1, added + 20 * len(sinks[first_q]))
            if link is None or cost < link[0]:
                link = (cost, number, first, second, first_q, added)
    if link is None:
        fail(f"no chain link of group {group}")
    _, chain_number, chain_first, chain_second, chain_net, chain_added = link
    print(f"chain {chain_number}: {chain_first} -> {flag} -> {chain_second} (link net {chain_net}, "
          f"{len(sinks[chain_net])} sinks, {chain_added:.0f} um added)")

    # ASSIGNMENT
    # Each gate, the flag's first, takes the free spare of its master that adds the least wire to
    # what it joins: anchors count from their nearest pin, new nets from the gates already placed,
    # and a segment counts four times over 0.4 mm, which spreads repeaters along their wires. The
    # nets of the set paths count twice, and a compare's inverter counts its input twenty times, so
    # that it stands beside its source. Three sweeps let the gates settle towards each other.
    def span(label, point):
        return min(distance(point, pin) for pin in pins_of(anchors[label][0]))

    def weigh(length):
        return length + 3.0 * max(0.0, length - 400.0)

    fixed = {"flag:Q": flag_point, "flag:Q_N": flag_point}

    def assign():
        readers = defaultdict(list)
        for name, master, inputs, output in gates:
            for pin, ref in inputs.items():
                readers[ref].append(name)
        readers["n:flag_d"].append("flag")
        placed = {"flag": flag_point}
        taken = {}

        def cost_at(name, inputs, point):
            total = 0.0
            for ref in inputs.values():
                if ref.startswith("a:"):
                    total += weigh(span(ref[2:], point)) * (20.0 if name in taps else 1.0)
                elif ref in fixed:
                    total += weigh(distance(point, fixed[ref]))
                elif ref[2:] in placed:
                    total += weigh(distance(point, placed[ref[2:]])) * (2.0 if ref in critical else 1.0)
            for reader in readers["n:" + name]:
                if reader in placed:
                    total += weigh(distance(point, placed[reader])) * (2.0 if "n:" + name in critical else 1.0)
            return total

        for sweep in range(3):
            for name, master, inputs, output in gates:
                taken.pop(name, None)
                used = set(taken.values()) | {flag}
                choices = [(cost_at(name, inputs, point), spare) for spare, (kind, point) in spares.items()
                           if kind == master and spare not in used]
                if not choices:
                    fail(f"no free {master} for {name}")
                _, spare = min(choices)
                taken[name] = spare
                placed[name] = spares[spare][1]

        # Moves to a free spare and swaps with a gate of the same master, while the total falls.
        def total():
            return sum(cost_at(name, inputs, placed[name]) for name, master, inputs, output in gates)

        best = total()
        for sweep in range(20):
            improved = False
            for name, master, inputs, output in gates:
                owner = {spare: gate for gate, spare in taken.items()}
                for spare, (kind, point) in spares.items():
                    if kind != master or spare == taken[name] or spare == flag:
                        continue
                    other = owner.get(spare)
                    before = (taken[name], placed[name])
                    taken[name], placed[name] = spare, point
                    if other:
                        taken[other], placed[other] = before
                    cost = total()
                    if cost < best - 1e-6:
                        best = cost
                        improved = True
                        owner = {spare: gate for gate, spare in taken.items()}
                    else:
                        if other:
                            taken[other], placed[other] = spare, point
                        taken[name], placed[name] = before
            if not improved:
                break
        return taken, placed, readers, cost_at

    # REPEATERS
    # A new net whose farthest reader stands more than the span from its source gets a spare
    # buffer for the far readers, and the gates are placed again, until no net is that long.
    for round_ in range(10):
        taken, placed, readers, cost_at = assign()
        long_net = None
        for ref in list(readers):
            if ref.startswith("a:"):
                source = min((pin for pin in pins_of(anchors[ref[2:]][0])),
                             key=lambda pin: min(distance(pin, placed[reader]) for reader in readers[ref]))
            elif ref in fixed:
                source = fixed[ref]
            else:
                source = placed.get(ref[2:])
            far = [reader for reader in readers[ref] if distance(source, placed[reader]) > REPEATER_SPAN_UM]
            if far and (long_net is None or len(far) > 0 and ref < long_net[0]):
                long_net = (ref, far)
        if long_net is None:
            break
        ref, far = long_net
        repeater = f"repeater_{len([gate for gate in gates if gate[1] == 'sg13g2_buf_2'])}"
        gates.append((repeater, "sg13g2_buf_2", {"A": ref}, "X"))
        for index, (name, master, inputs, output) in enumerate(gates):
            if name in far:
                gates[index] = (name, master, {pin: ("n:" + repeater if value == ref else value)
                                               for pin, value in inputs.items()}, output)
        print(f"repeater {repeater} for {ref}, read {len(far)} times beyond {REPEATER_SPAN_UM:.0f} um")
    else:
        fail("the repeaters do not settle")

    # CHECK AGAINST THE PATCHED RTL
    if reference_path:
        reference = E.Netlist(reference_path)
        reference_simulation = E.Simulation(reference, library)
        reference_values, reference_evaluate = reference_simulation.run(0)

        def reference_register(stem):
            found = [name for name in reference.cells if name.split("$")[0] == stem]
            if len(found) != 1:
                fail(f"the reference has {len(found)} registers named {stem}")
            return reference.cells[found[0]][1]

        flag_pins = reference_register("u_apb_regs.clipped")
        flag_q = reference_evaluate(flag_pins["Q"])
        # The routed netlist, read with the reference's random values: both name their registers
        # alike, and the flag's state is the reference's.
        flag_d, error_d, rdata_d = next_states(lambda net: values[net], flag_q)
        for label, ours, pins in (("flag", flag_d, flag_pins),
                                  ("resp_error", error_d, reference_register("u_apb_regs.resp_error")),
                                  ("resp_rdata[0]", rdata_d, reference_register("u_apb_regs.resp_rdata[0]"))):
            theirs = reference_evaluate(pins["D"])
            differ = bin((ours ^ theirs) & MASK).count("1")
            print(f"next state of {label}: {differ} of {E.WIDTH} patterns differ from the reference")
            if differ:
                fail(f"the planned logic of {label} is not the patched RTL's")

    # Output nets of the gates and the flag.
    def net_of(ref):
        if ref.startswith("a:"):
            # Of the nets that carry the anchor (a signal and its buffered copies), the one whose
            # driver is nearest and can drive one more input: its branch starts at that driver.
            label = ref[2:]
            point = placed[current]
            free = [net for net in anchors[label] if len(sinks[net]) + added_loads[net] < MAX_FANOUT]
            if not free:
                fail(f"every net of {label} already drives {MAX_FANOUT} inputs")
            net = min(free, key=lambda net: distance(driver_point(net), point))
            added_loads[net] += 1
            return "old", net
        if ref == "flag:Q":
            return "new", "eco_clip_q"
        if ref == "flag:Q_N":
            return "new", "eco_clip_q_n"
        return "new", "eco_clip_" + ref[2:]

    added_loads = defaultdict(int)
    lines = [f"# Written by scripts/eco_clip_plan.py from {routed_path}", "set eco_cells {"]
    roles = [f"{flag} clip_flag"]
    wire = 0.0
    for name, master, inputs, output in gates:
        current = name
        spare = taken[name]
        point = spares[spare][1]
        connections = [f"{{{output} {{new eco_clip_{name}}}}}"]
        for pin, ref in sorted(inputs.items()):
            kind, net = net_of(ref)
            connections.append(f"{{{pin} {{{kind} {{{net}}}}}}}")
        lines.append(f"  {{{name} {spare} {master} {{{' '.join(connections)}}}}}")
        roles.append(f"{spare} clip_{name}")
        added = cost_at(name, inputs, point)
        wire += added
        print(f"gate {name:22s} {master:16s} {spare:12s} at ({point[0]:7.1f}, {point[1]:7.1f}), {added:6.0f} um to its inputs and readers")
    lines.append("}")
    lines.append(f"set eco_flag {{{flag} {{CLK {{old {{{clock_leaf}}}}}}} {{RESET_B {{old {{{reset_net}}}}}}} "
                 f"{{SCE {{old {{{scan_enable}}}}}}} {{SCD {{old {{{chain_net}}}}}}} {{D {{new eco_clip_flag_d}}}} "
                 f"{{Q {{new eco_clip_q}}}} {{Q_N {{new eco_clip_q_n}}}}}}")
    lines.append(f"set eco_rewire {{{{{{{response_error}}} D {{new eco_clip_error_d}}}} "
                 f"{{{{{response_bit}}} D {{new eco_clip_rdata_d}}}} {{{{{chain_second}}} SCD {{new eco_clip_q}}}}}}")
    lines.append(f"set eco_chain {{{chain_number} {{{chain_first}}} {flag} {{{chain_second}}}}}")
    with open(plan_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(roles_path, "w") as out:
        out.write("\n".join(roles) + "\n")
    print(f"plan: {len(gates)} spare gates and the flag, about {wire:.0f} um of new wire between them; wrote {plan_path}")


if __name__ == "__main__":
    if len(sys.argv) < 7:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))
