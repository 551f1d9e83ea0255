#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "FF")

TOOL_LINE = re.compile(
    r"^(OpenROAD |Features included |This program is licensed |Components of this program |\[(INFO|WARNING) [A-Z]+-\d+\])"
)
HEADER = re.compile(r"^pointer crossing report  (\S+)  corner (\S+)  (.+)$")
NOTES = (
    "spread: latest minus earliest late arrival at the first stage D pins, launch clock latency included",
    "delay: launch register clock pin to first stage D pin, clock latency excluded as in the max_delay constraint",
)
MEASURED = re.compile(
    r"^(\S+) +(gray|handshake) +(\S+)->(\S+) +(\d+) bits +spread +(-?\d+\.\d) ps \(limit (\d+)\) +"
    r"delay +(-?\d+\.\d) ps \(limit (\d+)\) +(PASS|FAIL)$"
)
UNMEASURED = re.compile(r"^(\S+) +(gray|handshake) +not measured: (.+?) +FAIL$")
PASSED = re.compile(r"^PASS  pointer crossing report (\S+): (\d+) buses$")
FAILED = re.compile(r"^FAIL  pointer crossing report (\S+): (\d+) of (\d+) buses failed$")
GAVE_UP = re.compile(r"^FAIL  (.+)$")


class TableError(Exception):
    pass


def expected_buses():
    buses = ["u_tx_fifo.u_wr_gray_sync", "u_tx_fifo.u_rd_gray_sync",
             "u_tx_fifo.u_bridge.u_sync_to_a", "u_tx_fifo.u_bridge.u_sync_to_b"]
    for lane in range(8):
        prefix = f"g_lane[{lane}].u_lane_rx.u_buffer"
        buses += [f"{prefix}.u_wr_gray_sync", f"{prefix}.u_rd_gray_sync",
                  f"{prefix}.u_bridge.u_sync_to_a", f"{prefix}.u_bridge.u_sync_to_b"]
    for fifo in ("u_req_fifo", "u_rsp_fifo"):
        buses += [f"u_model_bridge.{fifo}.u_wr_ptr_sync", f"u_model_bridge.{fifo}.u_rd_ptr_sync"]
    for bridge in ("u_model_bridge.u_reset_bridge", "u_ring_node.u_reset_bridge"):
        buses += [f"{bridge}.u_sync_to_a", f"{bridge}.u_sync_to_b"]
    return buses


def read_log(path, corner):
    if not os.path.isfile(path):
        raise TableError(f"{corner}: no log {path}")
    header = None
    summary = None
    buses = {}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip() or TOOL_LINE.match(line) or line in NOTES:
                continue

            match = HEADER.match(line)
            if match:
                if header:
                    raise TableError(f"{where}: second report header")
                database, log_corner, parasitics = match.groups()
                if log_corner != corner:
                    raise TableError(f"{where}: corner {log_corner} in the log of {corner}")
                if not parasitics.startswith("SPEF "):
                    raise TableError(f"{where}: measured on {parasitics}, not on extracted parasitics")
                header = (database, parasitics[len("SPEF "):])
                continue

            match = MEASURED.match(line)
            if match:
                name, kind, launch, capture, bits, spread, spread_limit, delay, delay_limit, verdict = match.groups()
                spread, delay = float(spread), float(delay)
                spread_limit, delay_limit = float(spread_limit), float(delay_limit)
                computed = "PASS" if spread <= spread_limit and delay <= delay_limit else "FAIL"
                if computed != verdict:
                    raise TableError(f"{where}: verdict {verdict} does not follow from the figures")
                if name in buses:
                    raise TableError(f"{where}: {name} reported twice")
                buses[name] = dict(kind=kind, crossing=f"{launch} to {capture}", bits=int(bits),
                                   spread=spread, delay=delay, spread_limit=spread_limit,
                                   delay_limit=delay_limit, verdict=verdict, reason="")
                continue

            match = UNMEASURED.match(line)
            if match:
                name, kind, reason = match.groups()
                if name in buses:
                    raise TableError(f"{where}: {name} reported twice")
                buses[name] = dict(kind=kind, crossing="", bits=0, spread=None, delay=None,
                                   spread_limit=None, delay_limit=None, verdict="FAIL", reason=reason)
                continue

            match = PASSED.match(line) or FAILED.match(line)
            if match:
                if match.group(1) != corner:
                    raise TableError(f"{where}: summary of corner {match.group(1)} in the log of {corner}")
                summary = (line, int(match.groups()[-1]), 0 if line.startswith("PASS") else int(match.group(2)))
                continue

            match = GAVE_UP.match(line)
            if match:
                raise TableError(f"{where}: report did not run: {match.group(1)}")
            raise TableError(f"{where}: line not parsed: {line}")

    if not header:
        raise TableError(f"{path}: no report header")
    if not summary:
        raise TableError(f"{path}: no closing PASS or FAIL line")
    names = set(expected_buses())
    if set(buses) - names:
        raise TableError(f"{path}: buses not expected: {', '.join(sorted(set(buses) - names))}")
    if names - set(buses):
        raise TableError(f"{path}: buses missing: {', '.join(sorted(names - set(buses)))}")
    _, items, failures = summary
    failed = sum(1 for bus in buses.values() if bus["verdict"] == "FAIL")
    if items != len(buses) or failures != failed:
        raise TableError(f"{path}: closing line counts {items} buses and {failures} failures, "
                         f"the log lists {len(buses)} and {failed}")
    return header, buses


