#!/usr/bin/env python3
"""Prove a layout netlist of one level equal to its RTL, or to another netlist, with eqcheck, scan held off."""
import argparse
import os
import pathlib
import re
import subprocess
import sys


def drop_ports(text, top, ports):
    """The netlist with the named outputs turned into inner wires, as the reference lacks them."""
    module = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?(\s+{re.escape(port)}\s*;)", r"\1wire\2\3", text, flags=re.M)
    return text


def write_reference(args, reference, inputs, root):
    """The RTL as gatesyn's reference; gives the golden_x setting."""
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference), "--findings", str(inputs / "ref.findings")]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    # The defines go in a file read first, since the sources form one compilation unit.
    if args.define:
        defines = inputs / "defines.sv"
        defines.write_text("".join(f"`define {name} {value}\n" for name, _, value in (d.partition("=") for d in args.define)))
        command.append(str(defines))
    command += [os.path.realpath(path) for path in args.rtl]
    subprocess.run(command, check=True, cwd=root)

    # Reads past the end of an array leave x in the reference; the netlist may then take any value
    # there, as simulation of the RTL would show x.
    findings = (inputs / "ref.findings").read_text().split("\n")
    golden_x = "dont_care" if any(line.startswith(("x ", "undriven ", "full_case ", "parallel_case ")) for line in findings) else "free"
    if golden_x == "dont_care":
        print("equivalence: the reference holds x (see in/ref.findings), so its x may match any value")
    return golden_x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    reference_source = parser.add_mutually_exclusive_group(required=True)
    reference_source.add_argument("--rtl", nargs="+")
    reference_source.add_argument("--golden", help="a gate netlist of the same level taken as the reference")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--stages", help="the synthesis stages folder, as hints")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held, such as scan_en=0")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=LEVEL of the reset inputs")
    parser.add_argument("--reset-cycles", default="2")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--ignore-cells", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE defines of the design description")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path.cwd()

    if args.golden:
        golden_x = "free"
        reference = inputs / "golden.v"
        reference.write_text(drop_ports(pathlib.Path(args.golden).read_text(), args.top, set(args.remove_port)))
    else:
        reference = inputs / "ref.v"
        golden_x = write_reference(args, reference, inputs, root)

    netlist = inputs / "netlist.v"
    netlist.write_text(drop_ports(pathlib.Path(args.netlist).read_text(), args.top, set(args.remove_port)))

    boxes = ", 'in/ref.v.boxes'" if os.path.exists(str(reference) + ".boxes") else ""
    lines = [
        "input_paths:",
        f"  - ['in/{reference.name}'{boxes}]",
        f"  - ['in/netlist.v'{boxes}]",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(repr(os.path.realpath(lib)) for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "unset_registers: chosen_after_reset",
    ] + ([] if args.golden else ["coarse_cells: true"]) + [
        "clock: [" + ", ".join(repr(clock) for clock in args.clock) + "]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hold:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in (h.split("=") for h in args.hold)) + "}")
    if args.reset:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in (r.split("=") for r in args.reset)) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.ignore_cells:
        lines.append("ignored_cells: [" + ", ".join(args.ignore_cells) + "]")
    if args.stages:
        stages = pathlib.Path(os.path.realpath(args.stages))
        link = inputs / "stages"
        if link.exists():
            subprocess.run(["rm", "-rf", str(link)], check=True)
        subprocess.run(["cp", "-r", str(stages), str(link)], check=True)
        lines.append("hints: ['in/stages']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'}), see {work}/eqcheck.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
