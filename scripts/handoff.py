import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


class HandoffError(Exception):
    pass


def git(*arguments):
    try:
        return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git {' '.join(arguments)} failed: {error}")


def commit_of(inputs):
    """The newest commit that changed one of the committed inputs, marked -dirty where the work tree differs."""
    commit = git("log", "-1", "--format=%h", "--", *inputs)
    if not commit:
        raise HandoffError(f"no commit holds {' '.join(inputs)}")
    if git("status", "--porcelain", "--untracked-files=no", "--", *inputs):
        commit += "-dirty"
    return commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_result(path):
    """The verdict in a report's RESULT section: PASS, or FAIL with its count of items."""
    lines = open(path).read().splitlines()
    if "# RESULT" not in lines:
        raise HandoffError(f"{path} has no RESULT section")
    result = [line for line in lines[lines.index("# RESULT") + 1:] if line.strip()]
    if result == ["PASS"]:
        return "result PASS"
    failures = [line for line in result if line.startswith("FAIL: ")]
    if not failures or len(failures) != len(result):
        raise HandoffError(f"{path}: result not understood")
    return f"result FAIL, {len(failures)} items"


def signoff_verdict(folder, database):
    """The verdict of the sign-off run in the folder if it read this database, else None."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        report = json.load(open(path))
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (ValueError, KeyError):
        raise HandoffError(f"{path} not understood")
    digest = sha256(database)
    for name, value in inputs.items():
        if os.path.abspath(name) == os.path.abspath(database):
            return verdict if value == digest else None
    return None


def tool(command, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise HandoffError(f"{' '.join(command)} failed, log in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--flow", required=True, help="the level's flow folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="committed inputs of the level's flow")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("FILE", "INPUTS"))
    arguments = parser.parse_args()

    level = arguments.level
    flow = arguments.flow
    out = arguments.out
    flow_inputs = arguments.inputs
    database = os.path.join(flow, "8_final.odb")
    openroad = ["openroad", "-no_init", "-no_splash", "-threads", os.environ.get("FLOW_THREADS", "2"), "-exit"]
    entries = []

    def take(source, name, stage, inputs, note=""):
        if not os.path.isfile(source):
            raise HandoffError(f"missing file {source}")
        target = os.path.join(out, name)
        if os.path.abspath(source) != os.path.abspath(target):
            shutil.copyfile(source, target)
        entries.append([name, str(os.path.getsize(target)), sha256(target), stage, commit_of(inputs), note])

    try:
        if not os.path.isfile(database):
            raise HandoffError(f"missing database {database}")
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(os.path.join(out, "logs"))

        # LAYOUT, ABSTRACT, TIMING MODELS AND NETLIST
        take(os.path.join(flow, f"{level}.gds"), f"{level}.gds", "8_final.odb, flow/gds.py", flow_inputs)
        take(os.path.join(flow, "final", f"{level}.lef"), f"{level}.lef", "8_final.odb, flow/abstract.tcl",
             flow_inputs)
        for corner in CORNERS:
            name = f"{level}_{corner.lower()}.lib"
            take(os.path.join(flow, "final", name), name, f"8_final.odb at {corner}, flow/timing_views.tcl",
                 flow_inputs, "one corner a session, no input driver")
        take(os.path.join(flow, "final", f"{level}.v"), f"{level}.v", "8_final.odb, flow/netlist.tcl",
             flow_inputs, "no fill or tap cells")
        take(os.path.join(flow, "scan_chains.txt"), f"{level}_scan_chains.txt", "8_final.odb, flow/scan_chains.py",
             flow_inputs)

        # PARASITICS
        # The sign-off run's, when that run read this database. Otherwise the flow's own extraction, which the
        # kit's single set of rules gives for every corner alike.
        signoff_inputs = flow_inputs + ["signoff"]
        spef = {corner: os.path.join(arguments.signoff, "parasitics", f"{corner}.spef") for corner in CORNERS}
        verdict = signoff_verdict(arguments.signoff, database)
        fresh = verdict is not None and all(os.path.isfile(path) for path in spef.values())
        if fresh:
            for corner in CORNERS:
                take(spef[corner], f"{level}_{corner.lower()}.spef", f"8_final.odb, signoff run at {corner}",
                     signoff_inputs, f"sign-off run {verdict}")
        else:
            extracted = os.path.join(out, f"{level}.spef")
            tool(openroad + [os.path.join(os.environ["FLOW_DIR"], "extract.tcl")],
                 {"LEVEL": level, "FLOW_INPUT": os.path.abspath(database), "FLOW_OUTPUT": os.path.abspath(extracted)},
                 os.path.join(out, "logs", f"{level}_spef.log"))
            take(extracted, f"{level}.spef", "8_final.odb, flow/extract.tcl", flow_inputs,
                 "every corner, no sign-off run on this database")

        # CONSTRAINTS
        # The committed files of both modes, with the electrical file that they source, and each mode as read on
        # the routed layout.
        for mode in MODES + ["electrical"]:
            name = f"{level}.{mode}.sdc"
            source = os.path.join("constraints", name)
            take(source, name, "committed", [source])
        ss_spef = os.path.join(out, f"{level}_ss.spef") if fresh else os.path.join(out, f"{level}.spef")
        for mode in MODES:
            name = f"{level}.{mode}.resolved.sdc"
            tool(openroad + ["scripts/handoff_sdc.tcl"],
                 {"LEVEL": level, "FLOW_INPUT": os.path.abspath(database), "FLOW_CORNER": "SS",
                  "HANDOFF_SPEF": ss_spef, "HANDOFF_SDC": os.path.join("constraints", f"{level}.{mode}.sdc"),
                  "FLOW_OUTPUT": os.path.abspath(os.path.join(out, name))},
                 os.path.join(out, "logs", f"{level}_{mode}_sdc.log"))
            take(os.path.join(out, name), name, "8_final.odb at SS, scripts/handoff_sdc.tcl",
                 flow_inputs + ["scripts/handoff_sdc.tcl"], "write_sdc, for tools without the sign-off's Tcl")

        # CROSSING REGISTERS
        for source, inputs in arguments.report:
            if not os.path.isfile(source):
                raise HandoffError(f"missing report {source}")
            title = open(source).readline().removeprefix("# ").split(" (ps)")[0]
            take(source, os.path.basename(source), title, inputs.split(), report_result(source))
    except HandoffError as error:
        print(f"handoff {level}: {error}: FAIL")
        return 1

    # MANIFEST
    with open(os.path.join(out, "manifest.tsv"), "w") as stream:
        stream.write(f"# Hand-off views of {level}, checkout {git('describe', '--always', '--dirty', '--abbrev=7')}\n")
        stream.write("# commit: the newest commit that changed a committed input of the file's stage; -dirty where "
                     "the work tree differs from it\n")
        stream.write("\t".join(["file", "bytes", "sha256", "stage", "commit", "note"]) + "\n")
        for entry in entries:
            stream.write("\t".join(entry) + "\n")
    for entry in entries:
        if entry[5].startswith("result FAIL") or "no sign-off run" in entry[5]:
            print(f"handoff {level}: {entry[0]}: {entry[5]}")
    print(f"handoff {level}: {len(entries)} files in {out}, listed in {os.path.join(out, 'manifest.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
