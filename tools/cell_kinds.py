#!/usr/bin/env python3
"""Account for the cells of the routed apricot_tnr by kind, against synthesis.

Every instance of the final DEF is traced to where it came from: the
synthesized netlist (unchanged, resized or swapped for its scan twin) or the
stage whose DEF first holds it, and there to the step that made it by the
prefix that the step gives its cells. The stage logs give each step's own
counts beside the DEF's. Registers are counted by unit (the top-level
instance prefix u_xxx) in synthesis and in the final DEF.

The script fails, rather than print partial figures, when a file is missing,
a DEF holds fewer components than its header names, the synthesized netlist
does not hold the count of its own cell report, or the kinds do not add up
to the final count. Cells of no known kind are listed as unexplained.

    python3 scripts/cell_kinds.py --build build/apricot_tnr [--out FILE]
"""

import argparse
import hashlib
import collections
import os
import re
import sys

STAGES = ["2_1_floorplan", "2_2_pdn", "2_3_scan_swap", "3_1_place_first",
          "3_2_scan_stitch", "3_3_place_global", "3_4_place_repair",
          "3_5_place_detail", "4_1_cts", "5_1_global_route", "5_2_route",
          "5_3_route_repair", "5_4_shift_hold", "5_5_route_limits", "6_final"]
LIB = "sky130_fd_sc_hd__"
# masters of one function under other names
SAME_FUNCTION = {"clkinv": "inv", "clkinvlp": "inv", "bufinv": "inv",
                 "clkbuf": "buf", "dlygate4sd1": "buf", "dlygate4sd2": "buf",
                 "dlygate4sd3": "buf", "clkdlybuf4s15": "buf", "clkdlybuf4s18": "buf",
                 "clkdlybuf4s25": "buf", "clkdlybuf4s50": "buf", "dlymetal6s2s": "buf"}
FLOP = re.compile(r"^s?df|^s?dl[xr]|^edf|^sedf")
GATE = re.compile(r"^s?dlclkp")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