def display_path(path):
    absolute = os.path.abspath(path)
    root = os.path.abspath(".")
    if absolute.startswith(root + os.sep):
        return os.path.relpath(absolute, root)
    results = absolute.split(f"{os.sep}flow{os.sep}results{os.sep}")
    if len(results) == 2:
        return f"build/flow/results/{results[1]}"
    return os.path.basename(absolute)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(value):
    return "n/a" if value is None else f"{value:.1f}"


def write_table(args, headers, logs, limits):
    database, spef = headers["SS"]
    names = expected_buses()
    spread_limit, delay_limit = limits
    failures = []
    rows = []
    for name in sorted(names, key=lambda text: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", text)]):
        ss, ff = logs["SS"][name], logs["FF"][name]
        verdict = "PASS" if ss["verdict"] == ff["verdict"] == "PASS" else "FAIL"
        if verdict == "FAIL":
            failures.append(name)
        rows.append([f"``{name}``", ss["kind"], ss["crossing"] or ff["crossing"] or "n/a",
                     figure(ss["spread"]), figure(ss["delay"]), figure(ff["spread"]), figure(ff["delay"]), verdict])
        for corner, bus in (("SS", ss), ("FF", ff)):
            if bus["reason"]:
                rows[-1][-1] = f"FAIL ({corner}: {bus['reason']})"

    title = f"Pointer crossings of run {args.run}"
    lines = [
        f".. generated by make gray-table from the make gray-report logs of run {args.run}; do not edit",
        "",
        title,
        "=" * len(title),
        "",
        "This table is generated by ``make gray-table`` from the SS and FF logs of",
        f"``make gray-report`` on the final database of run {args.run},",
        f"``{display_path(database)}`` (SHA-256 {sha256(args.odb)}),",
        f"with its extracted parasitics ``{display_path(spef)}``.",
        "",
        "Every bus is the first synchronizer stage of a multi-bit crossing. The spread",
        "is the latest minus the earliest late arrival at its D pins, launch clock",
        f"latency included, and must not exceed {spread_limit:.0f} ps. The delay is the largest",
        "from a launch register clock pin to a first stage D pin, clock latency",
        f"excluded, and must not exceed {delay_limit:.0f} ps. A bus passes when both hold at",
        "both corners. Figures are in ps.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Bus", "Kind", "Crossing", "SS spread", "SS delay", "FF spread", "FF delay", "Result"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    if failures:
        lines.append(f"{len(failures)} of {len(names)} buses fail.")
    else:
        lines.append(f"All {len(names)} buses pass at SS and FF.")
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        if not args.run.strip():
            raise TableError("no run named (GRAY_RUN)")
        if not os.path.isfile(args.odb):
            raise TableError(f"no database {args.odb}")
        headers = {}
        logs = {}
        for corner in CORNERS:
            headers[corner], logs[corner] = read_log(os.path.join(args.reports, f"gray_report_{corner}.log"), corner)

        # same database and the same set of buses at both corners
        for corner in CORNERS:
            database, spef = headers[corner]
            if os.path.abspath(database) != os.path.abspath(args.odb):
                raise TableError(f"{corner} log measured {database}, not {args.odb}")
            if not os.path.isfile(spef):
                raise TableError(f"{corner} log names SPEF {spef}, which does not exist")
            if os.path.getmtime(database) > os.path.getmtime(os.path.join(args.reports, f"gray_report_{corner}.log")):
                raise TableError(f"{corner} log is older than {database}")
        if headers["SS"][1] != headers["FF"][1]:
            raise TableError(f"corners read different SPEF files: {headers['SS'][1]}, {headers['FF'][1]}")
        names = expected_buses()
        limits = {(bus["spread_limit"], bus["delay_limit"]) for corner in CORNERS for bus in logs[corner].values()
                  if bus["spread_limit"] is not None}
        if not limits:
            raise TableError("no bus measured")
        if len(limits) != 1:
            raise TableError(f"limits differ between lines: {sorted(limits)}")
        for name in names:
            crossings = {logs[corner][name]["crossing"] for corner in CORNERS} - {""}
            if len(crossings) > 1:
                raise TableError(f"{name} crosses {' and '.join(sorted(crossings))} at the two corners")

        failures = write_table(args, headers, logs, limits.pop())
    except TableError as error:
        print(f"FAIL  gray table: {error}")
        return 1

    if failures:
        print(f"FAIL  gray table {args.out}: {len(failures)} of {len(names)} buses fail")
        return 1
    print(f"PASS  gray table {args.out}: {len(names)} buses at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
