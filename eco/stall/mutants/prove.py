#!/usr/bin/env python3
"""Prove mutants of the stall flag equivalent to the design, or find a trace that tells them apart.

Usage: prove.py --design DESIGN.json --models FOLDER --out FOLDER
                [--equivalent PATCH ...] [--not-equivalent PATCH ...] [--trace-depth STEPS]

Exit status: 0 when every verdict is the one claimed, 1 when one is not, 2 when the check could not run.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CONE_MODULES = ("tce_pkg", "tce_reset_sync", "tce_clock_gate", "tce_pack", "tce_egress", "tce_ingress",
                "tce_stall_flag")
MUTABLE = ("tce_ingress", "tce_stall_flag")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "ICGx1_ASAP7_75t_L")
CLOCK_GATE = "ICGx1_ASAP7_75t_L.sv"
SBY_TIMEOUT_S = 600

# Flops and ports that late_wait and stall_open may reach in the full RTL
FANOUT_FLOPS = {"u_stall.stall_open", "u_stall.stall_held", "u_regs.status_data", "u_regs.read_data"}
FANOUT_OUTPUTS = {"apb_prdata"}

# Properties of each task's model, asserted, assumed or covered
COVERS = {"held_set", "mutant_differs", "short_reset"}
PROPERTIES = {
    "prove": {"held_equal", "ingress_equal", "open_equal"},
    "trace": {"held_equal", "functional", "same_blocks"},
    "cover": COVERS | {"functional", "same_blocks"},
}

TRACE_COLUMNS = [
    ("rst_n", "rst_n"),
    ("rst_sync_n", "rst_sync_n"),
    ("pix_tvalid", "pix_tvalid"),
    ("pix_tlast", "pix_tlast"),
    ("pix_tready", "u_ingress.pix_tready"),
    ("gap", "u_ingress.gap"),
    ("frame_open", "frame_open"),
    ("frame_closing", "u_ingress.frame_closing"),
    ("late_wait", "late_wait"),
    ("late_wait'", "late_wait_mutant"),
    ("stall_open", "u_stall.stall_open"),
    ("stall_open'", "u_stall_mutant.stall_open"),
    ("last_sent", "last_sent"),
    ("stall_held", "stall_held"),
    ("stall_held'", "stall_held_mutant"),
]


class CheckError(Exception):
    pass


def run(command, cwd, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SBY_TIMEOUT_S + 60)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out, see {log}")
    return result.returncode


def rtl_files(design):
    if not design.is_file():
        raise CheckError(f"missing {design}")
    files = [Path(name) for name in json.load(open(design))["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing RTL: " + " ".join(missing))
    return files


def check_cone(files, models, out):
    """Check on the full RTL that late_wait and stall_open reach nothing but the flag and its APB snapshot."""
    out.mkdir(parents=True, exist_ok=True)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    sources = " ".join(str(path.resolve()) for path in files)
    models_sv = " ".join(str(path.resolve()) for path in sorted(models.glob("*.sv")))
    lists = {
        "readers_outside": "w:late_wait %a %co1 c:* %i a:src=*tce_stall_flag.sv* %d",
        "readers": "w:late_wait %a %co1 c:* %i",
        "wait_flops": "w:late_wait %a %co* t:$dff %i %co1 w:* %i",
        "wait_outputs": "w:late_wait %a %co* o:* %i",
        "open_flops": "w:u_stall.stall_open %a %co* t:$dff %i %co1 w:* %i",
        "open_outputs": "w:u_stall.stall_open %a %co* o:* %i",
    }
    script = [f"read_slang {sources} {models_sv} --top tce {blackboxes}", "proc", "opt_clean"]
    script += [f"tee -q -o {name}.txt select -list {selection}" for name, selection in lists.items()]
    for name in lists:
        (out / f"{name}.txt").unlink(missing_ok=True)
    if run(["yosys", "-q", "-l", "yosys.log", "-p", "; ".join(script)], out, out / "run.log") != 0:
        raise CheckError(f"yosys failed on the full RTL, see {out}/yosys.log")

    found = {}
    for name in lists:
        path = out / f"{name}.txt"
        if not path.is_file():
            raise CheckError(f"yosys wrote no {path}")
        found[name] = {line.strip().split("/", 1)[1] for line in open(path) if line.strip()}
    problems = []
    if not found["readers"] or found["readers_outside"]:
        problems.append("late_wait is read outside tce_stall_flag: " + " ".join(sorted(found["readers_outside"])))
    for name in ("wait_flops", "open_flops"):
        if found[name] != FANOUT_FLOPS:
            problems.append(f"{name}: " + " ".join(sorted(found[name])))
    for name in ("wait_outputs", "open_outputs"):
        if found[name] != FANOUT_OUTPUTS:
            problems.append(f"{name}: " + " ".join(sorted(found[name])))
    if problems:
        raise CheckError("the cone does not hold in the full RTL: " + "; ".join(problems))
    print("stall-mutant-proof: cone: late_wait is read only by tce_stall_flag; late_wait and stall_open reach the "
          "flops " + ", ".join(sorted(FANOUT_FLOPS)) + " and the output apb_prdata alone")


def make_copies(patch, rtl, models, folder):
    """Design and mutant sources of the miter, the mutant's modules renamed."""
    if folder.exists():
        shutil.rmtree(folder)
    design = folder / "design"
    design.mkdir(parents=True)
    for module in CONE_MODULES:
        shutil.copy(rtl / f"{module}.sv", design)
    shutil.copy(models / CLOCK_GATE, design)

    patched = folder / "patched"
    shutil.copytree(rtl, patched / "rtl")
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch"], cwd=patched, stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    changed = sorted(path.name for path in (patched / "rtl").iterdir()
                     if not (rtl / path.name).is_file() or path.read_bytes() != (rtl / path.name).read_bytes())
    outside = [name for name in changed if name[:-3] not in MUTABLE]
    if not changed or outside:
        raise CheckError(f"{patch} must change {' or '.join(MUTABLE)} alone, "
                         f"it changes: {' '.join(changed) or 'nothing'}")

    mutant = folder / "mutant"
    mutant.mkdir()
    for module in MUTABLE:
        text = (patched / "rtl" / f"{module}.sv").read_text()
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            raise CheckError(f"no single module {module} in the mutant's {module}.sv")
        (mutant / f"{module}.sv").write_text(text)
    shutil.copy(HERE / "stall_miter.sv", folder)
    shutil.copy(HERE / "stall_miter.sby", folder)


