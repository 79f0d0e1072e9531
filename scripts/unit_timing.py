#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent

# CONSTRAINTS
PERIOD = 904.22
SETUP_UNCERTAINTY = 27.0
LATE_DERATE = 1.05
IO_FRACTION = 0.30

# LIBRARIES
VT_ORDER = ["R", "L", "SL"]
LIB_GROUPS = [
    "AO_{vt}VT_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "OA_{vt}VT_SS_nldm_211120.lib.gz",
    "SEQ_{vt}VT_SS_nldm_220123.lib",
    "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
]
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram7_128x64.lib"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
ABC_DRIVER = "BUFx2_ASAP7_75t_R"
ABC_LOAD = 3.898


class StepFailed(Exception):
    pass


def library_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise StepFailed("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not path.is_dir():
        raise StepFailed(f"no Liberty folder {path}")
    return path


def cell_libraries(lib_dir):
    libs = []
    for vt in VT_ORDER:
        for group in LIB_GROUPS:
            path = lib_dir / ("asap7sc7p5t_" + group.format(vt=vt))
            if not path.is_file():
                raise StepFailed(f"missing Liberty {path}")
            libs.append(path)
    return libs


def macro_libraries(lib_dir):
    return [lib_dir / name for name in MACRO_LIBS]


# Module name equals file name, so the hierarchy below a module is found by name. Reading
# only those files keeps a half-finished unrelated file from stopping the run.
def hierarchy_files(rtl_dir, top):
    sources = {path.stem: path for path in sorted(rtl_dir.glob("*.sv"))}
    if top not in sources:
        raise StepFailed(f"no file rtl/{top}.sv")
    needed = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        text = sources[name].read_text()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for word in set(re.findall(r"\b(foc_\w+)\b", text)):
            if word in sources and word not in needed:
                pending.append(word)
    return [sources[name] for name in sorted(needed)]


def run_tool(command, log_path, work_dir):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=work_dir, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log_path.read_text().splitlines()[-15:]
        raise StepFailed(f"{command[0]} failed (exit {result.returncode}), see {log_path}\n"
                         + "\n".join(tail))


def synthesize(top, files, parameters, cell_libs, macro_libs, out_dir):
    primary = [lib for lib in cell_libs if "_RVT_" in lib.name]
    seq_primary = [lib for lib in primary if "_SEQ_" in lib.name][0]
    liberty_args = " ".join(f"-liberty {lib}" for lib in cell_libs)
    dont_use_args = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    abc_script = Path(os.environ["FLOW_HOME"]) / "scripts" / "abc_speed.script"
    lookahead_map = Path(os.environ["FLOW_HOME"]) / "platforms" / "common" / "lcu_kogge_stone.v"

    constraint_file = out_dir / "abc.constr"
    constraint_file.write_text(f"set_driving_cell {ABC_DRIVER}\nset_load {ABC_LOAD}\n")

    netlist = out_dir / "netlist.v"
    lines = []
    for lib in cell_libs + macro_libs:
        lines.append(f"read_liberty -lib {lib}")
    source_list = " ".join(str(path) for path in files)
    parameter_list = "".join(f" -G {parameter}" for parameter in parameters)
    lines += [
        f"read_slang -D SYNTHESIS --ignore-assertions --top {top}{parameter_list} {source_list}",
        f"hierarchy -check -top {top}",
        # Same coarse steps as the flow: Kogge-Stone carry lookahead, ABC left for later.
        f"synth -flatten -top {top} -noabc -extra-map {lookahead_map}",
        "splitnets",
        "rename -wire t:*DFF*",
        "opt -purge",
        # Empty adder map: no extract_fa, so adders stay plain gates for ABC.
        "techmap",
        "opt -fast -purge",
        f"dfflibmap -liberty {seq_primary} {dont_use_args}",
        "opt",
        "setundef -zero",
        f"abc -script {abc_script} {liberty_args} {dont_use_args} "
        f"-constr {constraint_file} -D {PERIOD}",
        "splitnets",
        "opt_clean -purge",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        "check -assert -mapped",
        f"tee -o {out_dir / 'stat.txt'} stat {liberty_args}",
        f"write_verilog -noattr -noexpr -nohex -nodec {netlist}",
    ]
    script = out_dir / "synth.ys"
    script.write_text("\n".join(lines) + "\n")
    run_tool(["yosys", "-s", str(script)], out_dir / "synth.log", out_dir)
    if not netlist.is_file():
        raise StepFailed("yosys wrote no netlist")
    return netlist


def sta_script(top, netlist, cell_libs, macro_libs, out_dir, path_count):
    io_delay = round(PERIOD * IO_FRACTION, 3)
    lines = []
    # Standard cells first, so that the commands below are in ps.
    for lib in cell_libs + macro_libs:
        lines.append(f"read_liberty {lib}")
    lines += [
        f"read_verilog {netlist}",
        f"link_design {top}",
        "",
        "# CLOCKS",
        "# A clock port drives a clock pin of a flop, a clock gate or a macro directly.",
        "set clock_names {}",
        "foreach port [all_inputs] {",
        "  set name [get_full_name $port]",
        "  set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]",
        "  set clock_loads 0",
        "  foreach pin $loads {",
        "    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} { incr clock_loads }",
        "  }",
        "  if {$clock_loads == 0} { continue }",
        f"  create_clock -name $name -period {PERIOD} $port",
        "  lappend clock_names $name",
        "}",
        "if {[llength $clock_names] > 1} {",
        "  set groups {}",
        "  foreach name $clock_names { lappend groups -group $name }",
        "  set_clock_groups -asynchronous {*}$groups",
        "}",
        f"if {{[llength $clock_names] > 0}} {{ set_clock_uncertainty -setup {SETUP_UNCERTAINTY}"
        " [all_clocks] }",
        f"set_timing_derate -late {LATE_DERATE}",
        "",
        "# INPUTS AND OUTPUTS",
        "set data_inputs {}",
        "foreach port [all_inputs] {",
        "  if {[lsearch -exact $clock_names [get_full_name $port]] < 0} { lappend data_inputs $port }",
        "}",
        "# A gated clock that leaves the unit is a clock, not data.",
        "set data_outputs {}",
        "foreach port [all_outputs] {",
        "  set drivers [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]",
        "  set gated 0",
        "  foreach pin $drivers {",
        "    if {[regexp {/GCLK$} [get_full_name $pin]]} { set gated 1 }",
        "  }",
        "  if {!$gated} { lappend data_outputs $port }",
        "}",
        "foreach name $clock_names {",
        f"  if {{[llength $data_inputs] > 0}} {{ set_input_delay {io_delay} -clock $name -add_delay"
        " $data_inputs }",
        f"  if {{[llength $data_outputs] > 0}} {{ set_output_delay {io_delay} -clock $name"
        " -add_delay $data_outputs }",
        "}",
        "",
        "# REPORTS",
        "set registers [llength [all_registers]]",
        "puts \"summary registers $registers\"",
        "puts \"summary clocks [join $clock_names ,]\"",
        f"report_checks -path_delay max -group_path_count {path_count} -endpoint_path_count 1"
        f" -format json > {out_dir / 'any.json'}",
        f"check_setup -verbose > {out_dir / 'check_setup.txt'}",
        "",
        "# Inputs and outputs out of the way: what is left starts and ends on registers,",
        "# macros or clock gates.",
        "if {[llength $clock_names] > 0} {",
        "  if {[llength $data_inputs] > 0} { set_false_path -from $data_inputs }",
        "  if {[llength $data_outputs] > 0} { set_false_path -to $data_outputs }",
        "}",
        f"report_checks -path_delay max -group_path_count {path_count} -endpoint_path_count 1"
        f" -format json > {out_dir / 'internal.json'}",
        f"report_checks -path_delay max -group_path_count {path_count} -endpoint_path_count 1"
        f" -fields {{fanout}} -digits 1 > {out_dir / 'internal.rpt'}",
        f"report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1"
        f" -slack_max 0 -format end > {out_dir / 'failing.txt'}",
        "puts \"summary done\"",
    ]
    script = out_dir / "timing.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def read_paths(path):
    if not path.is_file() or path.stat().st_size == 0:
        return []
    text = path.read_text().strip()
    if not text:
        return []
    return json.loads(text).get("checks", [])


def describe(check):
    instances = []
    for point in check.get("source_path", []):
        instance = point.get("instance")
        if instance and (not instances or instances[-1][0] != instance):
            instances.append((instance, point.get("cell", "")))
    logic = instances[1:-1] if len(instances) > 2 else []
    return {
        "startpoint": check.get("startpoint", ""),
        "endpoint": check.get("endpoint", ""),
        "slack": check.get("slack", 0.0) * 1e12,
        "depth": len(logic),
        "cells": [cell for _, cell in logic],
    }


# Endpoint lines of report_checks -format end: pin (cell), required, arrival, slack.
def failing_registers(path):
    groups = {}
    if not path.is_file():
        return groups
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)", line)
        if not match:
            continue
        slack = float(match.group(2))
        register = re.sub(r"(\[\d+\])?\$.*$", "", match.group(1).rsplit("/", 1)[0])
        count, worst = groups.get(register, (0, 0.0))
        groups[register] = (count + 1, min(worst, slack))
    return groups


