#!/usr/bin/env python3
import copy
import json
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LANES = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_fco"]


def lane_net(report, lane):
    return next(net for net in report["detailed_net_timings"] if net["net"] == f"{lane}$TRELLIS_IO_IN")


def write(case, report, buffers):
    folder = HERE / case
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")
    if buffers is not None:
        (folder / "clock_buffers.csv").write_text(buffers)


def main():
    run = Path(sys.argv[1])
    routed = json.loads((run / "report.json").read_text())
    buffers = (run / "clock_buffers.csv").read_text()
    capture = [line for line in buffers.splitlines() if line.split(",")[1].endswith("clk_capture")][0]
    clock = capture.split(",")[1]
    good = {"detailed_net_timings": [lane_net(routed, lane) for lane in LANES],
            "fmax": {clock: routed["fmax"][clock]}}
    header = buffers.splitlines()[0]
    write("good", good, buffers)

    # DATA SIDE
    for case, lane, delay in (("late_lane", "adc_data[2]", [2.60, 2.60]),
                              ("spread_inside", "adc_data[2]", [2.55, 2.55]),
                              ("wide_lane", "adc_data[1]", [0.60, 2.62])):
        report = copy.deepcopy(good)
        lane_net(report, lane)["endpoints"][0]["delay"] = delay
        write(case, report, buffers)
    report = copy.deepcopy(good)
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if net["net"] != "adc_fco$TRELLIS_IO_IN"]
    write("no_fco", report, buffers)
    report = copy.deepcopy(good)
    lane_net(report, "adc_data[3]")["endpoints"][0]["event"] = "posedge $glbnet$adc_dco$TRELLIS_IO_IN"
    write("other_clock", report, buffers)

    # CLOCK SIDE
    fields = capture.split(",")
    fields[2:6] = ["adc_dco$TRELLIS_IO_IN", "adc_dco$tr_io", "TRELLIS_IO", "O"]
    write("no_dco_delay", good, "\n".join([header, ",".join(fields)]) + "\n")
    write("no_buffers", good, None)

    # MISSING SECTIONS
    write("no_detail", {"fmax": good["fmax"]}, buffers)
    write("no_report", None, buffers)


if __name__ == "__main__":
    main()
