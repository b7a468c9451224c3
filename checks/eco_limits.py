# ECO limits comparison

import sys

GATE_LIMIT = 149
FLOP_LIMIT = 8
MOVED_PERCENT = 1
SHOWN = 10

FIELDS = {
    "design": 3,
    "instance": 8,
    "spare": 4,
    "clock": 5,
    "clock_net": 6,
    "flop": 6,
    "chain": 4,
    "stage": 4,
    "end": 7,
}


class DumpError(Exception):
    pass


def say(text):
    print(f"eco_limits: {text}", flush=True)


def fail(text):
    print(f"FAIL eco limits: {text}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise DumpError(f"{where}: '{text}' is not a number")


class Dump:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = 0
        self.instances = {}
        self.spares = {}
        self.clock_cells = {}
        self.clock_nets = {}
        self.flops = {}
        self.chains = {}
        self.stages = {}
        self.fill = 0
        self.read()

    def read(self):
        try:
            with open(self.path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            raise DumpError(f"{self.path} cannot be read: {error.strerror}")
        if not lines:
            raise DumpError(f"{self.path} is empty")
        ended = None
        for index, line in enumerate(lines, 1):
            where = f"{self.path} line {index}"
            if ended is not None:
                raise DumpError(f"{where} follows the end line")
            fields = line.split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise DumpError(f"{where} cannot be read: {line[:120]}")
            if kind == "design":
                if self.design is not None:
                    raise DumpError(f"{where} names a second design")
                self.design = fields[1]
                self.dbu = number(fields[2], where)
            elif kind == "instance":
                name, master, cell_kind, x, y, orient, status = fields[1:]
                if name in self.instances:
                    raise DumpError(f"{where} repeats instance {name}")
                self.instances[name] = (master, cell_kind, number(x, where), number(y, where), orient, status)
            elif kind == "spare":
                self.spares.setdefault(fields[1], set()).add((fields[2], fields[3]))
            elif kind == "clock":
                name, master, net_in, net_out = fields[1:]
                self.clock_cells[name] = (master, net_in, net_out)
            elif kind == "clock_net":
                name, driver, flops, cells, others = fields[1:]
                self.clock_nets[name] = (driver, number(flops, where), number(cells, where), number(others, where))
            elif kind == "flop":
                name, master, clock, scan_in, scan_out = fields[1:]
                self.flops[name] = (master, clock, scan_in, scan_out)
            elif kind == "chain":
                start, end, length = fields[1:]
                if start in self.chains:
                    raise DumpError(f"{where} repeats chain {start}")
                self.chains[start] = (end, number(length, where))
                self.stages[start] = []
            elif kind == "stage":
                start, position, name = fields[1:]
                if start not in self.stages or number(position, where) != len(self.stages[start]) + 1:
                    raise DumpError(f"{where} is out of order")
                self.stages[start].append(name)
            elif kind == "end":
                ended = [number(text, where) for text in fields[1:]]
        if ended is None:
            raise DumpError(f"{self.path} has no end line, so the dump stopped early")
        counted = [len(self.instances), ended[1], len(self.clock_cells), len(self.clock_nets),
                   len(self.flops), len(self.chains)]
        self.fill = ended[1]
        if self.design is None:
            raise DumpError(f"{self.path} names no design")
        if counted[0] != ended[0] or counted[2:] != ended[2:]:
            raise DumpError(f"{self.path} holds {counted} items where its end line gives {ended}")
        if not self.instances:
            raise DumpError(f"{self.path} holds no instances")
        flop_instances = {name for name, entry in self.instances.items() if entry[1] == "flop"}
        if flop_instances != set(self.flops):
            raise DumpError(f"{self.path} lists {len(self.flops)} flops for {len(flop_instances)} flop instances")
        strays = [name for name in list(self.clock_cells) + list(self.spares) if name not in self.instances]
        if strays:
            raise DumpError(f"{self.path} names {strays[0]} among its clock or spare cells but not among its instances")
        for start, stages in self.stages.items():
            flops = sum(1 for stage in stages if stage in self.flops)
            if flops != self.chains[start][1]:
                raise DumpError(f"{self.path} chain {start} gives {self.chains[start][1]} flops and lists {flops}")


def show(items, text, order=sorted):
    for item in order(items)[:SHOWN]:
        say(f"  {text(item)}")
    if len(items) > SHOWN:
        say(f"  and {len(items) - SHOWN} more")


def location(dump, name, dbu):
    _, _, x, y, orient, _ = dump.instances[name]
    return f"({x / dbu:.3f}, {y / dbu:.3f}) {orient}"


def main():
    if len(sys.argv) != 3:
        fail("usage: checks/eco_limits.py BASE_DUMP ECO_DUMP")
    try:
        base = Dump(sys.argv[1])
        eco = Dump(sys.argv[2])
    except DumpError as error:
        fail(str(error))
    if base.design != eco.design:
        fail(f"the base database holds {base.design} and the ECO database {eco.design}")
    if base.dbu != eco.dbu or base.dbu <= 0:
        fail(f"the databases have {base.dbu} and {eco.dbu} units a micron")
    dbu = base.dbu
    say(f"{base.design}: base {len(base.instances)} instances and {base.fill} fill, "
        f"ECO {len(eco.instances)} instances and {eco.fill} fill")

    # Sort the instances
    new = set(eco.instances) - set(base.instances)
    removed = set(base.instances) - set(eco.instances)
    kept = set(base.instances) & set(eco.instances)
    reused = {name for name in base.spares if name in eco.spares and base.spares[name] != eco.spares[name]}
    physical = {name for name in new if eco.instances[name][1] in ("tap", "fill")}
    new_flops = {name for name in new if eco.instances[name][1] == "flop"}
    new_gates = new - new_flops - physical
    reused_flops = {name for name in reused if eco.instances[name][1] == "flop"}
    reused_gates = reused - reused_flops
    resized = {name for name in kept if base.instances[name][0] != eco.instances[name][0]}
    moved = {name for name in kept if base.instances[name][2:5] != eco.instances[name][2:5]}
    say(f"{len(new)} new instances, {len(removed)} removed, {len(resized)} resized, "
        f"{len(reused)} reused spare cells, fill {base.fill} before and {eco.fill} after")
    if physical:
        say(f"{len(physical)} new tap cells are not counted as gates")
    if removed:
        say("removed instances:")
        show(removed, lambda name: f"{name} ({base.instances[name][0]})")
    if resized:
        say("resized instances:")
        show(resized, lambda name: f"{name} from {base.instances[name][0]} to {eco.instances[name][0]}")

    failures = []

    def judge(key, figure, limit, text):
        met = figure <= limit
        say(f"limit {key:<7} {text}: {'met' if met else 'exceeded'}")
        if not met:
            failures.append(f"{key} {figure} (at most {limit})")
        return met

    # Gates
    if not judge("gates", len(new_gates) + len(reused_gates), GATE_LIMIT,
                 f"{len(new_gates)} new and {len(reused_gates)} reused spare logic cells, at most {GATE_LIMIT}"):
        show(new_gates | reused_gates, lambda name: f"{name} ({eco.instances[name][0]})")

    # Flops
    if not judge("flops", len(new_flops) + len(reused_flops), FLOP_LIMIT,
                 f"{len(new_flops)} new and {len(reused_flops)} reused spare flops, at most {FLOP_LIMIT}"):
        show(new_flops | reused_flops, lambda name: f"{name} ({eco.instances[name][0]})")

    # Moved instances
    # The share is taken of the base cells and macros. A moved tap counts as
    # moved, but taps do not add to the count it is taken of.
    existing = sum(1 for entry in base.instances.values() if entry[1] != "tap")
    allowed = existing * MOVED_PERCENT // 100
    share = 100.0 * len(moved) / existing
    if not judge("moved", len(moved), allowed,
                 f"{len(moved)} of {existing} existing cells moved ({share:.2f}%), "
                 f"at most {MOVED_PERCENT}% ({allowed}), {len(removed)} removed"):
        show(moved, lambda name: f"{name} from {location(base, name, dbu)} to {location(eco, name, dbu)}")
    elif moved:
        say("moved instances:")
        show(moved, lambda name: f"{name} from {location(base, name, dbu)} to {location(eco, name, dbu)}")

    # Clock tree
    changes = []
    for name, (master, net_in, net_out) in base.clock_cells.items():
        if name not in eco.instances:
            changes.append(f"{name} was removed")
            continue
        if name not in eco.clock_cells:
            changes.append(f"{name} ({master}) is no longer on the clock tree")
            continue
        eco_master, eco_in, eco_out = eco.clock_cells[name]
        if eco_master != master:
            changes.append(f"{name} changed from {master} to {eco_master}")
        if base.instances[name][2:5] != eco.instances[name][2:5]:
            changes.append(f"{name} moved from {location(base, name, dbu)} to {location(eco, name, dbu)}")
        if (eco_in, eco_out) != (net_in, net_out):
            changes.append(f"{name} nets changed from {net_in} -> {net_out} to {eco_in} -> {eco_out}")
    added = [name for name in eco.clock_cells if name not in base.clock_cells]
    for name in added:
        changes.append(f"{name} ({eco.clock_cells[name][0]}) was added to the clock tree")
    if not judge("clock", len(changes), 0,
                 f"{len(changes)} changes to the clock tree of {len(base.clock_cells)} cells "
                 f"({len(added)} cells added), at most 0"):
        show(changes, lambda text: text)

    # Clock leaves of the new flops
    new_registers = new_flops | reused_flops
    off_leaf = []
    for name in new_registers:
        clock = eco.flops[name][1]
        if clock == "-":
            off_leaf.append(f"{name} has no clock net")
        elif clock not in base.clock_nets:
            off_leaf.append(f"{name} is clocked by {clock}, which is not a clock net of the base database")
        else:
            driver, flops, cells, _ = base.clock_nets[clock]
            eco_driver = eco.clock_nets[clock][0] if clock in eco.clock_nets else "-"
            driven_by_clock_cell = driver.startswith("cell:") and driver[5:] in base.clock_cells
            if not driven_by_clock_cell:
                off_leaf.append(f"{name} is clocked by {clock}, which {driver} drives")
            elif flops == 0:
                off_leaf.append(f"{name} is clocked by the trunk net {clock}, which drives {cells} clock cells and no flop")
            elif eco_driver != driver:
                off_leaf.append(f"{name} is clocked by {clock}, which {eco_driver} drives in place of {driver}")
    if not judge("leaf", len(off_leaf), 0,
                 f"{len(off_leaf)} of {len(new_registers)} new or reused flops off the existing clock leaf nets, at most 0"):
        show(off_leaf, lambda text: text)

    # Scan chains
    problems = []
    chain_of = {}
    for start, stages in eco.stages.items():
        for stage in stages:
            if stage in eco.flops:
                if stage in chain_of:
                    problems.append(f"{stage} is on the chains from {chain_of[stage]} and {start}")
                chain_of[stage] = start
    for start, (end, length) in sorted(base.chains.items()):
        if start not in eco.chains:
            problems.append(f"the chain from {start} is gone")
        elif eco.chains[start][0] != end:
            last = eco.stages[start][-1] if eco.stages[start] else start
            problems.append(f"the chain from {start} ends at {eco.chains[start][0]} after "
                            f"{eco.chains[start][1]} flops (the last {last}), not at {end}")
    for start, (end, length) in sorted(eco.chains.items()):
        if start not in base.chains:
            problems.append(f"the chain from {start} is new")
        before = f", {base.chains[start][1]} in the base" if start in base.chains else ""
        say(f"chain from {start}: {length} flops{before}, ends at {end}")
    off_chain = []
    for name in sorted(new_registers):
        start = chain_of.get(name)
        if start is None or start not in base.chains:
            off_chain.append(name)
            problems.append(f"{name} is on no existing chain")
    left = set()
    for start, stages in base.stages.items():
        for stage in stages:
            if stage in base.flops and stage in eco.flops and chain_of.get(stage) != start:
                left.add(stage)
                problems.append(f"{stage} left the chain from {start}")
    unchained = [name for name in eco.flops if name not in chain_of and name not in new_registers]
    for name in unchained:
        if name not in left:
            problems.append(f"{name} is on no chain")
    if not judge("chains", len(problems), 0,
                 f"{len(off_chain)} of {len(new_registers)} new or reused flops off the chains, "
                 f"{len(problems) - len(off_chain)} other chain faults, at most 0"):
        show(problems, lambda text: text, order=list)

    if failures:
        fail(", ".join(failures))
    print("PASS eco limits", flush=True)


main()