def cell_counts(stat_path):
    text = stat_path.read_text()
    match = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    total = int(match.group(1)) if match else None
    flavours = {}
    for count, name in re.findall(r"^\s*(\d+)\s+(?:[\d.E+-]+\s+)?(\S+_ASAP7_75t_(?:R|L|SL))\s*$",
                                  text, re.M):
        flavour = name.rsplit("_", 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + int(count)
    macros = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+(?:[\d.E+-]+\s+)?fakeram\S*\s*$",
                                                     text, re.M))
    return total, flavours, macros


def main():
    parser = argparse.ArgumentParser(description="Synthesize one RTL module for ASAP7 at SS and "
                                                 "report its worst register-to-register paths.")
    parser.add_argument("module")
    parser.add_argument("--paths", type=int, default=10, help="paths to list")
    parser.add_argument("-G", dest="parameters", action="append", default=[],
                        metavar="NAME=VALUE", help="top-level parameter")
    parser.add_argument("--rtl", type=Path, default=PROJECT_ROOT / "rtl")
    parser.add_argument("--out", type=Path, default=PROJECT_ROOT / "build" / "timing")
    args = parser.parse_args()

    out_dir = args.out.resolve() / args.module
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ["netlist.v", "stat.txt", "any.json", "internal.json", "internal.rpt",
                  "failing.txt"]:
        (out_dir / stale).unlink(missing_ok=True)

    try:
        lib_dir = library_dir()
        cell_libs = cell_libraries(lib_dir)
        macro_libs = macro_libraries(lib_dir)
        files = hierarchy_files(args.rtl.resolve(), args.module)
        netlist = synthesize(args.module, files, args.parameters, cell_libs, macro_libs, out_dir)

        script = sta_script(args.module, netlist, cell_libs, macro_libs, out_dir, args.paths)
        run_tool(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                 out_dir / "timing.log", out_dir)
        log = (out_dir / "timing.log").read_text()
        if "summary done" not in log:
            raise StepFailed(f"sta stopped early, see {out_dir / 'timing.log'}")
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        if errors:
            raise StepFailed("sta reported errors:\n" + "\n".join(errors[:10]))
        registers = int(re.search(r"summary registers (\d+)", log).group(1))
        clocks = re.search(r"summary clocks (.*)", log).group(1).strip()
        if registers > 0 and not clocks:
            raise StepFailed("registers found but no clock port reaches them")

        total, flavours, macros = cell_counts(out_dir / "stat.txt")
        if total is None:
            raise StepFailed("no cell count in the synthesis statistics")
        # Paths come per clock group, so they are sorted again across groups.
        any_paths = sorted((describe(check) for check in read_paths(out_dir / "any.json")),
                           key=lambda path: path["slack"])
        internal = sorted((describe(check) for check in read_paths(out_dir / "internal.json")),
                          key=lambda path: path["slack"])
        failing = failing_registers(out_dir / "failing.txt")
    except StepFailed as failure:
        print(f"{args.module}: FAILED: {failure}", file=sys.stderr)
        return 1

    # SUMMARY
    flavour_text = ", ".join(f"{flavour}VT {count}" for flavour, count in sorted(flavours.items()))
    print(f"module     {args.module}")
    print(f"files      {len(files)}")
    print(f"cells      {total} ({flavour_text}; macros {macros})")
    print(f"registers  {registers}")
    print(f"clocks     {clocks or 'none'}")
    if any_paths:
        worst = any_paths[0]
        print(f"worst      {worst['slack']:.1f} ps  {worst['startpoint']} -> {worst['endpoint']}")
    # Pins carry the instance name before a slash, ports have none.
    port_failures = []
    for path in any_paths:
        ends = (path["startpoint"], path["endpoint"])
        if path["slack"] >= 0 or all("/" in end for end in ends):
            continue
        if ends not in [(other["startpoint"], other["endpoint"]) for other in port_failures]:
            port_failures.append(path)
    for path in port_failures:
        print(f"port path  {path['slack']:.1f} ps  depth {path['depth']}  "
              f"{path['startpoint']} -> {path['endpoint']}")
    if not internal:
        print("reg2reg    no register-to-register path")
        return 0
    print(f"reg2reg    {internal[0]['slack']:.1f} ps worst")
    print()
    print(f"{'slack':>8}  {'depth':>5}  endpoint  (from startpoint)")
    for path in internal:
        print(f"{path['slack']:8.1f}  {path['depth']:5d}  {path['endpoint']}  "
              f"(from {path['startpoint']})")
        print(f"{'':17}{' '.join(path['cells'])}")
    if failing:
        print()
        print(f"{'slack':>8}  {'bits':>5}  failing register")
        for register, (count, worst) in sorted(failing.items(), key=lambda item: item[1][1]):
            print(f"{worst:8.1f}  {count:5d}  {register}")
    print()
    print(f"reports in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