def sby(folder, task):
    """Run one task; return its status, the summary lines, the run time and the work folder."""
    work = folder / f"stall_miter_{task}"
    start = time.monotonic()
    code = run(["sby", "-f", "-j", "1", "stall_miter.sby", task], folder, folder / f"{task}.log")
    seconds = time.monotonic() - start
    logfile = work / "logfile.txt"
    if not logfile.is_file():
        raise CheckError(f"sby wrote no {logfile}, see {folder}/{task}.log")
    lines = logfile.read_text().splitlines()
    done = [re.search(r"DONE \((\w+), rc=(\d+)\)", line) for line in lines]
    done = [match for match in done if match]
    codes = {"PASS": 0, "FAIL": 2, "UNKNOWN": 4, "TIMEOUT": 8, "ERROR": 16}
    if len(done) != 1 or done[0].group(1) not in codes or codes[done[0].group(1)] != code:
        raise CheckError(f"unparsed sby result of {task} (exit {code}), see {logfile}")
    status = done[0].group(1)
    if status == "ERROR":
        raise CheckError(f"sby ended {task} with {status}, see {logfile}")
    summary = [line.split("summary: ", 1)[1] for line in lines if "summary: " in line]

    # The model must hold exactly the properties of its task
    model = json.load(open(work / "model" / "design.json"))
    found = {cell["name"] for module in model["modules"] for sort in module["cell_sorts"]
             if sort["type"] == "$check" for cell in sort["cells"]}
    if found != PROPERTIES[task]:
        raise CheckError(f"{task}: the model holds {' '.join(sorted(found))}, "
                         f"not {' '.join(sorted(PROPERTIES[task]))}")
    return status, summary, seconds, work


def read_vcd(path):
    """Values of every signal at the end of each solver step."""
    codes = {}
    scope = []
    values = {}
    steps = []
    step = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            codes.setdefault(words[3], []).append(name)
        elif words[0][0] == "b" and len(words) == 2:
            bits = words[0][1:]
            value = str(int(bits, 2)) if set(bits) <= {"0", "1"} else bits
            for name in codes.get(words[1], []):
                if name == "smt_step":
                    if step is not None and int(value) != step:
                        steps.append(dict(values))
                    step = int(value)
                else:
                    values[name] = value
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in codes.get(words[0][1:], []):
                values[name] = words[0][0]
    steps.append(dict(values))
    return steps


def trace_table(vcd):
    """One row a clk cycle: the flops after its edge and the inputs that the next edge takes."""
    steps = read_vcd(vcd)
    edges = [index for index in range(1, len(steps))
             if steps[index - 1].get("clk") == "0" and steps[index].get("clk") == "1"]
    if not edges:
        raise CheckError(f"no clk edge in {vcd}")
    samples = [edge - 1 for edge in edges] + [len(steps) - 1]
    missing = [signal for _, signal in TRACE_COLUMNS if signal not in steps[-1]]
    if missing:
        raise CheckError(f"{vcd} lacks {' '.join(missing)}")
    header = ["cycle"] + [title for title, _ in TRACE_COLUMNS]
    rows = [header]
    for cycle, sample in enumerate(samples):
        rows.append([str(cycle)] + [steps[sample][signal] for _, signal in TRACE_COLUMNS])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]


