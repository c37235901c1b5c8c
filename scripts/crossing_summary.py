import argparse
import subprocess
import sys
import textwrap

CHANNELS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
REQUIRED_PATHS = [("port", "core", "half"), ("gearbox", "half", "quarter"), ("squash", "core", "quarter")]
PATH_NAMES = {
    "port": "Top and half rate, channel port",
    "gearbox": "Half and quarter rate, gearboxes",
    "squash": "Core to quarter rate, squash notice",
    "retime": "Channel core to divided, retiming",
    "other": "Other",
}
PATH_ORDER = ["port", "gearbox", "squash", "retime", "other"]
LIMIT = 100.0


class ReportError(Exception):
    pass


def sections(path):
    """Splits a clock report into its sections, by their '# NAME' lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# Clock arrivals at register clock pins, flat,"):
        raise ReportError(f"{path} is not a flat clock report")
    found = {"title": lines[0]}
    name = None
    for line in lines[1:]:
        if line.startswith("# ") and line[2:].isupper():
            name = line[2:]
            found[name] = []
        elif name is not None:
            found[name].append(line)
    return found


def table_rows(lines, header, width, path, section):
    """Rows of a section's table: comment lines and the header skipped, ended by a blank line."""
    rows = []
    started = False
    for line in lines:
        if line.startswith("#"):
            continue
        if not started:
            if line.split()[:1] != [header]:
                raise ReportError(f"{path}: {section} has no table header")
            started = True
            continue
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != width:
            raise ReportError(f"{path}: {section}: line not understood: {line}")
        rows.append(fields)
    if not started:
        raise ReportError(f"{path}: {section} is empty")
    return rows


def read_report(corner, path):
    found = sections(path)
    if f"corner {corner}," not in found["title"]:
        raise ReportError(f"{path} is not a report of corner {corner}")
    for name in ["CROSSING PATHS BY INSTANCE", "CROSSING REGISTERS", "RESULT"]:
        if name not in found:
            raise ReportError(f"{path} has no section {name}")

    paths = {}
    for fields in table_rows(found["CROSSING PATHS BY INSTANCE"], "instance", 14, path, "paths"):
        instance, kind, fast, slow = fields[:4]
        try:
            counts = [int(fields[4]), int(fields[5]), int(fields[8])]
            figures = [float(value) for value in fields[6:8] + fields[9:12]]
        except ValueError:
            raise ReportError(f"{path}: paths: line not understood: {' '.join(fields)}")
        paths[(instance, kind, fast, slow)] = {
            "pairs": counts[0], "fast_n": counts[1], "fast_min": figures[0], "fast_max": figures[1],
            "slow_n": counts[2], "slow_min": figures[2], "slow_max": figures[3], "difference": figures[4],
            "result": fields[13],
        }

    registers = found["CROSSING REGISTERS"]
    rows = table_rows(registers, "register", 10, path, "registers")
    if not rows:
        raise ReportError(f"{path} lists no crossing register")

    result = [line for line in found["RESULT"] if line.strip()]
    if not result:
        raise ReportError(f"{path} has an empty result")
    return paths, [line for line in registers if line.strip()], result


def judge(corner, paths):
    failures = []
    for instance in CHANNELS:
        for kind, fast, slow in REQUIRED_PATHS:
            if (instance, kind, fast, slow) not in paths:
                failures.append(f"{corner}: no {kind} crossing from {fast} to {slow} in {instance}")
    for key, row in sorted(paths.items()):
        if abs(row["difference"]) > LIMIT or row["result"] != "PASS":
            instance, kind, fast, slow = key
            failures.append(f"{corner}: {instance} {kind} {fast} to {slow}: worst difference "
                            f"{row['difference']:.1f} ps against at most {LIMIT:.0f}")
    return failures


def checkout():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise ReportError("cannot read the checkout's commit")


def ordered_keys(corners, reports):
    keys = {key for corner in corners for key in reports[corner][0]}
    rank = {name: index for index, name in enumerate(PATH_ORDER)}
    return sorted(keys, key=lambda key: (key[0], rank.get(key[1], len(rank)), key[1], key[2], key[3]))


