#!/usr/bin/env python3
"""Load-enable activity of each register group: prepare --out DIR, then report --out DIR"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

BLACK_BOXES = """\
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_2(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1,
  output [31:0] dout1); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8(input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1); endmodule
"""

GATE_CELLS = ("sky130_fd_sc_hd__sdlclkp_4", "sky130_fd_sc_hd__sdlclkp_2")
KEEP = {"keep": "00000000000000000000000000000001"}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"enable activity: Yosys failed, see {log}")


def prepare(out, rtl_dir):
    design = json.load(open("design.json"))
    files = [os.path.abspath(os.path.join(rtl_dir, os.path.basename(name))) if rtl_dir else os.path.abspath(name)
             for name in design["files"]]
    top = design["top"]
    with open(f"{out}/black_boxes.v", "w") as handle:
        handle.write(BLACK_BOXES)

    # flat netlist with load enables
    with open(f"{out}/extract.ys", "w") as handle:
        handle.write(f"read_verilog -sv {out}/black_boxes.v\n")
        handle.write(f"read_slang --top {top} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nmemory\n")
        handle.write("opt -nosdff -nodffe\nopt_dff\nopt_clean\n")
        handle.write(f"write_json {out}/flat.json\n")
    yosys(f"{out}/extract.ys", f"{out}/extract.log")

    data = json.load(open(f"{out}/flat.json"))
    module = data["modules"][top]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append((net.get("hide_name", 0), len(name), name, index))

    def name_of(bit):
        if bit is None:
            return "none"
        if isinstance(bit, str):
            return f"constant {bit}"
        if not names.get(bit):
            return f"bit {bit}"
        _, _, name, index = min(names[bit])
        return f"{name}[{index}]"

    drivers = {}
    for cell_name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = cell_name
    ports = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}

    # groups of flops by clock and enable
    groups = collections.OrderedDict()
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if "dff" not in kind:
            continue
        if kind not in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"):
            sys.exit(f"enable activity: register cell {kind} is not handled ({cell_name})")
        clock = cell["connections"]["CLK"][0]
        domain = ports.get(clock) or drivers.get(clock)
        if domain is None:
            sys.exit(f"enable activity: no driver for the clock of {cell_name}")
        enable = cell["connections"].get("EN", [None])[0]
        polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) if enable is not None else 1
        reset = cell["connections"]["SRST"][0] if kind == "$sdffe" else None
        group = groups.setdefault((domain, enable, polarity, reset),
                                  {"bits": 0, "regs": collections.Counter(), "types": collections.Counter()})
        width = len(cell["connections"]["Q"])
        group["bits"] += width
        group["regs"][name_of(cell["connections"]["Q"][0]).rsplit("[", 1)[0]] += width
        group["types"][kind] += width

    probes = []

    def probe(bit):
        if bit is None or isinstance(bit, str):
            return None
        number = len(probes)
        module["netnames"][f"enable_probe_{number}"] = {"hide_name": 0, "bits": [bit], "attributes": KEEP}
        probes.append(bit)
        return number

    table = []
    for (domain, enable, polarity, reset), group in groups.items():
        table.append({"domain": domain, "enable": name_of(enable), "polarity": polarity,
                      "reset": name_of(reset) if reset is not None else None,
                      "probe": probe(enable), "reset_probe": probe(reset),
                      "bits": group["bits"], "types": dict(group["types"]), "regs": dict(group["regs"])})

    # gate enables and SRAM selects
    def clock_source(bit):
        for _ in range(8):
            if bit in ports:
                return ports[bit]
            driver = module["cells"].get(drivers.get(bit))
            if driver is None or driver["type"] not in GATE_CELLS:
                return None
            bit = driver["connections"]["CLK"][0]
        return None

    pins = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] in GATE_CELLS:
            checks = [("GATE", 1)]
        elif cell["type"].startswith("sky130_sram_"):
            checks = [("csb0", 0), ("web0", 0), ("csb1", 0)]
        else:
            continue
        clock_pin = "CLK" if cell["type"] in GATE_CELLS else "clk0"
        source = clock_source(cell["connections"][clock_pin][0])
        if source not in ("core_clk", "ring_clk"):
            sys.exit(f"enable activity: {cell_name} is not clocked straight from a clock port")
        for pin, polarity in checks:
            bit = cell["connections"][pin][0]
            pins.append({"pin": f"{cell_name}.{pin}", "polarity": polarity, "probe": probe(bit),
                         "domain": source, "constant": bit if isinstance(bit, str) else None})
    clocks = {pin["pin"].rsplit(".", 1)[0] for pin in pins if pin["pin"].endswith(".GATE")}
    for row in table:
        if row["domain"] not in ("core_clk", "ring_clk") and row["domain"] not in clocks:
            sys.exit(f"enable activity: flops clocked by {row['domain']}, which is neither a clock nor a gate")
    json.dump(data, open(f"{out}/probed.json", "w"))
    json.dump({"groups": table, "pins": pins}, open(f"{out}/groups.json", "w"), indent=1)

    with open(f"{out}/write.ys", "w") as handle:
        handle.write(f"read_json {out}/probed.json\nbwmuxmap\nbmuxmap\ndemuxmap\n")
        handle.write(f"write_verilog -noattr {out}/probed.v\n")
    yosys(f"{out}/write.ys", f"{out}/write.log")

    # monitor
    bench = design["bench"]["top"]
    gate_domain = {pin["pin"].rsplit(".", 1)[0]: pin["domain"] for pin in pins}
    lines = ["module activity_top;", "  parameter int IMAGE_DEPTH = 16384;",
             f"  {bench} #(.IMAGE_DEPTH(IMAGE_DEPTH)) bench();",
             "  longint core_cycles = 0;", "  longint ring_cycles = 0;",
             f"  longint high [{len(probes)}];", "", "  initial foreach (high[i]) high[i] = 0;", ""]
    watched = collections.defaultdict(list)
    for row in table:
        clock = "ring_clk" if row["domain"] == "ring_clk" else "core_clk"
        if row["domain"] not in ("core_clk", "ring_clk"):
            clock = gate_domain[row["domain"]]
        if row["probe"] is not None:
            watched[clock].append((row["probe"], row["polarity"]))
        if row["reset_probe"] is not None:
            watched[clock].append((row["reset_probe"], 1))
    for pin in pins:
        if pin["probe"] is not None:
            watched[pin["domain"]].append((pin["probe"], pin["polarity"]))
    for clock, counter in (("core_clk", "core_cycles"), ("ring_clk", "ring_cycles")):
        lines.append(f"  always @(posedge bench.{clock}) begin")
        lines.append(f"    {counter} <= {counter} + 1;")
        for number, polarity in watched[clock]:
            lines.append(f"    if (bench.dut.enable_probe_{number} === 1'b{polarity}) high[{number}] <= high[{number}] + 1;")
        lines.append("  end")
        lines.append("")
    lines += ["  final begin",
              '    $display("ACTIVITY cycles core %0d ring %0d", core_cycles, ring_cycles);',
              f'    for (int i = 0; i < {len(probes)}; i++) $display("ACTIVITY probe %0d %0d", i, high[i]);',
              "  end", "endmodule", ""]
    with open(f"{out}/activity_top.sv", "w") as handle:
        handle.write("// written by scripts/enable_activity.py prepare\n")
        handle.write("\n".join(lines))
    print(f"enable activity: {len(table)} register groups, {len(pins)} gate and SRAM pins, {len(probes)} probes")


def report(out):
    groups = json.load(open(f"{out}/groups.json"))
    log = f"{out}/sim.log"
    if not os.path.isfile(log):
        sys.exit(f"enable activity: no simulation log {log}")
    cycles = None
    high = {}
    for line in open(log):
        match = re.match(r"ACTIVITY cycles core (\d+) ring (\d+)", line)
        if match:
            cycles = {"core_clk": int(match[1]), "ring_clk": int(match[2])}
        match = re.match(r"ACTIVITY probe (\d+) (\d+)", line)
        if match:
            high[int(match[1])] = int(match[2])
    if cycles is None or not cycles["core_clk"] or not cycles["ring_clk"]:
        sys.exit("enable activity: the simulation printed no cycle counts")
    if not re.search(r"^BENCH PASS", open(log).read(), re.M):
        sys.exit("enable activity: the testbench did not pass on the probed netlist")
    gates = {pin["pin"].rsplit(".", 1)[0]: pin["domain"] for pin in groups["pins"] if pin["pin"].endswith(".GATE")}

    def clock_of(row):
        return gates.get(row["domain"], row["domain"])

    def duty(number, clock):
        if number is None:
            return None
        if number not in high:
            sys.exit(f"enable activity: no count for probe {number}")
        return high[number] / cycles[clock]

    for row in groups["groups"]:
        clock = clock_of(row)
        row["duty"] = duty(row["probe"], clock)
        row["reset_duty"] = duty(row["reset_probe"], clock)
        row["gated"] = row["domain"] in gates
    for pin in groups["pins"]:
        pin["duty"] = duty(pin["probe"], pin["domain"])
    json.dump({"cycles": cycles, **groups}, open(f"{out}/groups_duty.json", "w"), indent=1)

    # by unit and register
    families = collections.defaultdict(lambda: {"bits": 0, "groups": 0, "weighted": 0.0, "duties": []})
    for row in groups["groups"]:
        for register, bits in row["regs"].items():
            unit = register.split(".")[0] if "." in register else "top"
            kind = "every cycle" if row["enable"] == "none" else "enabled"
            key = (unit, row["domain"], re.sub(r"\[\d+\]$", "[k]", register), kind)
            family = families[key]
            family["bits"] += bits
            family["groups"] += 1
            if row["duty"] is not None:
                family["weighted"] += bits * row["duty"]
                family["duties"].append(row["duty"])
    units = collections.defaultdict(list)
    for key, family in families.items():
        units[key[0]].append((key, family))
    with open(f"{out}/groups_by_unit.txt", "w") as handle:
        handle.write("written by scripts/enable_activity.py report (make measure-activity)\n")
        handle.write(f"register groups, workload run: core_clk {cycles['core_clk']} cycles, "
                     f"ring_clk {cycles['ring_clk']}\n\n")
        for unit in sorted(units, key=lambda name: -sum(family["bits"] for _, family in units[name])):
            handle.write(f"== {unit}: {sum(family['bits'] for _, family in units[unit])} flops\n")
            for key, family in sorted(units[unit], key=lambda item: -item[1]["bits"]):
                if key[3] == "every cycle":
                    text = "loads every cycle"
                elif family["duties"]:
                    text = (f"{family['groups']} enable groups, duty {family['weighted'] / family['bits']:.4f} "
                            f"(min {min(family['duties']):.4f}, max {max(family['duties']):.4f})")
                else:
                    text = "constant enable"
                handle.write(f"  {key[2]:36s} {family['bits']:5d} flops, clock {key[1]:28s} {text}\n")
            handle.write("\n")

    # units
    summary = collections.defaultdict(lambda: collections.Counter())
    for row in groups["groups"]:
        for register, bits in row["regs"].items():
            unit = register.split(".")[0] if "." in register else "top"
            line = summary[(unit, clock_of(row))]
            line["flops"] += bits
            if row["gated"]:
                line["gated"] += bits
            elif row["enable"] == "none":
                line["every"] += bits
            elif row["duty"] is not None:
                line["enabled"] += bits
                line["weighted"] += bits * row["duty"]
    with open(f"{out}/units.txt", "w") as handle:
        handle.write(f"{'unit':14s} {'clock':9s} {'flops':>6s} {'gated':>6s} {'enabled':>8s} {'duty':>6s} {'every':>6s}\n")
        for (unit, clock), line in sorted(summary.items(), key=lambda item: -item[1]["flops"]):
            duty = f"{line['weighted'] / line['enabled']:.3f}" if line["enabled"] else "-"
            handle.write(f"{unit:14s} {clock:9s} {line['flops']:6d} {line['gated']:6d} {line['enabled']:8d} "
                         f"{duty:>6s} {line['every']:6d}\n")

    # summary
    flops = groups["groups"]
    total = {clock: sum(row["bits"] for row in flops if clock_of(row) == clock) for clock in ("core_clk", "ring_clk")}
    behind = sum(row["bits"] for row in flops if row["gated"])
    enabled = [row for row in flops if not row["gated"] and row["duty"] is not None]
    every = sum(row["bits"] for row in flops if not row["gated"] and row["enable"] == "none")
    print(f"flops: core_clk {total['core_clk']}, ring_clk {total['ring_clk']}; behind a gate {behind}")
    print(f"ungated with a load enable: {sum(row['bits'] for row in enabled)} flops, duty weighted by flops "
          f"{sum(row['bits'] * row['duty'] for row in enabled) / max(1, sum(row['bits'] for row in enabled)):.4f}")
    print(f"ungated, loading every cycle: {every} flops")
    for pin in groups["pins"]:
        text = f"{pin['duty']:.4f}" if pin["duty"] is not None else f"constant {pin['constant']}"
        print(f"  {pin['pin']:42s} active {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "report"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-dir")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    if args.step == "prepare":
        prepare(out, args.rtl_dir)
    else:
        report(out)


if __name__ == "__main__":
    main()
