#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from power_breakdown import Failure, need, read_figures, read_instances, read_liberty

BENCH = "jrx_top_tb.dut"
LANES = 4
SRAMS = 4
SRAM_CELL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "B_CLK", "B_MEN", "B_WEN", "B_REN")
TOP_ROWS = 20


# VCD
class Variable:
    def __init__(self, code, width, declared):
        self.code = code
        self.width = width
        self.left = int(declared[0]) if declared else 0
        self.right = int(declared[1]) if declared else 0

    def holds(self, bit):
        return min(self.left, self.right) <= bit <= max(self.left, self.right)

    def position(self, bit):
        index = self.right if bit is None else bit
        offset = abs(index - self.left)
        if offset >= self.width or (bit is None and self.width != 1):
            raise Failure(f"bit {bit} is outside the variable's [{self.left}:{self.right}]")
        return self.width - 1 - offset


def read_header(stream):
    variables, scopes, timescale = {}, [], None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            declared = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if words[5] != "$end" else None
            if words[1] != "real":
                variables[".".join(scopes + [words[4]])] = Variable(words[3], int(words[2]), declared and declared.groups())
        elif words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream)
            found = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not found:
                raise Failure(f"unparsed timescale: {text.strip()}")
            timescale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise Failure("the dump has no timescale")
            # The bench sits under whatever module wraps it.
            design = {name[name.index(BENCH):]: variable for name, variable in variables.items()
                      if name.startswith(BENCH) or f".{BENCH}." in name}
            if not design:
                raise Failure(f"the dump holds nothing of {BENCH}")
            return design, timescale
    raise Failure("the dump ends inside its header")


def number(value):
    return int(value.translate(str.maketrans("xXzZ", "0000")) or "0", 2)


class Counter:
    """Reads the value changes once and counts, at every rising edge of the watched clocks."""

    def __init__(self, variables):
        self.variables = variables
        self.clocks = {}            # code: edges
        self.groups = []            # [clock code, changed edges, [(code, mask)]]
        self.watch = {}             # code: [(group index, mask)]
        self.samples = []           # [clock code, codes, function, count]
        self.levels = []            # [codes, function, time high]

    def code(self, name):
        if name not in self.variables:
            raise Failure(f"{name} is not in the dump")
        return self.variables[name].code

    def add_group(self, clock, bits):
        self.clocks.setdefault(clock, 0)
        index = len(self.groups)
        masks = {}
        for name, bit in bits:
            variable = self.variables[name]
            masks[variable.code] = masks.get(variable.code, 0) | 1 << variable.position(bit)
        self.groups.append([clock, 0, list(masks.items())])
        for code, mask in masks.items():
            self.watch.setdefault(code, []).append((index, mask))
        return index

    def add_sample(self, clock, names, function):
        self.clocks.setdefault(clock, 0)
        self.samples.append([clock, [self.code(name) for name in names], function, 0.0])
        return len(self.samples) - 1

    def add_level(self, names, function):
        self.levels.append([[self.code(name) for name in names], function, 0.0])
        return len(self.levels) - 1

    def run(self, stream, timescale):
        values = {variable.code: "0" for variable in self.variables.values()}
        before, time, last = {}, None, 0
        interesting = set(self.clocks) | set(self.watch) | {code for sample in self.samples for code in sample[1]} \
            | {code for level in self.levels for code in level[0]}
        for line in stream:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if time is not None:
                    self.settle(values, before)
                now = int(line[1:])
                for level in self.levels:
                    if level[1](*(number(values[code]) for code in level[0])):
                        level[2] += (now - last) * timescale
                time, last, before = now, now, {}
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "rR":
                continue
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:]
            else:
                raise Failure(f"unparsed line in the dump: {line[:60]}")
            if code in interesting and code not in before:
                before[code] = values.get(code, "0")
            values[code] = value
        if time is None:
            raise Failure("the dump holds no time step")
        self.settle(values, before)
        return time * timescale

    def settle(self, values, before):
        rising = {code for code in self.clocks if before.get(code) == "0" and values[code] == "1"}
        if not rising:
            return
        for code in rising:
            self.clocks[code] += 1
        touched = set()
        for code, old in before.items():
            if code in self.watch:
                difference = number(old) ^ number(values[code])
                touched |= {index for index, mask in self.watch[code] if difference & mask}
        for index in touched:
            if self.groups[index][0] in rising:
                self.groups[index][1] += 1
        for sample in self.samples:
            if sample[0] in rising:
                sample[3] += sample[2](*(number(before.get(code, values[code])) for code in sample[1]))


