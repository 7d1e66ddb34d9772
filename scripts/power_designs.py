import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="design files of the partition tested where it stands, one for each instance")
    parser.add_argument("--partition", default="designs/lrc_stripe.json")
    parser.add_argument("--top", default="designs/criffel_lrc.json")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partition = json.loads(pathlib.Path(args.partition).read_text())
    top = json.loads(pathlib.Path(args.top).read_text())

    own = set(partition["files"])
    rest = [name for name in top["files"] if name not in own]
    missing = [name for name in partition["files"] if name not in top["files"]]
    if missing:
        sys.exit(f"power_designs: partition files not in the top design: {', '.join(missing)}")
    if partition["top"] not in top["macros"]:
        sys.exit(f"power_designs: {partition['top']} is not a macro of {top['top']}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for instance in args.instances:
        design = dict(partition)
        bench = dict(top["bench"])
        bench["files"] = rest + top["bench"]["files"]
        bench["instance"] = f"dut.{instance}"
        design["bench"] = bench
        path = out / f"{partition['top']}_{instance}.json"
        path.write_text(json.dumps(design, indent=1) + "\n")
        print(f"power_designs: {path} tests {partition['top']} as dut.{instance}")


if __name__ == "__main__":
    main()
