import argparse
import pathlib
import shutil
import subprocess
import sys


def copy_runs(source, target, test, instances):
    for name in ["criffel_lrc"] + [f"lrc_stripe_{instance}" for instance in instances]:
        folder = source / test / name
        destination = target / test / name
        destination.mkdir(parents=True)
        for part in ["report.json", "power", "activity/run.log.cmd", "activity/activity.tcl", "activity/flat.sv",
                     "layout/final.def"]:
            path = folder / part
            (destination / part).parent.mkdir(parents=True, exist_ok=True)
            if path.is_dir():
                shutil.copytree(path, destination / part, dirs_exist_ok=True)
            else:
                shutil.copy(path, destination / part)


def drop_line(path, number):
    lines = path.read_text().splitlines(keepends=True)
    del lines[number]
    path.write_text("".join(lines))


def replace(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"power_controls: {old!r} not in {path}")
    path.write_text(text.replace(old, new, 1))


def main():
    parser = argparse.ArgumentParser(description="the power breakdown must stop on each broken input")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.runs)
    work = pathlib.Path(args.work)
    first = f"lrc_stripe_{args.instances[0]}"

    def instances(root):
        return root / args.test / first / "power" / "instances.tsv"

    controls = [
        ("an instance without power", lambda root: drop_line(instances(root), 5),
         "DEF components without power"),
        ("an unread power figure", lambda root: replace(instances(root), "\t0.0\t", "\tnan?\t"),
         "unread number"),
        ("another test's activity", lambda root: replace(root / args.test / "criffel_lrc" / "activity" / "run.log.cmd",
                                                          f"test={args.test}", "test=slant"),
         "is not +test="),
        ("an unread activity line", lambda root: replace(root / args.test / first / "activity" / "activity.tcl",
                                                         "set ", "set  ", ),
         "unread activity line"),
        ("a cell without Liberty", lambda root: replace(root / args.test / first / "layout" / "final.def",
                                                        " sg13g2_nand2_1 ", " sg13g2_nand2_9 "),
         "cells without Liberty"),
        ("monitor reads that the pins do not show", lambda root: replace(root / "monitor" / f"{args.test}.log",
                                                                          " pins cl=", " pins cl=1"),
         "solver reads and macro reads differ"),
        ("monitor enables that the activity does not show",
         lambda root: replace(root / "monitor" / f"{args.test}.log", " enable=", " enable=1"),
         "counted"),
    ]
    # the goal check on good runs: a goal just under the chip's figure
    goal_control = ("a chip figure over its goal", lambda root: None, "over its goal")
    controls.append(goal_control)

    failed = 0
    for title, spoil, expected in controls:
        root = work / title.replace(" ", "_")
        if root.exists():
            shutil.rmtree(root)
        copy_runs(source, root, args.test, args.instances)
        (root / "monitor").mkdir()
        shutil.copy(pathlib.Path(args.monitor) / f"{args.test}.log", root / "monitor" / f"{args.test}.log")
        spoil(root)
        result = subprocess.run(
            [sys.executable, str(pathlib.Path(__file__).with_name("power_breakdown.py")), "--runs", str(root),
             "--tests", args.test, "--instances", *args.instances, "--monitor", str(root / "monitor"),
             "--out", str(root / "tables")]
            + (["--goal", f"{args.test}=0.001"] if (title, spoil, expected) == goal_control else []),
            capture_output=True, text=True)
        if result.returncode != 0 and expected in result.stderr:
            print(f"power_controls: {title}: stops, {result.stderr.strip().splitlines()[-1]}")
        else:
            print(f"power_controls: {title}: FAIL, exit {result.returncode}, {result.stderr.strip()[-200:]}")
            failed += 1
        shutil.rmtree(root)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
