"""Registers whose fan-in cone changed between two synthesized netlists of one module.

ABC numbers the gates afresh in every run, so gates are never matched by
name. Each register is compared by its support instead: the registers, tie
cells and module inputs that reach its D pin.
"""
import argparse
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}


def module_cells(path, module):
    text = open(path).read()
    match = re.search(r"^module \\?" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"cones: no module {module}* in {path}")
    cells = {}
    for kind, name, pins in re.findall(r"^\s+(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", match.group(0), re.S | re.M):
        cells[name.lstrip("\\")] = (kind, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    if not cells:
        sys.exit(f"cones: module {module} in {path} has no cells")
    return cells


def is_register(kind):
    return re.match(r"sg13g2_s?dfr|sg13g2_dlh", kind) is not None


class Netlist:
    def __init__(self, path, module):
        self.cells = module_cells(path, module)
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
        self.registers = {name: pins for name, (kind, pins) in self.cells.items() if is_register(kind)}
        self.memo = {}

    def source(self, net):
        name = self.driver.get(net)
        if name is None:
            return "input " + net
        kind = self.cells[name][0]
        if is_register(kind):
            return "register " + name
        if "tie" in kind:
            return "tie " + name
        return None

    def support(self, net):
        if net in self.memo:
            return self.memo[net]
        found = self.source(net)
        if found is not None:
            result = frozenset([found])
        else:
            kind, pins = self.cells[self.driver[net]]
            result = frozenset().union(*[self.support(value) for pin, value in pins.items() if pin not in OUTPUTS])
        self.memo[net] = result
        return result

    def cone(self, net, limit, depth=0, seen=None):
        seen = set() if seen is None else seen
        found = self.source(net)
        if found is not None:
            print(f"{'  ' * depth}{net}: {found}")
            return
        name = self.driver[net]
        kind, pins = self.cells[name]
        inputs = " ".join(f"{pin}={value}" for pin, value in pins.items() if pin not in OUTPUTS)
        print(f"{'  ' * depth}{net}: {name} {kind} {inputs}{' (above)' if name in seen else ''}")
        if name in seen or depth >= limit:
            return
        seen.add(name)
        for pin, value in pins.items():
            if pin not in OUTPUTS:
                self.cone(value, limit, depth + 1, seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--module", default="top_csr")
    parser.add_argument("--depth", type=int, default=100, help="gate levels of each cone to print")
    args = parser.parse_args()
    base = Netlist(args.base, args.module)
    patched = Netlist(args.patched, args.module)

    changed = []
    for name in sorted(set(base.registers) | set(patched.registers)):
        if name not in patched.registers:
            print(f"removed register {name}")
            changed.append(name)
            continue
        new = patched.support(patched.registers[name]["D"])
        if name not in base.registers:
            print(f"new register {name}: support {', '.join(sorted(new))}")
            changed.append(name)
            continue
        old = base.support(base.registers[name]["D"])
        if new != old:
            print(f"changed register {name}: support gains {', '.join(sorted(new - old)) or 'nothing'},"
                  f" loses {', '.join(sorted(old - new)) or 'nothing'}")
            changed.append(name)
    print(f"{len(base.registers)} registers in the base, {len(patched.registers)} patched, {len(changed)} changed")

    for name in changed:
        if name in patched.registers:
            print(f"\npatched cone of {name}")
            patched.cone(patched.registers[name]["D"], args.depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
