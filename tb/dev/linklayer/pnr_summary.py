import json
import sys
from pathlib import Path

folder, top = Path(sys.argv[1]), sys.argv[2]
targets = {name: float(value) for name, value in (item.split("=") for item in sys.argv[3].split())}
seeds = sys.argv[4:]
failed = False

for seed in seeds:
    report_path = folder / f"{top}_seed{seed}.json"
    if not report_path.exists():
        print(f"{top} seed {seed}: no report, see {folder / f'{top}_seed{seed}.log'}")
        failed = True
        continue
    report = json.loads(report_path.read_text())
    clocks = report.get("fmax", {})
    if not clocks:
        print(f"{top} seed {seed}: report has no fmax section")
        failed = True
        continue
    usage = report.get("utilization", {})
    cells = ", ".join(f"{name} {usage[name]['used']}"
                      for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
                      if name in usage)
    for clock in sorted(set(targets) - set(clocks)):
        print(f"{top} seed {seed}: clock {clock} missing from the report")
        failed = True
    for clock, figures in sorted(clocks.items()):
        if clock not in targets:
            print(f"{top} seed {seed}: unexpected clock {clock} in the report")
            failed = True
            continue
        target = targets[clock]
        achieved = figures["achieved"]
        verdict = "met" if achieved >= target else "MISSED"
        failed |= achieved < target
        print(f"{top} seed {seed}: {clock} {achieved:.1f} MHz against {target:.0f} MHz, {verdict} ({cells})")

sys.exit(1 if failed else 0)
