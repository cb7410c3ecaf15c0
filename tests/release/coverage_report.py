#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# coverage_report.py  Merged line coverage of the RTL per file
# ---------------------------------------------------------------------------

import argparse
import collections
import glob
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def merge(data_files, output):
    """Merged counts in Verilator's own format, and an lcov copy beside it."""
    command = ["verilator_coverage", "--write", str(output),
               "--write-info", str(output.with_suffix(".info"))] + [str(path) for path in data_files]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError("verilator_coverage did not run: %s" % error)
    if result.returncode != 0 or not output.is_file():
        raise RuntimeError("verilator_coverage exit %d: %s"
                           % (result.returncode, result.stderr.strip()[:200]))


def span_lines(span, line):
    """Source lines of a point, from its span field such as 14,16-18."""
    lines = set()
    for part in (span or str(line)).split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    """Hit state of every point, taken over all instances and runs.

    A point is named by its file, line, column, type and kind, so the copies
    of one module in several instances or benches count as one point.
    """
    points = collections.defaultdict(lambda: [False, set()])
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if text.startswith("#") or not text.strip():
            continue
        if not text.startswith("C '") or "' " not in text:
            raise RuntimeError("%s line %d: cannot parse the record" % (path, number))
        body, _, count = text[3:].rpartition("' ")
        fields = dict(field.split("\002", 1) for field in body.split("\001") if "\002" in field)
        try:
            key = (fields["f"], int(fields["l"]), fields.get("n", ""), fields.get("t", ""),
                   fields.get("o", ""))
            hits = int(count)
            lines = span_lines(fields.get("S"), key[1])
        except (KeyError, ValueError):
            raise RuntimeError("%s line %d: cannot parse the record" % (path, number))
        if key[3] not in ("line", "branch"):
            continue
        points[key][0] = points[key][0] or hits > 0
        points[key][1] |= lines

    files = collections.defaultdict(lambda: collections.defaultdict(list))
    for (name, _, _, _, _), (hit, lines) in points.items():
        for line in lines:
            files[name][line].append(hit)
    return files


def line_figures(lines):
    """A line counts as covered only when every point on it was hit."""
    total = covered = points = points_hit = 0
    for hits in lines.values():
        total += 1
        covered += all(hits)
        points += len(hits)
        points_hit += sum(hits)
    return total, covered, points, points_hit


def main():
    parser = argparse.ArgumentParser(description="Merge coverage runs and report RTL line coverage.")
    parser.add_argument("data", nargs="+", help="coverage.dat files or folders searched for them")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="report folder")
    parser.add_argument("--rtl", nargs="+", default=["rtl/core", "rtl/common", "rtl/asic", "rtl/fpga", "rtl/shell"],
                        help="RTL folders whose files are reported")
    parser.add_argument("--compiled", nargs="*", default=[], type=pathlib.Path,
                        help="Verilator dependency files (*__ver.d) naming the compiled sources")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--uncovered", nargs="*", default=[],
                        help="RTL files whose uncovered lines are listed in uncovered.txt")
    options = parser.parse_args()

    # Coverage files, each from one finished case
    data_files = []
    for item in options.data:
        path = pathlib.Path(item)
        if path.is_dir():
            data_files += sorted(path.rglob("coverage.dat"))
        elif path.is_file():
            data_files.append(path)
    data_files = [path for path in data_files if path.stat().st_size > 0]
    if not data_files:
        print("FAIL coverage: no coverage data under %s" % " ".join(options.data))
        return 1

    options.output.mkdir(parents=True, exist_ok=True)
    merged = options.output / "merged.dat"
    try:
        merge(data_files, merged)
        files = read_points(merged)
    except RuntimeError as error:
        print("FAIL coverage: %s" % error)
        return 1

    # RTL files of the chosen folders, measured or not
    sources = sorted(path for folder in options.rtl
                     for path in glob.glob(str(ROOT / folder / "*.v")))
    sources = [str(pathlib.Path(path).relative_to(ROOT)) for path in sources]
    measured = {name: figures for name, figures in
                ((name, line_figures(lines)) for name, lines in files.items())
                if name in sources}
    if not measured:
        print("FAIL coverage: no RTL file in the coverage data")
        return 1

    # Sources that some covered bench compiled
    compiled = set()
    for path in options.compiled:
        if not path.is_file():
            print("FAIL coverage: dependency file %s is missing" % path)
            return 1
        for word in path.read_text().replace("\\\n", " ").split():
            word = pathlib.Path(word)
            if word.suffix == ".v" and word.is_absolute() and ROOT in word.parents:
                compiled.add(str(word.relative_to(ROOT)))
            elif word.suffix == ".v":
                compiled.add(str(word))

    rows = []
    total_lines = total_covered = 0
    below, unmeasured = [], []
    for name in sources:
        if name not in measured:
            # Continuous assignments and instances carry no line points
            if name in compiled:
                rows.append("%-40s %8s %8s %8s  compiled, no line points" % (name, "-", "-", "-"))
            else:
                unmeasured.append(name)
                rows.append("%-40s %8s %8s %8s  not in any covered bench" % (name, "-", "-", "-"))
            continue
        lines, covered, points, points_hit = measured[name]
        total_lines += lines
        total_covered += covered
        percent = 100.0 * covered / lines if lines else 100.0
        if percent < options.target:
            below.append(name)
        rows.append("%-40s %8d %8d %7.1f%%  %d of %d points" % (name, lines, covered, percent,
                                                                   points_hit, points))
    total = 100.0 * total_covered / total_lines

    report = ["%-40s %8s %8s %8s" % ("File", "Lines", "Covered", "Percent")] + rows
    report.append("%-40s %8d %8d %7.1f%%" % ("total of measured files", total_lines,
                                              total_covered, total))
    report.append("")
    report.append("runs merged: %d" % len(data_files))
    report.append("target: %.0f %% of the lines of the RTL, every file measured" % options.target)
    (options.output / "coverage.txt").write_text("\n".join(report) + "\n")

    # Uncovered lines of chosen files, with the hit state of each point
    listing = []
    for name in options.uncovered:
        if name not in files:
            listing.append("%s: not measured" % name)
            continue
        text = (ROOT / name).read_text(errors="replace").splitlines()
        for line, hits in sorted(files[name].items()):
            if not all(hits):
                marks = "".join("+" if hit else "-" for hit in hits)
                source = text[line - 1].strip() if line <= len(text) else ""
                listing.append("%s:%d %s %s" % (name, line, marks, source))
    if options.uncovered:
        (options.output / "uncovered.txt").write_text("\n".join(listing) + "\n")
    print("\n".join(report))

    failed = False
    if total < options.target:
        print("FAIL coverage: total %.1f %% below %.0f %%" % (total, options.target))
        failed = True
    if below:
        print("files below %.0f %%: %s" % (options.target, " ".join(below)))
    if unmeasured:
        print("FAIL coverage: not measured: %s" % " ".join(unmeasured))
        failed = True
    if not failed:
        print("PASS coverage: %.1f %% of %d lines" % (total, total_lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
