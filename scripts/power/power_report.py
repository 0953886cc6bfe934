# Supply report at 1.25 times the peak workload

import argparse
import json
import re
import sys

SCALE = 1.25
IR_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
BREAKDOWN = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")


def fail(text):
    print(f"[power] FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def find(pattern, text, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"no '{pattern}' in {where}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--em-log", required=True, help="log of scripts/layout/em_check.tcl on the same IR run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []

    def put(text):
        lines.append(text)
        print(f"[power] {text}")

    put(f"run {args.run} commit {args.commit} signoff {args.signoff}")

    # Workload and power from the command's power item
    report_path = f"{args.signoff}/report.json"
    try:
        report = json.loads(read(report_path))
    except ValueError as error:
        fail(f"cannot parse {report_path}: {error}")
    figures = report.get("figures", {})
    for name in ["power_mw", "workload_ns", "workload_energy_nj"] + [f"{part}_power_mw" for part in BREAKDOWN]:
        if name not in figures:
            fail(f"no figure {name} in {report_path}")
    items = {item["name"]: item for item in report.get("checks", {}).get("power", {}).get("items", [])}
    if "total" not in items:
        fail(f"no power item total in {report_path}")
    put(f"power item: {items['total']['status']}, {items['total']['text']}")
    bench = read(f"{args.signoff}/activity/run.log")
    channels = find(r"(\d+) lanes, (\d+) channels", bench, "activity/run.log")
    samples = find(r"FIGURE lane_samples_per_cycle (\S+)", bench, "activity/run.log")
    put(f"workload {figures['workload_ns'] / 1000.0:.1f} us, {channels.group(1)} lanes, {channels.group(2)} channels, "
        f"lane_samples_per_cycle {samples.group(1)}, energy {figures['workload_energy_nj']:.1f} nJ")
    put(f"power total {figures['power_mw']:.2f} mW, at {SCALE} times {SCALE * figures['power_mw']:.2f} mW")
    for part in BREAKDOWN:
        value = figures[f"{part}_power_mw"]
        put(f"power {part} {value:.3f} mW {100.0 * value / figures['power_mw']:.1f} %")

    # Static IR drop of each rail, scaled from the command's solution
    # The ground rail's log gives 0 V as its supply, so both rails are taken against the power rail's voltage.
    nominal = float(find(r"^Supply voltage\s*:\s*(\S+) V", read(f"{args.signoff}/ir/VDD.log"), "ir/VDD.log").group(1))
    ir_items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    for rail in RAILS:
        if f"drop/{rail}" not in ir_items:
            fail(f"no IR item drop/{rail} in {report_path}")
        put(f"ir item drop/{rail}: {ir_items[f'drop/{rail}']['status']}, {ir_items[f'drop/{rail}']['text']}")
        log = read(f"{args.signoff}/ir/{rail}.log")
        where = f"ir/{rail}.log"
        watts = float(find(r"^Total power\s*:\s*(\S+) W", log, where).group(1))
        worst = float(find(r"^Worstcase IR drop\s*:\s*(\S+) V", log, where).group(1))
        average = float(find(r"^Average IR drop\s*:\s*(\S+) V", log, where).group(1))
        put(f"ir {rail} solved at {1000.0 * watts:.2f} mW: worst {1000.0 * worst:.2f} mV {100.0 * worst / nominal:.3f} %, "
            f"average {1000.0 * average:.2f} mV")
        scaled = SCALE * worst
        put(f"ir {rail} at {SCALE} times: worst {1000.0 * scaled:.2f} mV {100.0 * scaled / nominal:.3f} % "
            f"(limit {IR_LIMIT_PCT} %, {100.0 * 100.0 * scaled / nominal / IR_LIMIT_PCT:.1f} % of it), "
            f"average {1000.0 * SCALE * average:.2f} mV")

    # Current density and pad currents from the EM check, already at 1.25 times
    em = read(args.em_log)
    for rail in RAILS:
        for layer in LAYERS:
            match = find(rf"\[em\] (PASS|FAIL) {rail} {layer}: (\d+) items, worst (\S+) (mA/um|mA per cut), "
                         rf"(\S+)% of the 60% limit \((\S+) (?:mA/um|mA per cut)\), (.*)$", em, args.em_log)
            status, count, density, unit, ratio, limit, where = match.groups()
            put(f"em {rail} {layer} {status} worst {density} {unit} {ratio} % of 60 % limit {limit} {unit}, {count} items, {where}")
        total = 0.0
        pads = re.findall(rf"\[em\] {rail} pad (\S+): (\S+) mA$", em, re.MULTILINE)
        if len(pads) != 5:
            fail(f"{len(pads)} {rail} pads in {args.em_log}, expected 5")
        for pad, current in pads:
            total += float(current)
            put(f"pad {rail} {pad} {float(current) / SCALE:.2f} mA, at {SCALE} times {float(current):.2f} mA")
        put(f"pad {rail} all {total / SCALE:.2f} mA, at {SCALE} times {total:.2f} mA")

        # Hold the pad currents to the power that the solver was given
        log = read(f"{args.signoff}/ir/{rail}.log")
        watts = float(find(r"^Total power\s*:\s*(\S+) W", log, f"ir/{rail}.log").group(1))
        expected = 1000.0 * SCALE * watts / nominal
        if abs(total - expected) > 0.02 * expected:
            fail(f"{rail} pads carry {total:.2f} mA at {SCALE} times, and the solved power gives {expected:.2f} mA")
        put(f"pad {rail} check: {total:.2f} mA against {expected:.2f} mA from the solved power at {nominal} V")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"[power] wrote {args.out}")


main()
