import argparse
import os
import statistics
import subprocess
import sys

COLUMNS = ["endpoint", "check", "clock", "slack_ps", "arrival_ps", "startpoint", "launch_clock_ps"]


def stop(message):
    print(f"timing_correlation: {message}", file=sys.stderr)
    sys.exit(2)


# {endpoint: {(check, clock): path}}, keeping the worst path of each kind
def read_table(path):
    if not os.path.isfile(path):
        stop(f"missing table {path}")
    endpoints = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            stop(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                endpoint, check, clock, slack, arrival, startpoint, launch = fields
                row = {"slack": float(slack), "arrival": float(arrival), "startpoint": startpoint,
                       "launch": float(launch)}
            except ValueError:
                stop(f"{path} line {number} not parsed: {line.rstrip()}")
            kinds = endpoints.setdefault(endpoint, {})
            kind = (check, clock)
            if kind not in kinds or row["slack"] < kinds[kind]["slack"]:
                kinds[kind] = row
    return endpoints


def worst(kinds):
    kind = min(kinds, key=lambda key: (kinds[key]["slack"], key))
    return kind, kinds[kind]


def cts_margin():
    try:
        answer = subprocess.run(["tclsh", "flow/lib/settings.tcl", "margin(cts)"],
                                capture_output=True, text=True, check=True).stdout.split()
        return float(answer[1])
    except (OSError, subprocess.CalledProcessError, IndexError, ValueError) as error:
        stop(f"margin(cts) not read from the flow settings: {error}")


# endpoint count and limits
parser = argparse.ArgumentParser()
parser.add_argument("--extracted", required=True)
parser.add_argument("--global-route", required=True)
parser.add_argument("--cts", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--endpoints", type=int, default=2000)
parser.add_argument("--delay-limit-pct", type=float, default=5.0)
parser.add_argument("--missing-limit-pct", type=float, default=1.0)
parser.add_argument("--stage", action="append", default=[], metavar="NAME=TABLE",
                    help="a further stage whose slack loss to extraction is reported, without a verdict")
parser.add_argument("--near-critical-ps", type=float, default=25.0)
arguments = parser.parse_args()

extracted = read_table(arguments.extracted)
global_route = read_table(arguments.global_route)
cts = read_table(arguments.cts)
margin = cts_margin()

# worst setup endpoints of the extracted design
chosen = sorted(extracted, key=lambda name: (worst(extracted[name])[1]["slack"], name))[:arguments.endpoints]
if not chosen:
    stop(f"no setup endpoint in {arguments.extracted}")
if worst(extracted[chosen[-1]])[1]["slack"] > 1e20:
    stop(f"{arguments.extracted} holds unconstrained endpoints")

# Path delays are compared on the endpoint's worst path kind at extraction, and slack on the endpoint as a whole.
rows = []
differences = []
losses = []
launch_differences = {"grt": [], "cts": []}
for name in chosen:
    kind, reference = worst(extracted[name])
    if reference["arrival"] <= 0:
        stop(f"{name}: extracted arrival {reference['arrival']} ps is no delay")
    row = [name, *kind, reference["startpoint"], f"{reference['slack']:.2f}", f"{reference['arrival']:.2f}"]
    if kind in global_route.get(name, {}):
        estimate = global_route[name][kind]
        difference = 100.0 * (estimate["arrival"] - reference["arrival"]) / reference["arrival"]
        differences.append((abs(difference), difference, name))
        launch_differences["grt"].append(estimate["launch"] - reference["launch"])
        row += [estimate["startpoint"], f"{estimate['arrival']:.2f}", f"{difference:.2f}"]
    else:
        row += ["missing"] * 3
    if kind in cts.get(name, {}):
        launch_differences["cts"].append(cts[name][kind]["launch"] - reference["launch"])
    if name in cts:
        slack = worst(cts[name])[1]["slack"]
        loss = slack - reference["slack"]
        losses.append((loss, name))
        row += [f"{slack:.2f}", f"{loss:.2f}"]
    else:
        row += ["missing"] * 2
    rows.append(row)

count = len(chosen)
missing_limit = count * arguments.missing_limit_pct / 100.0
missing_limit_count = int(missing_limit)
grt_missing = count - len(differences)
cts_missing = count - len(losses)
over = [entry for entry in differences if entry[0] > arguments.delay_limit_pct]
worst_difference = max(differences) if differences else None
worst_loss = max(losses) if losses else None

figures = [
    ("endpoints", count),
    ("extracted_worst_slack_ps", f"{worst(extracted[chosen[0]])[1]['slack']:.2f}"),
    ("extracted_last_slack_ps", f"{worst(extracted[chosen[-1]])[1]['slack']:.2f}"),
    ("grt_missing_endpoints", grt_missing),
    ("grt_delay_difference_worst_pct", f"{worst_difference[1]:.2f}" if differences else "none"),
    ("grt_delay_difference_mean_pct", f"{statistics.mean(entry[0] for entry in differences):.2f}" if differences else "none"),
    ("grt_delay_difference_bias_pct", f"{statistics.mean(entry[1] for entry in differences):.2f}" if differences else "none"),
    ("grt_endpoints_over_limit", len(over)),
    ("cts_missing_endpoints", cts_missing),
    ("cts_slack_loss_worst_ps", f"{worst_loss[0]:.2f}" if losses else "none"),
    ("cts_slack_loss_mean_ps", f"{statistics.mean(entry[0] for entry in losses):.2f}" if losses else "none"),
    ("cts_margin_ps", f"{margin:g}"),
]

# launch clock latency against extraction, on the same paths as the delays
for stage, values in launch_differences.items():
    figures += [
        (f"{stage}_launch_clock_difference_mean_ps", f"{statistics.mean(values):.2f}" if values else "none"),
        (f"{stage}_launch_clock_difference_worst_ps", f"{max(values, key=abs):.2f}" if values else "none"),
    ]

# Slack lost to extraction by the endpoints that a stage saw within the near-critical band of its own
# worst slack, which its repair works on, and by every chosen endpoint. The stage margins rest on these.
for stage in arguments.stage:
    name, _, path = stage.partition("=")
    table = read_table(path)
    seen = [entry for entry in chosen if entry in table]
    if not seen:
        stop(f"{path}: none of the chosen endpoints found")
    slack = {entry: worst(table[entry])[1]["slack"] for entry in seen}
    floor = min(slack.values())
    stage_losses = sorted(slack[entry] - worst(extracted[entry])[1]["slack"] for entry in seen)
    near = sorted(slack[entry] - worst(extracted[entry])[1]["slack"] for entry in seen
                  if slack[entry] < floor + arguments.near_critical_ps)
    # Clock gates that the tree stage copies for its taps are missing before it.
    figures += [
        (f"{name}_missing_endpoints", count - len(seen)),
        (f"{name}_worst_slack_ps", f"{floor:.2f}"),
        (f"{name}_slack_loss_worst_ps", f"{stage_losses[-1]:.2f}"),
        (f"{name}_slack_loss_median_ps", f"{stage_losses[len(stage_losses) // 2]:.2f}"),
        (f"{name}_near_critical_endpoints", len(near)),
        (f"{name}_near_critical_slack_loss_worst_ps", f"{near[-1]:.2f}"),
    ]

# verdicts
grt_failed = not differences or over or grt_missing > missing_limit
cts_failed = not losses or worst_loss[0] > margin or cts_missing > missing_limit
lines = [f"figure {name} {value}" for name, value in figures]
if differences:
    grt_text = (f"global route against extraction: worst {worst_difference[1]:+.2f}% at {worst_difference[2]}, "
                f"{len(over)} of {len(differences)} endpoints over {arguments.delay_limit_pct:g}%, "
                f"{grt_missing} missing (at most {missing_limit:g})")
else:
    grt_text = "global route against extraction: no endpoint found at global route"
if losses:
    cts_text = (f"slack lost from cts to extraction: worst {worst_loss[0]:.2f} ps at {worst_loss[1]} "
                f"against the cts margin of {margin:g} ps, {cts_missing} missing (at most {missing_limit:g})")
else:
    cts_text = "slack lost from cts to extraction: no endpoint found at cts"
lines.append(("FAIL " if grt_failed else "PASS ") + grt_text)
lines.append(("FAIL " if cts_failed else "PASS ") + cts_text)

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "endpoints.tsv"), "w") as handle:
    handle.write("\t".join(["endpoint", "check", "clock", "startpoint", "extracted_slack_ps", "extracted_arrival_ps",
                            "grt_startpoint", "grt_arrival_ps", "delay_difference_pct", "cts_slack_ps",
                            "slack_loss_ps"]) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
with open(os.path.join(arguments.out, "correlation.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if grt_failed or cts_failed else 0)
