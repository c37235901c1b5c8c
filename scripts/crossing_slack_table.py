import argparse
import os
import sys
import textwrap

PATHS = [
    ("port_to_half", "Top to half rate, channel port", "clk_core to clk_half"),
    ("port_to_core", "Half rate to top, channel port", "clk_half to clk_core"),
    ("gearbox_to_quarter", "Half to quarter rate, gearboxes", "clk_half to clk_quarter"),
    ("gearbox_to_half", "Quarter to half rate, gearboxes", "clk_quarter to clk_half"),
    ("squash", "Core to quarter rate, squash notice", "clk_core to clk_quarter"),
    ("retime", "Channel core to divided, retiming", "clk_core to divided"),
]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]
BEGIN = ".. Slack table, written by scripts/crossing_slack_table.py from scripts/crossing_slack.tcl"
END = ".. End of the slack table"
NOT_RUN = "not yet run"


class TableError(Exception):
    pass


def read_report(corner, path):
    lines = open(path).read().splitlines()
    if len(lines) < 4 or f"corner {corner} " not in lines[0] + " ":
        raise TableError(f"{path} is not a slack report of corner {corner}")
    source = lines[1].removeprefix("# source: ")
    commit = lines[2].removeprefix("# checkout: ")
    if lines[3].split()[:2] != ["path", "check"]:
        raise TableError(f"{path} has no table header")
    worst = {}
    for line in lines[4:]:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in {name for name, _, _ in PATHS} or fields[1] not in CHECKS:
            raise TableError(f"{path}: line not understood: {line}")
        if fields[4] == "-":
            raise TableError(f"{path}: {fields[0]} {fields[1]} matched no endpoint in {fields[2]}")
        slack = float(fields[4])
        key = (fields[0], fields[1])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, fields[2].removeprefix("u_channel"))
    for name, _, _ in PATHS:
        for check in CHECKS:
            if (name, check) not in worst:
                raise TableError(f"{path} has no {check} row for {name}")
    return worst, source, commit


def table(results):
    header = ["Path", "Launch to capture"] + [f"{check.capitalize()} {corner}" for corner in CORNERS
                                              for check in CHECKS]
    rows = []
    for name, title, clocks in PATHS:
        row = [title, clocks]
        for corner in CORNERS:
            for check in CHECKS:
                if corner in results:
                    slack, channel = results[corner][0][(name, check)]
                    row.append(f"{slack:+.1f} ({channel})")
                else:
                    row.append(NOT_RUN)
        rows.append(row)
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[])
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()

    results = {}
    try:
        for corner, path in arguments.report:
            if corner not in CORNERS:
                raise TableError(f"corner {corner} is not one of {', '.join(CORNERS)}")
            if os.path.exists(path):
                results[corner] = read_report(corner, path)
        text = open(arguments.doc).read()
        if text.count(BEGIN) != 1 or text.count(END) != 1:
            raise TableError(f"{arguments.doc} has no single slack table between its markers")
    except (OSError, TableError) as error:
        print(f"crossing_slack_table: {error}: FAIL")
        return 1

    block = [BEGIN, ""] + table(results) + [""]
    for corner in CORNERS:
        if corner in results:
            _, source, commit = results[corner]
            block.append(textwrap.fill(f"{corner} figures from flat timing of {source}, checkout {commit}.", 120))
        else:
            block.append(f"{corner} figures: {NOT_RUN}.")
        block.append("")
    block.append(END)
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    open(arguments.doc, "w").write(text[:start] + "\n".join(block) + text[end:])
    filled = ", ".join(results) if results else "no corner"
    print(f"crossing_slack_table: {arguments.doc} filled for {filled}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
