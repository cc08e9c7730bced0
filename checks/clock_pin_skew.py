#!/usr/bin/env python3
# ===========================================================================
# clock_pin_skew.py : skew allowed between the clk and lite_clk pins
# ===========================================================================
# Reads the tables that checks/clock_pin_skew.tcl writes, one for each
# configuration and corner (FOLDER/CONFIG_CORNER.tsv), each holding the worst
# setup and hold slack of every path from core_clk to lite_clk and from
# lite_clk to core_clk. lite_clk may arrive earlier than clk by no more than
# the lesser of the setup slack from core_clk to lite_clk and the hold slack
# from lite_clk to core_clk, and later by no more than the lesser of the
# other two. Prints both for each configuration and corner, with the slack
# that sets each, and the least of every configuration at each corner.
# A missing table, row or field fails.
import sys

if len(sys.argv) < 3:
    sys.exit("usage: clock_pin_skew.py FOLDER CONFIG...")
folder, configs = sys.argv[1], sys.argv[2:]
corners = ("SS", "TT", "FF")
early_by = (("setup", "core_clk"), ("hold", "lite_clk"))
late_by = (("setup", "lite_clk"), ("hold", "core_clk"))
names = {("setup", "core_clk"): "setup, core to lite", ("hold", "lite_clk"): "hold, lite to core",
         ("setup", "lite_clk"): "setup, lite to core", ("hold", "core_clk"): "hold, core to lite"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(config, corner):
    path = f"{folder}/{config}_{corner}.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{config} {corner}: {error}")
    slack = {}
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != corner:
            fail(f"{path}: unparsed line: {line}")
        try:
            slack[(fields[1], fields[2])] = float(fields[4])
        except ValueError:
            fail(f"{path}: unparsed slack: {line}")
    for key in early_by + late_by:
        if key not in slack:
            fail(f"{path}: no {names[key]} row")
    return slack


def bound(slack, keys):
    key = min(keys, key=lambda k: slack[k])
    return slack[key], names[key]


print(f"{'config':8s} {'corner':6s} {'early':>8s} {'late':>8s}  early set by          late set by")
least = {corner: [float("inf"), float("inf")] for corner in corners}
for config in configs:
    for corner in corners:
        slack = read(config, corner)
        early, early_name = bound(slack, early_by)
        late, late_name = bound(slack, late_by)
        least[corner][0] = min(least[corner][0], early)
        least[corner][1] = min(least[corner][1], late)
        print(f"{config:8s} {corner:6s} {early:5.1f} ps {late:5.1f} ps  {early_name:20s}  {late_name}")
for corner in corners:
    early, late = least[corner]
    print(f"{'all':8s} {corner:6s} {early:5.1f} ps {late:5.1f} ps")
for corner in corners:
    if min(least[corner]) < 0:
        fail(f"{corner}: a path between the clocks fails with no skew")
print("PASS")