def components(path):
    """Instance name -> master of a DEF, checked against its COMPONENTS count."""
    cells = {}
    declared = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(cells) != declared or declared == 0:
        raise InputError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def netlist(path, report):
    """Instance name -> master of the synthesized netlist, checked against its cell report."""
    cells = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*(sky130\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                cells[match.group(2)] = match.group(1)
    with open(need(report)) as handle:
        match = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells\s*$", handle.read(), re.M)
    if not match:
        raise InputError(f"{report}: no cell count")
    if len(cells) != int(match.group(1)):
        raise InputError(f"{path}: {len(cells)} instances read, {match.group(1)} in {report}")
    return cells


def lef_areas(path):
    areas = {}
    macro = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
    if not areas:
        raise InputError(f"{path}: no cell sizes")
    return areas


def function(master):
    """Function of a cell master: its name without library and drive."""
    name = re.sub(r"_\d+$", "", master.replace(LIB, ""))
    return SAME_FUNCTION.get(name, name)


def drive(master):
    return re.sub(r"^.*?_(\d+)$", r"\1", master)


def prefix(name):
    match = re.match(r"([A-Za-z_]*[A-Za-z])_?(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def log_counts(path, def_path):
    """Counts of each step from a stage log, in the order the log gives them.

    The log has to name the DEF beside it with that DEF's checksum, so that
    counts of one run are never read against the layout of another."""
    text = open(need(path)).read()
    stage = os.path.basename(def_path)
    written = re.findall(r"^wrote \S*/" + re.escape(stage) + r" sha256=([0-9a-f]{64})", text, re.M)
    if not written:
        raise InputError(f"{path}: names no {stage} that it wrote")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if written[-1] != digest.hexdigest():
        raise InputError(f"{path} wrote {stage} with another checksum than {def_path} has")
    found = []
    for code, pattern in [
            ("taps", r"TAP-0005\] Inserted (\d+) tapcells"),
            ("scan swap", r"^scan swap: (\d+) flops"),
            ("placement area", r"GPL-1013\] Total timing-driven delta area: ([\d.]+)"),
            ("input buffers", r"RSZ-0027\] Inserted (\d+)"),
            ("output buffers", r"RSZ-0028\] Inserted (\d+)"),
            ("tie buffers", r"RSZ-9912\] .*added (\d+)"),
            ("slew violations", r"RSZ-0034\] Found (\d+)"),
            ("capacitance violations", r"RSZ-0036\] Found (\d+)"),
            ("long wires", r"RSZ-0037\] Found (\d+)"),
            ("fanout violations", r"RSZ-0035\] Found (\d+)"),
            ("repair_design buffers", r"RSZ-0038\] Inserted (\d+) buffers"),
            ("repair_design resized", r"RSZ-0039\] Resized (\d+)"),
            ("clock buffers", r"CTS-0018\]\s+Created (\d+) clock buffers"),
            ("clock gate copies", r"CTS-0908\] Made (\d+) copies"),
            ("setup buffers removed", r"RSZ-0059\] Removed (\d+) buffers"),
            ("setup buffers", r"RSZ-0040\] Inserted (\d+) buffers"),
            ("setup resized", r"RSZ-0051\] Resized (\d+)"),
            ("cones rebuilt", r"RSZ-9903\] Rebuilt (\d+) cones"),
            ("hold buffers", r"RSZ-0032\] Inserted (\d+) hold buffers"),
            ("hold resized", r"RSZ-0132\] Resized (\d+)"),
            ("diodes", r"GRT-0015\] Inserted (\d+) diodes"),
            ("router diodes", r"ANT-9401\] .* and (\d+) diodes"),
            ("antenna repeaters", r"ANT-9403\] In place of many diodes: (\d+) repeaters"),
            ("antenna load gates", r"ANT-9403\] .*repeaters, (\d+) gates"),
            ("fillers", r"DPL-0001\] Placed (\d+) filler")]:
        values = [float(v) if "." in v else int(v) for v in re.findall(pattern, text, re.M)]
        if values:
            found.append((code, values))
    return found


def log_sum(counts, code):
    return sum(sum(values) for name, values in counts if name == code)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--build", default="build/apricot_tnr")
    parser.add_argument("--lef", help="cell LEF for areas (default BUILD/kit/sky130_fd_sc_hd.lef)")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()
    build = args.build

    synth = netlist(os.path.join(build, "synth", "synth.v"), os.path.join(build, "synth", "synth_cells.rpt"))
    stages = {stage: components(os.path.join(build, stage + ".def")) for stage in STAGES}
    logs = {stage: log_counts(os.path.join(build, stage + ".log"), os.path.join(build, stage + ".def"))
            for stage in STAGES}
    areas = lef_areas(args.lef or os.path.join(build, "kit", "sky130_fd_sc_hd.lef"))
    kit = os.path.join(build, "kit")
    for lef in sorted(os.listdir(kit)) if os.path.isdir(kit) and not args.lef else []:
        if lef.startswith("sky130_sram") and lef.endswith(".lef"):
            areas.update(lef_areas(os.path.join(kit, lef)))
    final = stages["6_final"]

    def origin(name):
        for stage in STAGES:
            if name in stages[stage]:
                return stage
        raise InputError(f"{name} is in no stage")

    def area(master):
        return areas.get(master, 0.0)

    # splits of one prefix between two steps of a stage, by the name counter:
    # repair_design runs first, and its buffers take the first counters
    design_buffers = {stage: log_sum(logs[stage], "repair_design buffers") for stage in STAGES}
    setup_buffers = {stage: log_sum(logs[stage], "setup buffers") for stage in STAGES}
    design_first = {}
    for stage in STAGES:
        counters = sorted(prefix(name)[1] for name in stages[stage]
                          if origin(name) == stage and prefix(name)[0] in ("load_slew", "max_cap", "max_length", "max_fanout"))
        if counters:
            design_first[stage] = counters[0]

    kinds = collections.OrderedDict()

    def count(kind, master, note=""):
        entry = kinds.setdefault(kind, [0, 0.0, note])
        entry[0] += 1
        entry[1] += area(master)

    added_resized = 0
    resized_drive = collections.Counter()
    unexplained = collections.Counter()
    for name, master in final.items():
        if master.startswith("sky130_sram"):
            count("macros (SRAM)", master)
            continue
        if name in synth:
            before = synth[name]
            fam_before, fam_after = function(before), function(master)
            if before == master:
                count("synthesis, unchanged", master)
            elif FLOP.match(fam_before.replace(LIB, "")) and fam_after == "s" + fam_before:
                count("synthesis flops swapped for scan twins (scan_swap.tcl)", master)
                if drive(before) != drive(master):
                    resized_drive["scan flops also resized"] += 1
            elif fam_before == fam_after:
                count("synthesis cells resized", master)
            else:
                count("synthesis cells of another function (unexplained)", master)
                unexplained[f"{before} -> {master}"] += 1
            continue
        stage = origin(name)
        kind_prefix, counter = prefix(name)
        if stage != "6_final" and stages[stage][name] != master:
            added_resized += 1
        if name.startswith("TAP_"):
            count("taps (physical)", master)
        elif name.startswith("FILLER_"):
            count("decap and fill (physical)", master)
        elif stage == "3_3_place_global" and kind_prefix == "rebuffer":
            count("placement repair buffers (timing-driven global placement)", master,
                  "GPL-0107/1013: repair inside global_placement -timing_driven")
        elif kind_prefix in ("input", "output") or name.startswith(("scan_en_port_buffer", "test_mode_port_buffer")):
            count("port buffers", master, "buffer_ports, insert_buffer (repair.tcl)")
        elif name.startswith("spare_") and master == LIB + "conb_1":
            count("spare cells: ties of their inputs", master, "spares.tcl, spare_ties.tcl")
        elif name.startswith("spare_"):
            count("spare cells", master, "spares.tcl (flow/spare_plan.py)")
        elif name.startswith("clkspare_"):
            count("clock leaf buffers of spare flops", master, "cts.tcl, prefix clkspare")
        elif master == LIB + "conb_1":
            count("tie cells", master, "RSZ-9912: ties split by repair_design, named after their loads")
        elif stage == "4_1_cts" and name.startswith("clkbuf"):
            count("clock tree buffers", master, "CTS-0018")
        elif stage == "4_1_cts" and name.startswith(("clkgate", "clkmacro")):
            count("clock drivers at gates and SRAM pins", master, "insert_buffer (clock_tree.tcl)")
        elif stage == "4_1_cts" and name.startswith("clktrim"):
            count("clock trim buffers", master, "insert_buffer (clock_tree.tcl)")
        elif stage == "4_1_cts" and name.startswith("clkinv"):
            count("clock tree inverters", master, "CTS")
        elif name.startswith("clone_") and GATE.match(master.replace(LIB, "")):
            count("clock gate copies", master, "CTS-0908")
        elif kind_prefix in ("load_slew", "max_cap", "max_length", "max_fanout"):
            in_design = (setup_buffers[stage] == 0 or stage not in design_first
                         or counter < design_first[stage] + design_buffers[stage])
            if not in_design:
                count("setup repair buffers (load_slew after repair_design's)", master,
                      "RSZ-0040; name counter past repair_design's RSZ-0038 count")
            else:
                reason = {"load_slew": "slew", "max_cap": "capacitance", "max_length": "wire length",
                          "max_fanout": "fanout"}[kind_prefix]
                count(f"repair_design buffers: {reason}", master, f"RSZ-0038, prefix {kind_prefix}")
        elif kind_prefix == "rebuffer":
            count("setup repair buffers (rebuffer)", master, "RSZ-0040, prefix rebuffer")
        elif kind_prefix == "remap":
            count("setup repair, rebuilt logic", master, "RSZ-9903, prefix remap")
        elif kind_prefix == "hold":
            mode = "shift" if stage == "5_4_shift_hold" else "func"
            count(f"hold buffers, {mode} mode ({stage})", master, "RSZ-0032")
        elif name.startswith("ANTENNA"):
            count("antenna diodes", master, "GRT-0015, ANT-9401")
        elif kind_prefix == "antbuf":
            count("antenna repeaters", master, "ANT-9403")
        elif kind_prefix == "antload":
            count("antenna load gates (open output)", master, "ANT-9403")
        else:
            count("unexplained", master)
            unexplained[f"{stage}: {kind_prefix or name}"] += 1

    # every reason of repair_design is listed, made or not
    for reason, prefix_name in (("slew", "load_slew"), ("capacitance", "max_cap"),
                                ("wire length", "max_length"), ("fanout", "max_fanout")):
        kinds.setdefault(f"repair_design buffers: {reason}", [0, 0.0, f"none with prefix {prefix_name}"])

    # kinds in the order of the flow, then any other
    order = ["synthesis, unchanged", "synthesis cells resized",
             "synthesis flops swapped for scan twins (scan_swap.tcl)",
             "synthesis cells of another function (unexplained)",
             "placement repair buffers (timing-driven global placement)", "port buffers", "tie cells",
             "repair_design buffers: slew", "repair_design buffers: capacitance",
             "repair_design buffers: wire length", "repair_design buffers: fanout",
             "setup repair buffers (rebuffer)", "setup repair buffers (load_slew after repair_design's)",
             "setup repair, rebuilt logic", "clock tree buffers", "clock drivers at gates and SRAM pins", "clock trim buffers",
             "clock tree inverters", "clock gate copies",
             "hold buffers, func mode (4_1_cts)", "hold buffers, func mode (5_1_global_route)",
             "hold buffers, func mode (5_3_route_repair)", "hold buffers, shift mode (5_4_shift_hold)",
             "antenna diodes", "antenna repeaters", "antenna load gates (open output)",
             "spare cells", "spare cells: ties of their inputs", "clock leaf buffers of spare flops", "unexplained",
             "taps (physical)", "decap and fill (physical)", "macros (SRAM)"]
    kinds = collections.OrderedDict([(k, kinds[k]) for k in order if k in kinds]
                                    + [(k, v) for k, v in kinds.items() if k not in order])

    # check that everything adds up
    total = sum(entry[0] for entry in kinds.values())
    if total != len(final):
        raise InputError(f"kinds add up to {total}, the final DEF holds {len(final)}")
    physical = sum(kinds[k][0] for k in kinds if "(physical)" in k or k.startswith("macros"))
    cells = len(final) - physical
    from_synth = sum(kinds[k][0] for k in kinds if k.startswith("synthesis"))
    synth_cells = sum(1 for master in synth.values() if not master.startswith("sky130_sram"))
    removed = [name for name, master in synth.items() if name not in final and not master.startswith("sky130_sram")]
    removed_where = collections.Counter()
    for name in removed:
        for before, after in zip(STAGES, STAGES[1:]):
            if name in stages[before] and name not in stages[after]:
                removed_where[after] += 1
                break
        else:
            removed_where["before 2_1_floorplan"] += 1
    if from_synth + len(removed) != synth_cells:
        raise InputError("synthesis cells kept and removed do not add up")

    # what each stage's DEF gained, against what its log says the steps made
    checks = []
    for before, stage in zip(STAGES, STAGES[1:]):
        gained = collections.Counter()
        for name in stages[stage]:
            if name in stages[before]:
                continue
            kind_prefix, _ = prefix(name)
            if name.startswith("clkbuf"):
                kind_prefix = "clkbuf"
            elif name.startswith("ANTENNA"):
                kind_prefix = "ANTENNA"
            gained[kind_prefix] += 1
        pairs = [("clock buffers", gained["clkbuf"], log_sum(logs[stage], "clock buffers")),
                 ("input buffers", gained["input"], log_sum(logs[stage], "input buffers")),
                 ("output buffers", gained["output"], log_sum(logs[stage], "output buffers")),
                 ("hold buffers", gained["hold"], log_sum(logs[stage], "hold buffers")),
                 ("antenna diodes", gained["ANTENNA"], log_sum(logs[stage], "diodes") + log_sum(logs[stage], "router diodes")
                  - log_sum(logs[stage], "antenna repeaters") - log_sum(logs[stage], "antenna load gates")),
                 ("antenna repeaters", gained["antbuf"], log_sum(logs[stage], "antenna repeaters")),
                 ("antenna load gates", gained["antload"], log_sum(logs[stage], "antenna load gates"))]
        for what, in_def, in_log in pairs:
            if in_def or in_log:
                checks.append((stage, what, in_def, in_log))
    differ = [check for check in checks if check[2] != check[3]]
    if differ:
        raise InputError("stage DEFs and logs differ: " + "; ".join(
            f"{stage} {what}: DEF {in_def}, log {in_log}" for stage, what, in_def, in_log in differ))

    lines = []
    out = lines.append
    out(f"cell kinds of {build}/6_final.def against {build}/synth/synth.v")
    out("")
    out(f"{'kind':62} {'cells':>7} {'area um2':>11}  source")
    for kind, (number, kind_area, note) in kinds.items():
        out(f"{kind:62} {number:7d} {kind_area:11.0f}  {note}")
    cell_area = sum(entry[1] for kind, entry in kinds.items() if "(physical)" not in kind and not kind.startswith("macros"))
    out(f"{'cells without taps, fill, decap and macros':62} {len(final) - sum(kinds[k][0] for k in kinds if '(physical)' in k or k.startswith('macros')):7d} {cell_area:11.0f}")
    out(f"{'final DEF, all components':62} {len(final):7d}")
    out("")
    out(f"synthesized cells (no macros): {synth_cells}")
    out(f"  removed by the layout: {len(removed)} (" + ", ".join(
        f"{stage} {n}" for stage, n in sorted(removed_where.items())) + ")")
    removed_functions = collections.Counter(function(synth[name]) for name in removed)
    out("  removed, by function: " + ", ".join(f"{f} {n}" for f, n in removed_functions.most_common(8)))
    out(f"  kept: {from_synth}"
        f" ({kinds.get('synthesis cells resized', [0])[0]} resized,"
        f" {kinds.get('synthesis flops swapped for scan twins (scan_swap.tcl)', [0])[0]} scan twins,"
        f" of which {resized_drive['scan flops also resized']} also resized)")
    out(f"added by the layout, without taps and fill: {cells - from_synth}"
        f" ({added_resized} of them resized after the step that made them)")
    out(f"placed cells without taps, fill and decap: {cells} (synthesis kept {from_synth} + added {cells - from_synth})")
    out(f"unexplained: {sum(unexplained.values())}" + (
        " (" + ", ".join(f"{k} {v}" for k, v in unexplained.most_common(10)) + ")" if unexplained else ""))

    # log figures beside the DEF's
    out("")
    out("stage logs (each step's own counts, in log order)")
    for stage in STAGES:
        if logs[stage]:
            out(f"  {stage}: " + "; ".join(
                f"{code} {'+'.join(str(v) for v in values)}" for code, values in logs[stage]))
    out("")
    out("cross-checks, cells a stage's DEF gained against its log (diodes: inserted less repeaters and load gates)")
    out("  " + "; ".join(f"{stage} {what} {in_def}" for stage, what, in_def, in_log in checks) + ": all agree")
    out("")
    out("added cells by stage and prefix (from the stage DEFs)")
    by_stage = collections.Counter()
    for name, master in final.items():
        if name in synth or master.startswith("sky130_sram"):
            continue
        kind_prefix, _ = prefix(name)
        if name.startswith("TAP_"):
            kind_prefix = "TAP"
        elif name.startswith("FILLER_"):
            kind_prefix = "FILLER"
        elif name.startswith("clkbuf"):
            kind_prefix = "clkbuf"
        elif kind_prefix is None:
            kind_prefix = "(named after a pin or register)"
        by_stage[(origin(name), kind_prefix)] += 1
    for stage in STAGES:
        entries = [(p, n) for (s, p), n in by_stage.items() if s == stage]
        if entries:
            out(f"  {stage}: " + ", ".join(f"{p} {n}" for p, n in sorted(entries)))

    # registers by unit
    def unit(name):
        return name.split(".")[0] if "." in name else "(top)"

    def registers(cells_of):
        flops = collections.Counter()
        gates = collections.Counter()
        for name, master in cells_of.items():
            short = master.replace(LIB, "")
            if GATE.match(short):
                gates[unit(name)] += 1
            elif FLOP.match(short):
                flops[unit(name)] += 1
        return flops, gates

    synth_flops, synth_gates = registers(synth)
    final_flops, final_gates = registers(final)
    out("")
    out("registers (flip-flops and latches) and clock gates by unit")
    out(f"  {'unit':12} {'registers':>20} {'clock gates':>20}")
    out(f"  {'':12} {'synthesis':>9} {'final':>10} {'synthesis':>9} {'final':>10}")
    for name in sorted(set(synth_flops) | set(final_flops) | set(synth_gates) | set(final_gates)):
        out(f"  {name:12} {synth_flops[name]:9d} {final_flops[name]:10d} {synth_gates[name]:9d} {final_gates[name]:10d}")
    out(f"  {'total':12} {sum(synth_flops.values()):9d} {sum(final_flops.values()):10d}"
        f" {sum(synth_gates.values()):9d} {sum(final_gates.values()):10d}")
    if sum(final_flops.values()) == 0 or sum(synth_flops.values()) == 0:
        raise InputError("no registers found")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.stderr.write(f"cell kinds: FAIL: {error}\n")
        sys.exit(1)