# REGISTER GROUPS
def rtl_groups(breakdown, scope, variables):
    """Splits the netlist's groups into the RTL's registers: one group per variable of the dump."""
    groups, spares = {}, 0
    for name, entry in breakdown["groups"].items():
        if entry["unit"] == "spares":
            spares += 1
            continue
        for bit, flop in entry["flops"].items():
            bit = None if bit == "None" else int(bit)
            whole, element = f"{scope}.{name}", f"{scope}.{name}[{bit}]"
            if whole in variables and (bit is not None or variables[whole].width == 1):
                key, place = name, (whole, bit)
            elif bit is not None and element in variables and variables[element].width == 1:
                key, place = f"{name}[{bit}]", (element, None)
            else:
                raise Failure(f"register {flop['instance']} has no variable {whole} in the dump")
            group = groups.setdefault(key, {"clock": entry["clock"], "bits": [], "power_mw": 0.0, "leaf_mw": 0.0,
                                            "enable": True})
            group["bits"].append(place)
            group["enable"] &= "$_DFFE_" in flop["instance"]
            group["power_mw"] += flop["power_mw"]
            group["leaf_mw"] += flop["clock_leaf_mw"]
    # Synthesis numbers the bits of an inferred memory's words from 0 whatever
    # the declared range, so such a group is read by its offset from the lsb.
    for name, group in groups.items():
        variable = variables[group["bits"][0][0]]
        bits = [bit for _, bit in group["bits"] if bit is not None]
        if bits and not all(variable.holds(bit) for bit in bits):
            if max(bits) >= variable.width:
                raise Failure(f"group {name} has bits {sorted(bits)} outside its variable's width {variable.width}")
            start = min(variable.left, variable.right)
            group["bits"] = [(path, None if bit is None else start + bit) for path, bit in group["bits"]]
    return groups, spares


def clock_name(scope, source):
    if source is None or source.startswith("tied"):
        raise Failure(f"a register group has no running clock ({source})")
    return f"{scope}.{source}"


