import json
import os
import sys

limit = 2.0
reports = {level: os.environ[f"REPORT_{level}"] for level in ("adu_top", "adu_slice", "adu_queue")}


def finish(verdict, text):
    print(f"{verdict} measure/ir_drop: {text}")
    sys.exit(1 if verdict == "FAIL" else 0)


# the figure of each level's whole sign-off run
drops = {}
for level, path in reports.items():
    if not os.path.isfile(path):
        finish("FAIL", f"no report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        finish("FAIL", f"{path} cannot be read: {error}")
    if report.get("early") or "ir" in report.get("not_run", []):
        finish("FAIL", f"{path} is not from a run that measured ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        finish("FAIL", f"{path} has no ir_drop_pct")
    drops[level] = float(figure)

# the drops of the levels add: the top's and the worse partition's
partition = max(("adu_slice", "adu_queue"), key=lambda level: drops[level])
total = drops["adu_top"] + drops[partition]
verdict = "PASS" if total <= limit else "FAIL"
finish(verdict, f"{total:.2f}% (adu_top {drops['adu_top']:.2f}% + {partition} {drops[partition]:.2f}%), limit {limit:.1f}%")