def verdict(patch, rtl, models, folder, trace_depth):
    make_copies(patch, rtl, models, folder)
    if trace_depth is not None:
        sby_file = folder / "stall_miter.sby"
        text, count = re.subn(r"^trace: depth \d+$", f"trace: depth {trace_depth}", sby_file.read_text(),
                              flags=re.M)
        if count != 1:
            raise CheckError("no trace depth in stall_miter.sby")
        sby_file.write_text(text)
    details = []

    status, summary, seconds, work = sby(folder, "prove")
    if status == "PASS":
        if "successful proof by k-induction." not in summary:
            raise CheckError(f"prove passed without a k-induction proof, see {work}/logfile.txt")
        log = (work / "logfile.txt").read_text()
        steps = re.findall(r"Trying induction in step (\d+)", log)
        depth = re.search(r"^prove: depth (\d+)$", (folder / "stall_miter.sby").read_text(), flags=re.M).group(1)
        if not steps:
            raise CheckError(f"no induction step in {work}/logfile.txt")
        closed = int(depth) - int(steps[-1]) + 1
        details.append(f"k-induction, base case {depth} steps, induction closed at {closed} steps, {seconds:.1f} s")

        # The mutation must be visible in the cone, the flag settable and a reset of one clk edge
        # reachable, or the proof says less than it seems to
        status, summary, seconds, work = sby(folder, "cover")
        reached = {re.search(r"cover statement stall_miter\.(\w+)", line).group(1)
                   for line in summary if line.strip().startswith("reached cover statement")}
        if status != "PASS" or reached != COVERS:
            return "UNDECIDED", details + [f"covers reached: {' '.join(sorted(reached)) or 'none'}, see {work}"], []
        details.append(f"covers reached {seconds:.1f} s")
        return "PROVED EQUIVALENT", details, []
    details.append(f"no proof ({status}), {seconds:.1f} s")

    status, summary, seconds, work = sby(folder, "trace")
    if status == "FAIL":
        failed = [line for line in summary if "failed assertion" in line]
        if len(failed) != 1 or "stall_miter.held_equal" not in failed[0]:
            raise CheckError(f"unparsed trace result, see {work}/logfile.txt")
        vcd = work / "engine_0" / "trace.vcd"
        if not vcd.is_file():
            raise CheckError(f"missing {vcd}")
        table = trace_table(vcd)
        (folder / "trace.txt").write_text("\n".join(table) + "\n")
        details.append(f"stall_held differs in clk cycle {len(table) - 2}, {seconds:.1f} s, trace {vcd}")
        return "NOT EQUIVALENT", details, table
    if status == "PASS":
        depth = re.search(r"^trace: depth (\d+)$", (folder / "stall_miter.sby").read_text(), flags=re.M).group(1)
        details.append(f"no trace within {depth} steps, {seconds:.1f} s")
        return "UNDECIDED", details, []
    details.append(f"trace search ended {status}, {seconds:.1f} s")
    return "UNDECIDED", details, []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--equivalent", type=Path, nargs="*", default=[])
    parser.add_argument("--not-equivalent", type=Path, nargs="*", default=[])
    parser.add_argument("--trace-depth", type=int)
    args = parser.parse_args()

    claims = [(patch, "PROVED EQUIVALENT") for patch in args.equivalent]
    claims += [(patch, "NOT EQUIVALENT") for patch in args.not_equivalent]
    if not claims:
        raise CheckError("no mutant given")
    for patch, _ in claims:
        if not patch.is_file():
            raise CheckError(f"missing {patch}")
    for tool in ("yosys", "sby", "yosys-smtbmc", "yosys-abc", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")

    if not (args.models / CLOCK_GATE).is_file():
        raise CheckError(f"missing {args.models / CLOCK_GATE}")
    files = rtl_files(args.design)
    rtl = files[0].parent
    missing = [name for name in CONE_MODULES if not (rtl / f"{name}.sv").is_file()]
    if missing:
        raise CheckError(f"{rtl} lacks {' '.join(missing)}")
    args.out.mkdir(parents=True, exist_ok=True)
    check_cone(files, args.models, args.out / "cone")

    results = []
    for patch, claim in claims:
        name = patch.name.removesuffix(".patch")
        result, details, table = verdict(patch, rtl, args.models, args.out / name, args.trace_depth)
        print(f"stall-mutant-proof: {name}: {result} ({'; '.join(details)})")
        for line in table:
            print("    " + line)
        results.append((name, claim, result))

    (args.out / "summary.txt").write_text("".join(f"{name}: {result}\n" for name, _, result in results))
    wrong = [(name, claim, result) for name, claim, result in results if result != claim]
    for name, claim, result in wrong:
        print(f"stall-mutant-proof: {name} was claimed {claim}, found {result}")
    if wrong:
        return 1
    print(f"stall-mutant-proof: all {len(results)} verdicts as claimed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"stall-mutant-proof: error: {error}")
        sys.exit(2)