# SRAM MODEL
def when_function(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]|\S", expression)
    python = []
    for token in tokens:
        if token in pins:
            python.append(f"values[{pins.index(token)}]")
        else:
            python.append({"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")"}.get(token) or "")
            if token not in "!&|()":
                raise Failure(f"unparsed when condition: {expression}")
    try:
        code = compile("".join(python).strip() or "True", expression, "eval")
    except SyntaxError:
        raise Failure(f"unparsed when condition: {expression}")
    return lambda values: bool(eval(code, {"__builtins__": {}}, {"values": values}))


def when_probability(expression, duties):
    """OpenSTA's reading: every pin of a when condition is independent of the others."""
    probability = 1.0
    for term in expression.split("&"):
        term = term.strip().strip("()").strip()
        found = re.fullmatch(r"(!?)\s*(\w+)", term)
        if not found:
            raise Failure(f"when condition {expression} is not a product of pins")
        if found.group(2) not in duties:
            raise Failure(f"no duty for {found.group(2)} of {expression}")
        duty = duties[found.group(2)]
        probability *= 1 - duty if found.group(1) else duty
    return probability


def clock_energies(cell, clock):
    """[(when, pJ per rising edge)] of a clock pin."""
    energies = []
    for when, rise, fall in cell.internal.get(clock, []):
        if when is None or rise is None:
            raise Failure(f"{cell.name}.{clock} has an internal power without a when condition or a scalar rise")
        energies.append((when, rise + (fall or 0.0)))
    if not energies:
        raise Failure(f"{cell.name}.{clock} has no internal power")
    return energies


def energy_at(energies, pins, state):
    return sum(energy for when, energy in energies if when_function(when, list(pins))(state))


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("set "):
            raise Failure(f"{path}:{line_number}: unparsed line: {line[:80]}")
    return activity


# REPORT
def hold_table(out, title, groups, counter, indices, spread=None):
    rows = []
    for name, group in groups.items():
        index = indices[name]
        edges = counter.clocks[counter.groups[index][0]]
        if not edges:
            raise Failure(f"the clock of {name} never rises in the dump")
        held = 1 - counter.groups[index][1] / edges
        rows.append((name, group, edges, held))
    rows.sort(key=lambda row: -row[3] * row[1]["power_mw"])
    out.write(f"\nREGISTER HOLD {title}\n")
    out.write(f"{'group':<36} {'bits':>4} {'en':>2} {'clock':<8} {'edges':>6} {'held':>7} {'seq mW':>7} "
              f"{'gateable':>8} {'leaf mW':>7} {'leaf x held':>11}{'  lanes 0-3 held' if spread else ''}\n")
    for name, group, edges, held in rows:
        clock = "gated" if "." in group["clock"] else group["clock"]
        enable = "E" if group["enable"] else "-"
        line = (f"{name:<36} {len(group['bits']):4d} {enable:>2} {clock:<8} {edges:6d} {100 * held:6.2f}% {group['power_mw']:7.3f} "
                f"{held * group['power_mw']:8.3f} {group['leaf_mw']:7.3f} {held * group['leaf_mw']:11.3f}")
        if spread:
            shares = spread[name]
            line += f"  {100 * min(shares):6.2f} to {100 * max(shares):6.2f}%"
        out.write(line + "\n")
    if spread:
        widest = max(spread, key=lambda name: max(spread[name]) - min(spread[name]))
        out.write(f"widest spread over the lanes: {widest}, {100 * min(spread[widest]):.2f} to "
                  f"{100 * max(spread[widest]):.2f}%\n")
    totals = {}
    for label, chosen in (("top 20", rows[:TOP_ROWS]), ("built with an enable", [row for row in rows if row[1]["enable"]]),
                          ("all groups", rows)):
        gateable = sum(held * group["power_mw"] for _, group, _, held in chosen)
        leaves = sum(held * group["leaf_mw"] for _, group, _, held in chosen)
        power = sum(group["power_mw"] for _, group, _, _ in chosen)
        out.write(f"{label}: sequential {power:.3f} mW, held x sequential {gateable:.3f} mW, "
                  f"held x clock leaves {leaves:.3f} mW, bound {gateable + leaves:.3f} mW\n")
        totals[label] = gateable + leaves
    return rows, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="VCD of the workload on the RTL")
    parser.add_argument("--lane", required=True, help="power_breakdown.py --json of the lane")
    parser.add_argument("--top", required=True, help="power_breakdown.py --json of the top")
    parser.add_argument("--lane-folder", required=True, help="the lane's sign-off folder (activity, power)")
    parser.add_argument("--sram-liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--lane-target", type=float, required=True, help="the lane's power target in mW")
    parser.add_argument("--top-target", type=float, required=True, help="the top's power target in mW")
    arguments = parser.parse_args()
    try:
        return report(arguments, sys.stdout)
    except Failure as error:
        print(f"register_hold: {error}", file=sys.stderr)
        return 1


