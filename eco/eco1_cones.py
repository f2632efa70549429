#!/usr/bin/env python3
"""Cones of functional change 1, cut at nets of the released layout.

Each cut point is found by its function: the nets in the fan-in of a few
released registers are simulated over many input vectors, and a net whose
values equal a signal of the patched RTL (or its complement) on every vector
stands in for that signal. The new cells are written as a Tcl plan for the
database edit, and the equivalence step proves the result afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 8192
MASK = (1 << VECTORS) - 1


def read_liberty(path):
    """Output functions of every cell: {cell: {pin: (inputs, function)}}."""
    cells = {}
    cell = pin = None
    direction = {}
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell_depth is None:
            cell = match.group(1)
            cells[cell] = {}
            direction = {}
            cell_depth = depth
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell is not None and pin_depth is None:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None:
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                direction[pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and direction.get(pin) == "output":
                cells[cell][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell = None
            cell_depth = None
    return cells


def python_function(function):
    expression = function.replace("!", "~")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, function, "eval")


def read_netlist(path):
    """Instances {name: (cell, {pin: net})} and drivers {net: (instance, pin)}."""
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    for match in statement.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def clean(net):
    return net.lstrip("\\").strip()


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin in ("Q", "Q_N"):
                    self.driver[clean(net)] = (name, pin)
                else:
                    self.loads[clean(net)].append((name, pin))

    def is_register(self, name):
        cell = self.instances[name][0]
        return re.search(r"__(s?df|dl|e?dfx|sdlclkp|dlclkp)", cell) is not None

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name) and self.is_register(name)]
        if len(found) != 1:
            sys.exit(f"register {pattern}: {len(found)} matches")
        return found[0]

    def pin_net(self, instance, pin):
        return clean(self.instances[instance][1][pin])

    def fanin(self, nets):
        """Nets of the combinational fan-in, in order from inputs, and the cone's leaves."""
        order = []
        leaves = set()
        seen = set()

        def visit(net):
            if net in seen:
                return
            seen.add(net)
            if net not in self.driver or net in ("1'b0", "1'b1"):
                leaves.add(net)
                return
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.is_register(name) or pin not in self.functions.get(cell, {}):
                leaves.add(net)
                return
            inputs, _ = self.compiled(cell, pin)
            for input_pin in inputs:
                visit(clean(pins[input_pin]))
            order.append(net)

        sys.setrecursionlimit(100000)
        for net in nets:
            visit(net)
        return order, leaves

    def compiled(self, cell, pin):
        key = (cell, pin)
        if not hasattr(self, "_compiled"):
            self._compiled = {}
        if key not in self._compiled:
            self._compiled[key] = python_function(self.functions[cell][pin])
        return self._compiled[key]

    def simulate(self, order, values, mask=None):
        mask = MASK if mask is None else mask
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            inputs, code = self.compiled(cell, pin)
            local = {input_pin: values[clean(pins[input_pin])] for input_pin in inputs}
            values[net] = eval(code, {}, local) & mask
        return values

    def prove(self, net, inverted, variables, target):
        """Exhaustive check of a net against a target over its whole support.

        The support is the net's cone leaves and the target's variables, every
        assignment of which is simulated at once, one bit each. A support of
        more than 22 nets is refused."""
        order, leaves = self.fanin([net])
        support = sorted(set(variables) | set(leaves))
        if len(support) > 22:
            return False
        count = 1 << len(support)
        mask = (1 << count) - 1
        values = {}
        for index, leaf in enumerate(support):
            block = 1 << index
            if block >= 8:
                chunk = b"\x00" * (block // 8) + b"\xff" * (block // 8)
                pattern = int.from_bytes(chunk * (count // (2 * block)), "little")
            else:
                period = 0
                for bit in range(8):
                    if (bit >> index) & 1:
                        period |= 1 << bit
                pattern = int.from_bytes(bytes([period]) * max(1, count // 8), "little") & mask
            values[leaf] = pattern
        for leaf in support:
            if leaf in ("1'b0", "1'h0"):
                values[leaf] = 0
            elif leaf in ("1'b1", "1'h1"):
                values[leaf] = mask
        self.simulate(order, values, mask)
        expected = target(values, mask)
        return values[net] == ((~expected & mask) if inverted else expected)


def bits_of(values_per_vector, width):
    """Packs per-vector integers into one bit-parallel word a bit."""
    words = [0] * width
    for vector, value in enumerate(values_per_vector):
        for bit in range(width):
            if (value >> bit) & 1:
                words[bit] |= 1 << vector
    return words


def find(netlist, order, values, target, label, report, variables, function):
    """A net equal to the target, or to its complement, on every vector and then
    on every assignment of its support.

    The vectors screen the candidates; a candidate counts only once the
    exhaustive check over its support has proved it."""
    if target in (0, MASK):
        sys.exit(f"{label}: the vectors hold the target constant, so nothing can be matched")
    equal = [net for net in order if values[net] == target]
    complement = [net for net in order if values[net] == (~target & MASK)]
    refused = []
    for net, inverted in [(net, False) for net in equal] + [(net, True) for net in complement]:
        if netlist.prove(net, inverted, variables, function):
            report.append(f"{label}: {net}{' inverted' if inverted else ''}, proved over its support "
                          f"({len(equal)} equal and {len(complement)} complementary on the vectors, "
                          f"{len(refused)} refused before it)")
            return net, inverted
        refused.append(net)
    report.append(f"{label}: none proved ({len(equal)} equal and {len(complement)} complementary on the vectors, "
                  f"all refused)")
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="released final netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL, for the new registers' names")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the database edit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    functions = read_liberty(arguments.liberty)
    netlist = Netlist(read_netlist(arguments.netlist), functions)
    report = []

    # new registers as the patched synthesis names them
    patched = read_netlist(arguments.patched)
    new_registers = {}
    for signal in ("u_regs.dac_offset_binary", "u_regs.dac_clip", "u_dac.dac_clip"):
        names = [name for name in patched if name.startswith(signal + "$_DFF")]
        if len(names) != 1:
            sys.exit(f"patched synthesis: {signal} has {len(names)} registers")
        new_registers[signal] = names[0]
        report.append(f"new register {names[0]} ({patched[names[0]][0]} in the patched synthesis)")
    for name in new_registers.values():
        if name in netlist.instances:
            sys.exit(f"{name} is already in the released netlist")

    # released registers the cones start from
    dac = {bit: netlist.register(re.escape(f"u_dac.dac_data[{bit}]") + r"\$_DFF_PP0_") for bit in range(28)}
    rdata = {bit: netlist.register(re.escape(f"u_regs.reg_rdata[{bit}]") + r"\$_DFF_PP0_") for bit in range(32)}
    w_pair = {24 * sample + bit: netlist.register(re.escape(f"u_gain.w_pair[{24 * sample + bit}]") + r"\$_DFF_PP0_")
              for sample in range(2) for bit in range(5, 24)}
    enable = netlist.register(r"u_regs\.dac_enable\$_DFF_PP0_")
    address = {bit: netlist.register(re.escape(f"u_regs.command_address[{bit}]") + r"\$_DFFE_PP0P_")
               for bit in range(10)}
    write = netlist.register(r"u_regs\.command_write\$_DFFE_PP0P_")
    state = {bit: netlist.register(re.escape(f"u_regs.state[{bit}]") + r"\$_DFFE_PP0P_") for bit in range(2)}
    data = {bit: netlist.register(re.escape(f"u_regs.command_data[{bit}]") + r"\$_DFF_P_") for bit in range(32)}
    restart = netlist.register(r"u_regs\.restart_sticky\$_DFF_PP0_")

    def q(register):
        return netlist.pin_net(register, "Q")

    # the DAC cone: w_pair near and far from both limits, and dac_enable
    anchors = [netlist.pin_net(dac[bit], "D") for bit in range(28)]
    order, leaves = netlist.fanin(anchors)
    uppers = []
    for sample in range(2):
        column = []
        for vector in range(VECTORS):
            kind = vector % 4
            if kind == 0:
                value = random.getrandbits(19)
            else:
                rounded = random.choice([8191, 8192, -8192, -8193, 8190, -8191, 0, -1, 131071, -131072, 4096, -4097])
                rounded += random.choice([0, 0, 0, 1, -1]) if kind == 3 else 0
                # an upper word that rounds to the chosen value, either way of the rounding bit
                value = ((rounded << 1) - random.getrandbits(1)) & 0x7FFFF
                if value == 0x3FFFF:
                    value = 0x40000
            column.append(value)
        uppers.append(column)
    values = {}
    for leaf in sorted(leaves):
        values[leaf] = random.getrandbits(VECTORS)
    enable_word = random.getrandbits(VECTORS) | random.getrandbits(VECTORS)
    values[q(enable)] = enable_word
    limited_words = []
    for sample in range(2):
        words = bits_of(uppers[sample], 19)
        for bit in range(19):
            net = q(w_pair[24 * sample + 5 + bit])
            if net not in values:
                sys.exit(f"w_pair bit {24 * sample + 5 + bit} is not in the DAC register's fan-in")
            values[net] = words[bit]
        limited = 0
        for vector, upper in enumerate(uppers[sample]):
            rounded = ((upper >> 1) + (upper & 1)) & 0x3FFFF
            top = rounded >> 13
            if top not in (0, 0x1F):
                limited |= 1 << vector
        limited_words.append(limited)
    netlist.simulate(order, values)

    # the released DAC register's D nets must match the 1.2 behaviour on these vectors
    for sample in range(2):
        for bit in range(14):
            expected = 0
            for vector, upper in enumerate(uppers[sample]):
                if not (enable_word >> vector) & 1:
                    continue
                rounded = ((upper >> 1) + (upper & 1)) & 0x3FFFF
                top = rounded >> 13
                if top in (0, 0x1F):
                    word = rounded & 0x3FFF
                else:
                    word = 0x2000 if (upper >> 18) & 1 else 0x1FFF
                if (word >> bit) & 1:
                    expected |= 1 << vector
            if values[anchors[14 * sample + bit]] != expected:
                sys.exit(f"the simulated DAC register bit {14 * sample + bit} does not match the released behaviour")
    report.append("DAC cone: the simulated D nets of all 28 DAC register bits match round_6 and sat_14")

    # the same signals as functions over every assignment, for the proofs
    def limited_function(sample):
        nets = [q(w_pair[24 * sample + 5 + bit]) for bit in range(19)]

        def function(words, mask):
            upper = [words[net] for net in nets]
            carry = upper[0]
            rounded = []
            for bit in range(18):
                rounded.append(upper[bit + 1] ^ carry)
                carry = upper[bit + 1] & carry
            zero = one = mask
            for word in rounded[13:18]:
                zero &= ~word
                one &= word
            return ~(zero | one) & mask
        return nets, function

    enable_net = q(enable)

    # each sample's clip as one net, or as its limit and dac_enable apart
    clips = []
    for sample in range(2):
        nets, limited = limited_function(sample)
        found = find(netlist, order, values, enable_word & limited_words[sample],
                     f"dac_enable and sample {sample} limited", report, nets + [enable_net],
                     lambda words, mask, limited=limited: limited(words, mask) & words[enable_net])
        if found[0] is None:
            limit = find(netlist, order, values, limited_words[sample], f"sample {sample} limited", report,
                         nets, limited)
            enabled = find(netlist, order, values, enable_word, "dac_enable", report, [enable_net],
                           lambda words, mask: words[enable_net])
            if limit[0] is None or enabled[0] is None:
                sys.exit(f"no nets of the DAC cone carry sample {sample} limited")
            found = ("and", limit, enabled)
        clips.append(found)

    # the register port's cone: addresses 0 to 3 often, the rest at random
    anchors = [netlist.pin_net(rdata[bit], "D") for bit in range(32)] + [netlist.pin_net(restart, "D")]
    order, leaves = netlist.fanin(anchors)
    values = {leaf: random.getrandbits(VECTORS) for leaf in sorted(leaves)}
    addresses = [random.choice([0, 1, 2, 3, random.getrandbits(7), random.getrandbits(10)]) for _ in range(VECTORS)]
    words = bits_of(addresses, 10)
    for bit in range(10):
        values[q(address[bit])] = words[bit]
    for register in [write, state[0], state[1]]:
        if q(register) not in values:
            sys.exit(f"{register} is not in the register port's cone")
    netlist.simulate(order, values)
    write_word = values[q(write)]
    access = values[q(state[0])] & ~values[q(state[1])] & MASK

    def address_is(value):
        word = MASK
        for bit in range(10):
            word &= values[q(address[bit])] if (value >> bit) & 1 else ~values[q(address[bit])]
        return word & MASK

    address_nets = [q(address[bit]) for bit in range(10)]
    write_net = q(write)
    state_nets = [q(state[0]), q(state[1])]

    def address_function(value, bits=range(10)):
        def function(words, mask):
            word = mask
            for bit in bits:
                word &= words[address_nets[bit]] if (value >> bit) & 1 else ~words[address_nets[bit]]
            return word & mask
        return function

    # Zero decodes of address bit ranges already in the cone, and the fewest of
    # them that cover the whole address
    ranges = {}
    for low in range(10):
        for high in range(low, 10):
            word = MASK
            for bit in range(low, high + 1):
                word &= ~values[q(address[bit])]
            net, inverted = find(netlist, order, values, word & MASK, f"address bits {high}:{low} zero", [],
                                 [address_nets[bit] for bit in range(low, high + 1)],
                                 address_function(0, range(low, high + 1)))
            if net is not None:
                ranges[(low, high)] = (net, inverted)
    cover = {0: []}
    for position in range(10):
        if position not in cover:
            continue
        for (low, high), literal in ranges.items():
            if low == position and (high + 1 not in cover or len(cover[high + 1]) > len(cover[position]) + 1):
                cover[high + 1] = cover[position] + [((low, high), literal)]
    if 10 not in cover:
        sys.exit("no zero decodes of the address cover all ten bits")
    report.append("address ID from zero decodes of bits " +
                  ", ".join(f"{high}:{low} ({net}{' inverted' if inverted else ''})"
                            for (low, high), (net, inverted) in cover[10]))

    def read_function(value):
        return lambda words, mask: address_function(value)(words, mask) & ~words[write_net] & mask

    def clear_function(words, mask):
        return (address_function(3)(words, mask) & words[state_nets[0]] & ~words[state_nets[1]] & words[write_net]
                & mask)

    cuts = {}
    for label, target, variables, function in [
        ("read of ID", address_is(0) & ~write_word & MASK, address_nets + [write_net], read_function(0)),
        ("read of CONTROL", address_is(1) & ~write_word & MASK, address_nets + [write_net], read_function(1)),
        ("read of STATUS", address_is(2) & ~write_word & MASK, address_nets + [write_net], read_function(2)),
        ("address ID", address_is(0), address_nets, address_function(0)),
        ("address CONTROL", address_is(1), address_nets, address_function(1)),
        ("address STATUS", address_is(2), address_nets, address_function(2)),
        ("write of STATUS_CLEAR", address_is(3) & access & write_word, address_nets + [write_net] + state_nets,
         clear_function),
        ("command_write", write_word, [write_net], lambda words, mask: words[write_net]),
    ]:
        cuts[label] = find(netlist, order, values, target, label, report, variables, function)

    # the released read data must still hold the old ID
    old_id = 0x414C4401
    for bit in range(32):
        expected_on = ((old_id >> bit) & 1)
        d = values[netlist.pin_net(rdata[bit], "D")]
        selected = address_is(0) & ~write_word & MASK
        seen = d & selected
        if seen != (selected if expected_on else 0):
            sys.exit(f"reg_rdata bit {bit}: the simulated read of ID does not give the released ID")
    report.append("register port cone: the simulated read of ID gives 0x414C_4401 on every vector")

    # the plan
    cells = []

    def cell(name, master, pins, anchor):
        cells.append((name, master, pins, anchor))

    def net_of(found, label):
        net, inverted = found
        if net is None:
            sys.exit(f"no net found for {label}")
        return net, inverted

    fmt = "u_regs.dac_offset_binary"
    sticky = "u_regs.dac_clip"
    clip = "u_dac.dac_clip"

    # registers
    cell(new_registers[fmt], "sky130_fd_sc_hd__sdfstp_1",
         {"D": q(data[13]), "Q": fmt, "CLK": ("clock_of", enable), "SET_B": ("reset_of", enable)}, enable)
    cell(new_registers[clip], "sky130_fd_sc_hd__sdfrtp_1",
         {"D": "eco1_clip_next", "Q": clip, "CLK": ("clock_of", dac[13]), "RESET_B": ("reset_of", dac[13])}, dac[13])
    cell(new_registers[sticky], "sky130_fd_sc_hd__sdfrtp_1",
         {"D": "eco1_sticky_next", "Q": sticky, "CLK": ("clock_of", restart), "RESET_B": ("reset_of", restart)},
         restart)

    # An AND of literals (net, inverted) as one cell, chosen by how many
    # literals come inverted.
    def and_net(name, literals, anchor):
        if len(literals) == 1 and not literals[0][1]:
            return literals[0][0]
        if len(literals) > 4:
            first = and_net(name + "_a", literals[:3], anchor)
            return and_net(name, [(first, False)] + literals[3:], anchor)
        plain = [net for net, inverted in literals if not inverted]
        negated = [net for net, inverted in literals if inverted]
        count = len(literals)
        letters = "ABCD"[:count]
        if not negated:
            master, pins, output = f"and{count}", dict(zip(letters, plain)), "X"
        elif not plain:
            master, pins, output = f"nor{count}", dict(zip(letters, negated)), "Y"
        elif len(plain) == 1 and count > 2:
            master, output = f"nor{count}b", "Y"
            pins = dict(zip(letters[:-1], negated))
            pins[letters[-1] + "_N"] = plain[0]
        elif len(plain) == 1:
            master, pins, output = "nor2b", {"A": negated[0], "B_N": plain[0]}, "Y"
        elif len(negated) == 1:
            master, output = f"and{count}b", "X"
            pins = {"A_N": negated[0]}
            pins.update(dict(zip(letters[1:], plain)))
        elif len(negated) == 2 and count == 4:
            master, pins, output = "and4bb", {"A_N": negated[0], "B_N": negated[1], "C": plain[0], "D": plain[1]}, "X"
        else:
            sys.exit(f"{name}: no cell for {literals}")
        pins[output] = name + "_out"
        cell(name, f"sky130_fd_sc_hd__{master}_1", pins, anchor)
        return name + "_out"

    # clip: dac_enable and either sample limited
    def positive_and(name, first, second, anchor):
        return (and_net(name, [first, second], anchor), False)

    terms = []
    for sample, found in enumerate(clips):
        if found[0] == "and":
            terms.append(positive_and(f"eco1_clip_{sample}", found[1], found[2], dac[13]))
        else:
            terms.append(found)
    (net0, inv0), (net1, inv1) = terms
    if not inv0 and not inv1:
        cell("eco1_clip_or", "sky130_fd_sc_hd__or2_1", {"A": net0, "B": net1, "X": "eco1_clip_next"}, dac[13])
    elif inv0 and inv1:
        cell("eco1_clip_or", "sky130_fd_sc_hd__nand2_1", {"A": net0, "B": net1, "Y": "eco1_clip_next"}, dac[13])
    else:
        plain, inverted = (net1, net0) if inv0 else (net0, net1)
        cell("eco1_clip_or", "sky130_fd_sc_hd__or2b_1", {"A": plain, "B_N": inverted, "X": "eco1_clip_next"}, dac[13])

    # offset binary: the top bit of each sample flips with the format
    for bit in (13, 27):
        cell(f"eco1_format_{bit}", "sky130_fd_sc_hd__xor2_1",
             {"A": ("cut", dac[bit], "D"), "B": fmt, "X": ("new_d", dac[bit], "D")}, dac[bit])

    # sticky flag: set by the clip register, cleared by STATUS_CLEAR bit 19 unless set at once
    clear_write, clear_inverted = net_of(cuts["write of STATUS_CLEAR"], "write of STATUS_CLEAR")
    if clear_inverted:
        cell("eco1_clear", "sky130_fd_sc_hd__or2b_1", {"A": clear_write, "B_N": q(data[19]), "X": "eco1_keep"}, restart)
    else:
        cell("eco1_clear", "sky130_fd_sc_hd__nand2_1", {"A": clear_write, "B": q(data[19]), "Y": "eco1_keep"}, restart)
    cell("eco1_sticky", "sky130_fd_sc_hd__a21o_1", {"A1": sticky, "A2": "eco1_keep", "B1": clip, "X": "eco1_sticky_next"},
         restart)

    # read data: CONTROL bit 13, STATUS bit 19, ID bits 0 and 1
    def found(label):
        net, inverted = cuts[label]
        if net is None:
            sys.exit(f"no net for {label}\n" + "\n".join(report))
        return (net, inverted)

    # a register's read: its address decode and no write, or the whole select where one net has it
    def read_select(name, register_label, address_literals, anchor):
        if cuts[register_label][0] is not None:
            return and_net(name, [cuts[register_label]], anchor)
        write_net, write_inverted = found("command_write")
        return and_net(name, address_literals + [(write_net, not write_inverted)], anchor)

    control_read = read_select("eco1_control_read", "read of CONTROL", [found("address CONTROL")], rdata[13])
    status_read = read_select("eco1_status_read", "read of STATUS", [found("address STATUS")], rdata[19])
    if cuts["address ID"][0] is not None:
        id_literals = [cuts["address ID"]]
    else:
        id_literals = [literal for _, literal in cover[10]]
    id_read = read_select("eco1_id_read", "read of ID", id_literals, rdata[0])

    cell("eco1_read_13", "sky130_fd_sc_hd__a21o_1",
         {"A1": control_read, "A2": fmt, "B1": ("cut", rdata[13], "D"), "X": ("new_d", rdata[13], "D")}, rdata[13])
    cell("eco1_read_19", "sky130_fd_sc_hd__a21o_1",
         {"A1": status_read, "A2": sticky, "B1": ("cut", rdata[19], "D"), "X": ("new_d", rdata[19], "D")}, rdata[19])
    # ID 0x414C_4401 becomes 0x414C_4402
    cell("eco1_read_0", "sky130_fd_sc_hd__and2b_1",
         {"A_N": id_read, "B": ("cut", rdata[0], "D"), "X": ("new_d", rdata[0], "D")}, rdata[0])
    cell("eco1_read_1", "sky130_fd_sc_hd__or2_1",
         {"A": id_read, "B": ("cut", rdata[1], "D"), "X": ("new_d", rdata[1], "D")}, rdata[1])

    # Tcl plan: one line a cell, pins as {PIN KIND ARGS}
    with open(arguments.plan, "w") as plan:
        plan.write("# generated by eco/eco1_cones.py from the released netlist; do not edit\n")
        plan.write("set eco_cells {\n")
        for name, master, pins, anchor in cells:
            entries = []
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    entries.append("{" + " ".join([pin] + [str(part) for part in net]) + "}")
                else:
                    entries.append("{" + f"{pin} net {net}" + "}")
            plan.write(f"  {{{{{name}}} {master} {{{' '.join(entries)}}} {{{anchor}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_set_registers {" + " ".join("{" + dac[bit] + "}" for bit in (13, 27)) + "}\n")
    registers = sum(1 for _, master, _, _ in cells if "__sdf" in master)
    report.append(f"plan: {len(cells)} cells, {registers} of them registers, and DAC bits 13 and 27 set by reset")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