def write_handoff(path, corners, reports, failures, source, commit):
    with open(path, "w") as out:
        out.write("# Crossing registers of vmb_top and its four channels, flat, corners "
                  f"{' and '.join(corners)} (ps)\n")
        out.write(f"# {source}, checkout {commit}\n")
        out.write("# Arrivals at the register clock pins, propagated clocks, no derates. Difference is the slower "
                  "clock's register less the faster clock's, worst over the pairs.\n\n")
        out.write("# SUMMARY BY INSTANCE, PATH AND CORNER\n")
        out.write(f"{'instance':<12} {'path':<8} {'fast':<8} {'slow':<8} {'corner':<6} {'pairs':>8} {'fast_n':>6} "
                  f"{'fast_min':>9} {'fast_max':>9} {'slow_n':>6} {'slow_min':>9} {'slow_max':>9} "
                  f"{'difference':>10} {'limit':>6} result\n")
        keys = ordered_keys(corners, reports)
        for key in keys:
            for corner in corners:
                row = reports[corner][0].get(key)
                if row is None:
                    continue
                out.write(f"{key[0]:<12} {key[1]:<8} {key[2]:<8} {key[3]:<8} {corner:<6} {row['pairs']:>8} "
                          f"{row['fast_n']:>6} {row['fast_min']:>9.1f} {row['fast_max']:>9.1f} {row['slow_n']:>6} "
                          f"{row['slow_min']:>9.1f} {row['slow_max']:>9.1f} {row['difference']:>10.1f} "
                          f"{LIMIT:>6.0f} {row['result']}\n")
        for corner in corners:
            out.write(f"\n# CROSSING REGISTERS, {corner}\n")
            out.write("\n".join(reports[corner][1]) + "\n")
        out.write("\n# RESULT\n")
        for message in failures:
            out.write(f"FAIL: {message}\n")
        if not failures:
            out.write("PASS\n")


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_summary(path, corners, reports, failures, source, commit, handoff):
    rows = []
    keys = ordered_keys(corners, reports)
    for key in keys:
        for corner in corners:
            row = reports[corner][0].get(key)
            if row is None:
                continue
            rows.append([key[0], PATH_NAMES.get(key[1], key[1]), f"{key[2]} to {key[3]}", corner, f"{row['pairs']:,}",
                         f"{row['fast_n']:,}", f"{row['fast_min']:.1f} to {row['fast_max']:.1f}",
                         f"{row['slow_n']:,}", f"{row['slow_min']:.1f} to {row['slow_max']:.1f}",
                         f"{row['difference']:+.1f}", "pass" if row["result"] == "PASS" else "FAIL"])
    header = ["Instance", "Path", "Clocks", "Corner", "Pairs", "Fast regs", "Fast arrival", "Slow regs",
              "Slow arrival", "Worst diff.", "Result"]
    verdict = "Every pair is within 100 ps." if not failures else \
        f"{len(failures)} items fail, listed in the hand-off report."
    text = [
        "Crossing registers",
        "==================",
        "",
        textwrap.fill("Written by scripts/crossing_summary.py (``make crossing-report``) from the flat clock reports "
                      f"of scripts/clock_report.tcl at {' and '.join(corners)}, on {source}, checkout {commit}. The "
                      f"full list of registers is in {handoff}, which is not committed.", 120),
        "",
        textwrap.fill("Arrivals are in ps at the register clock pins, with propagated clocks and no derates. The "
                      "difference is the slower clock's register less the faster clock's, worst over the pairs of "
                      "the path, against a limit of 100 ps.", 120),
        "",
        rst_table(header, rows),
        "",
        verdict,
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--source", required=True)
    arguments = parser.parse_args()

    corners = [corner for corner, _ in arguments.report]
    reports = {}
    failures = []
    try:
        commit = checkout()
        for corner, path in arguments.report:
            reports[corner] = read_report(corner, path)
            failures += judge(corner, reports[corner][0])
    except ReportError as error:
        print(f"crossing_summary: {error}: FAIL")
        return 1

    write_handoff(arguments.out, corners, reports, failures, arguments.source, commit)
    write_summary(arguments.summary, corners, reports, failures, arguments.source, commit, arguments.out)
    for message in failures[:20]:
        print(f"crossing_summary: {message}: FAIL")
    pairs = sum(row["pairs"] for corner in corners for row in reports[corner][0].values())
    if failures:
        print(f"crossing_summary: {len(failures)} failures, report in {arguments.out}: FAIL")
        return 1
    print(f"crossing_summary: {pairs:,} pairs at {' and '.join(corners)}, every one within 100 ps, "
          f"report in {arguments.out}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