def report(arguments, out):
    lane = json.loads(need(arguments.lane).read_text())
    top = json.loads(need(arguments.top).read_text())
    folder = Path(arguments.lane_folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    workload_ns = read_figures(folder / "report.json")["workload_ns"]
    cell = read_liberty(arguments.sram_liberty).get(SRAM_CELL)
    if cell is None:
        raise Failure(f"{arguments.sram_liberty} has no cell {SRAM_CELL}")
    write_energy = clock_energies(cell, "A_CLK")
    read_energy = clock_energies(cell, "B_CLK")

    with open(need(arguments.dump)) as stream:
        variables, timescale = read_header(stream)
        counter = Counter(variables)

        # register groups of every lane and of the top
        indices = {}
        lane_groups = []
        for index in range(LANES):
            scope = f"{BENCH}.u_lane{index}"
            groups, lane_spares = rtl_groups(lane, scope, variables)
            lane_groups.append(groups)
            indices[index] = {name: counter.add_group(counter.code(clock_name(scope, group["clock"])), group["bits"])
                              for name, group in groups.items()}
        top_groups, top_spares = rtl_groups(top, BENCH, variables)
        indices["top"] = {name: counter.add_group(counter.code(clock_name(BENCH, group["clock"])), group["bits"])
                          for name, group in top_groups.items()}

        # SRAM edges and accesses
        srams, lane_clocks = {}, {}
        for index in range(LANES):
            scope = f"{BENCH}.u_lane{index}"
            armed = [f"{scope}.rel_run", f"{scope}.u_read_control.running"]
            for sram in range(SRAMS):
                macro = f"{scope}.u_sram{sram}.u_macro"
                pins = [f"{macro}.{pin}" for pin in SRAM_PINS]
                clock_a, clock_b = counter.code(pins[0]), counter.code(pins[4])
                entry = srams[(index, sram)] = {}
                entry["edges"] = counter.add_sample(clock_b, [pins[4]], lambda *values: 1)
                entry["writes"] = counter.add_sample(clock_a, pins[1:3], lambda men, wen: men & wen)
                entry["reads"] = counter.add_sample(clock_b, [pins[5], pins[7]], lambda men, ren: men & ren)
                entry["armed"] = counter.add_sample(clock_b, [pins[5], pins[7]] + armed,
                                                    lambda men, ren, run, running: men & ren & (run | running))
                for port, clock, energies in (("a", clock_a, write_energy), ("b", clock_b, read_energy)):
                    names = [f"{macro}.{pin}" for pin in SRAM_PINS if pin.startswith(port.upper()) and not pin.endswith("CLK")]
                    tests = [(when_function(when, [name.split(".")[-1] for name in names]), energy) for when, energy in energies]
                    entry[f"energy_{port}"] = counter.add_sample(
                        clock, names, lambda *values, tests=tests: sum(energy for test, energy in tests if test(values)))
                    if port == "b":
                        entry["energy_b_armed"] = counter.add_sample(
                            clock, names + armed,
                            lambda men, wen, ren, run, running, tests=tests:
                            sum(energy for test, energy in tests if test((men & (run | running), wen, ren & (run | running)))))
            lane_clocks[index] = {
                "armed_level": counter.add_level(armed, lambda run, running: run | running),
                "core": counter.add_sample(counter.code(f"{BENCH}.core_clk"), [f"{BENCH}.core_clk"], lambda *values: 1),
                "lane": counter.add_sample(counter.code(f"{scope}.u_clock_gate.u_cell.GCLK"),
                                           [f"{scope}.u_clock_gate.u_cell.GCLK"], lambda *values: 1),
            }

        run_ns = counter.run(stream, timescale)

    if abs(run_ns - workload_ns) > 1e-3 * workload_ns:
        raise Failure(f"the dump runs {run_ns:.1f} ns, the sign-off's workload {workload_ns:.1f} ns: not the same run")

    def sample(index):
        return counter.samples[index][3]

    out.write("WORKLOAD ON THE RTL\n")
    out.write(f"dump {arguments.dump}, {run_ns:.1f} ns (sign-off's workload {workload_ns:.1f} ns)\n")
    for index in range(LANES):
        core, gated = sample(lane_clocks[index]["core"]), sample(lane_clocks[index]["lane"])
        out.write(f"u_lane{index}: {gated:.0f} edges of its gated clock in {core:.0f} of core_clk ({100 * gated / core:.2f}%)\n")
    reg_edges = counter.clocks[counter.code(f"{BENCH}.reg_clk")]
    out.write(f"reg_clk: {reg_edges} edges\n")
    out.write("A group holds on an edge of its own clock when none of its bits changes there.\n"
              "E marks a group whose flops synthesis built with an enable.\n"
              "Gateable power is the held share times the group's sequential power from sign-off;\n"
              "the clock leaves are the leaf buffers' power shared out by the registers they clock.\n")
    out.write(f"spare registers left out: {lane_spares} in the lane, {top_spares} in the top\n")

    # hold tables
    spread = {}
    for name in lane_groups[0]:
        spread[name] = []
        for index in range(LANES):
            group_index = indices[index][name]
            edges = counter.clocks[counter.groups[group_index][0]]
            spread[name].append(1 - counter.groups[group_index][1] / edges)
    _, lane_bounds = hold_table(out, "jrx_lane (u_lane0, gated clock u_lane0.clk)", lane_groups[0], counter, indices[0], spread)
    _, top_bounds = hold_table(out, "jrx_top (core_clk and reg_clk)", top_groups, counter, indices["top"])

    # SRAM accesses
    out.write("\nSRAM ACCESSES\n")
    write_pj = energy_at(write_energy, ("A_MEN", "A_WEN", "A_REN"), (1, 1, 0))
    read_pj = energy_at(read_energy, ("B_MEN", "B_WEN", "B_REN"), (1, 0, 1))
    out.write(f"Liberty {Path(arguments.sram_liberty).name}: {write_pj:.4f} pJ per write edge (A_MEN, A_WEN), "
              f"{read_pj:.4f} pJ per read edge (B_MEN, B_REN)\n")
    out.write(f"{'SRAM':<16} {'edges':>6} {'writes':>6} {'reads':>6} {'armed':>6} {'write mW':>9} {'read mW':>8} "
              f"{'counted':>8} {'armed rd':>8}\n")
    lanes_counted = []
    for index in range(LANES):
        counted = armed_total = 0.0
        for sram in range(SRAMS):
            entry = srams[(index, sram)]
            write_mw = sample(entry["energy_a"]) / run_ns
            read_mw = sample(entry["energy_b"]) / run_ns
            armed_mw = sample(entry["energy_b_armed"]) / run_ns
            counted += write_mw + read_mw
            armed_total += write_mw + armed_mw
            out.write(f"u_lane{index}.u_sram{sram:<3} {sample(entry['edges']):6.0f} {sample(entry['writes']):6.0f} "
                      f"{sample(entry['reads']):6.0f} {sample(entry['armed']):6.0f} {write_mw:9.3f} {read_mw:8.3f} "
                      f"{write_mw + read_mw:8.3f} {armed_mw:8.3f}\n")
        lanes_counted.append((counted, armed_total))
        out.write(f"u_lane{index} four SRAMs: counted {counted:.3f} mW, with reads only while armed {armed_total:.3f} mW "
                  f"(saves {counted - armed_total:.3f} mW)\n")

    # the sign-off's reading of the same SRAMs
    out.write("\nSRAM POWER AS SIGN-OFF READS IT (lane u_lane0, its activity)\n")
    out.write(f"{'SRAM':<16} {'A rises/s':>10} {'A_MEN':>6} {'P(write)':>8} {'A mW':>7} {'B mW':>7} {'clock pins':>10} "
              f"{'sign-off':>9} {'counted':>8}\n")
    signoff_total = model_total = 0.0
    for sram in range(SRAMS):
        macro = f"u_sram{sram}.u_macro"
        duties = {}
        for pin in SRAM_PINS:
            if f"{macro}.{pin}" not in activity:
                raise Failure(f"the sign-off's activity has no {macro}.{pin}")
            duties[pin] = activity[f"{macro}.{pin}"][1]
        rises_a = activity[f"{macro}.A_CLK"][0] / 2
        rises_b = activity[f"{macro}.B_CLK"][0] / 2
        model_a = rises_a * sum(energy * when_probability(when, duties) for when, energy in write_energy) * 1e-9
        model_b = rises_b * sum(energy * when_probability(when, duties) for when, energy in read_energy) * 1e-9
        write_probability = when_probability("A_MEN & A_WEN & !A_REN", duties)
        row = rows.get(macro)
        if row is None:
            raise Failure(f"the lane's instances.tsv has no {macro}")
        entry = srams[(0, sram)]
        counted = (sample(entry["energy_a"]) + sample(entry["energy_b"])) / run_ns
        signoff_total += row[4] * 1e3
        model_total += model_a + model_b
        out.write(f"{'u_lane0.u_sram' + str(sram):<16} {rises_a:10.4g} {duties['A_MEN']:6.4f} {write_probability:8.4f} {model_a:7.3f} {model_b:7.3f} "
                  f"{model_a + model_b:10.3f} {row[4] * 1e3:9.3f} {counted:8.3f}\n")
    counted_lane0 = lanes_counted[0][0]
    out.write(f"four SRAMs: sign-off {signoff_total:.3f} mW, its clock pins alone {model_total:.3f} mW, "
              f"counted {counted_lane0:.3f} mW, counted minus sign-off {counted_lane0 - signoff_total:+.3f} mW "
              f"({100 * (counted_lane0 - signoff_total) / signoff_total:+.1f}%)\n")
    out.write("P(write) is the product of the duties of A_MEN and A_WEN over the whole run, as if independent.\n")
    first = srams[(0, 0)]
    out.write(f"counted on u_lane0.u_sram0: writes on {100 * sample(first['writes']) / sample(first['edges']):.2f}% "
              f"of its clock edges, reads on {100 * sample(first['reads']) / sample(first['edges']):.2f}%\n")
    rest = signoff_total - model_total
    out.write(f"sign-off's SRAM power beside its clock pins (other pins, outputs, leakage): {rest:.3f} mW; "
              f"with the counted clock-pin energy instead: {counted_lane0 + rest:.3f} mW\n")

    # read enable while armed, as sign-off would read it
    armed_duty = counter.levels[lane_clocks[0]["armed_level"]][2] / run_ns
    model_b_now = model_b_armed = 0.0
    for sram in range(SRAMS):
        macro = f"u_sram{sram}.u_macro"
        duties = {pin: activity[f"{macro}.{pin}"][1] for pin in SRAM_PINS}
        rises_b = activity[f"{macro}.B_CLK"][0] / 2
        model_b_now += rises_b * sum(energy * when_probability(when, duties) for when, energy in read_energy) * 1e-9
        duties.update(B_MEN=armed_duty, B_REN=armed_duty)
        model_b_armed += rises_b * sum(energy * when_probability(when, duties) for when, energy in read_energy) * 1e-9
    out.write("\nREAD ENABLE WHILE ARMED (rel_run or running, u_lane0)\n")
    out.write(f"rel_run or running is high for {100 * armed_duty:.2f}% of the run and on "
              f"{100 * sample(first['armed']) / sample(first['edges']):.2f}% of the lane's clock edges\n")
    out.write(f"counted: four SRAMs {counted_lane0:.3f} -> {lanes_counted[0][1]:.3f} mW, "
              f"saves {counted_lane0 - lanes_counted[0][1]:.3f} mW per lane\n")
    out.write(f"as sign-off reads it (duty {armed_duty:.4f} on B_MEN and B_REN, independent): read ports "
              f"{model_b_now:.3f} -> {model_b_armed:.3f} mW, saves {model_b_now - model_b_armed:.3f} mW per lane\n")

    # bounds against the targets, on sign-off's figures
    lane_figure = lane["figures"]["power_mw"]
    top_figure = top["figures"]["power_mw"]
    top_own = top_figure - top["figures"]["macro_power_mw"]
    read_signoff = model_b_now - model_b_armed
    read_counted = counted_lane0 - lanes_counted[0][1]
    crossbar = sum(top["units"].get("u_xbar", {}).values())
    broadcast = top["broadcast"]
    repeaters = broadcast["repeater_switching"] + broadcast["repeater_internal"]
    out.write("\nBOUNDS (mW, on sign-off's figures unless marked counted)\n")
    out.write(f"lane: sign-off {lane_figure:.3f}, target {arguments.lane_target:.3f}, "
              f"to find {lane_figure - arguments.lane_target:.3f}\n")
    out.write(f"  clock gating of held groups: all {lane_bounds['all groups']:.3f}, "
              f"built with an enable {lane_bounds['built with an enable']:.3f}, top 20 {lane_bounds['top 20']:.3f}\n")
    out.write(f"  SRAM read enable while armed: {read_signoff:.3f} as sign-off reads it, {read_counted:.3f} counted\n")
    lane_counted = lane_figure - model_total + counted_lane0
    out.write(f"  lane with the counted SRAM clock-pin energy (estimate): {lane_counted:.3f}\n")
    lanes_at_target = LANES * arguments.lane_target
    out.write(f"top: sign-off {top_figure:.3f} = {LANES} x {lane_figure:.3f} + own {top_own:.3f}, target {arguments.top_target:.3f}\n")
    out.write(f"  with every lane at its target: {lanes_at_target + top_own:.3f}, "
              f"own power to find {lanes_at_target + top_own - arguments.top_target:.3f}\n")
    out.write(f"  clock gating of held groups: all {top_bounds['all groups']:.3f}, "
              f"built with an enable {top_bounds['built with an enable']:.3f}, top 20 {top_bounds['top 20']:.3f}\n")
    out.write(f"  crossbar unit {crossbar:.3f}, of which the repeaters of the station bits {repeaters:.3f}; "
              f"the station registers' switching into them {broadcast['register_switching']:.3f}\n")
    out.write(f"  with every lane less the read enable's saving as sign-off reads it: "
              f"{LANES * (lane_figure - read_signoff) + top_own:.3f}\n")
    out.write(f"  top with the counted SRAM clock-pin energy in every lane (estimate): "
              f"{LANES * lane_counted + top_own:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
