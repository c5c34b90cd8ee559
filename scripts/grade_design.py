"""Writes the design description of the 1.12 GHz grade from that of the 1.06 GHz grade.

Sign-off reads the clocks' periods from the design description, so each grade has its own. The clocks
run at the grade's periods, and the workload's run applies them in the bench, which also gives the
power its activity at this grade.
"""
import argparse
import json

PERIODS = {"clk": 0.893, "axi_clk": 1.786}
WORKLOAD = "+test=workload"
GRADE_WORKLOAD = "+test=workload +period_ns=0.893"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(PERIODS):
        raise SystemExit(f"grade_design: clocks {ports}, expected {sorted(PERIODS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS[clock["port"]]
        clock["target_ns"] = PERIODS[clock["port"]]
    runs = design["bench"]["plusargs"]
    if runs.count(WORKLOAD) != 1:
        raise SystemExit(f"grade_design: {args.source} has {runs.count(WORKLOAD)} runs {WORKLOAD}, expected 1")
    runs[runs.index(WORKLOAD)] = GRADE_WORKLOAD
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
