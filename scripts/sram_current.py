#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sram_current.py  Current of each SRAM macro at full load and in the initialization sweep
# ---------------------------------------------------------------------------
"""Write the SRAM current view.

Usage: scripts/sram_current.py FINAL_ODB SIGNOFF_DIR CHECK_POWER_DIR SRAM_POWER_TSV OUT

Full load: the power that the sign-off command's IR analysis put on each SRAM instance. Its power
check wrote it to SIGNOFF_DIR/power/instances.tsv (workload run, full-load window, typical
corner), and its ir/VDD.tcl and ir/VSS.tcl hand the same watts to the solver at the corner's
supply; the script checks that they agree. Sweep: the initialization sweep after reset, a window
of the project's own power_phases workload run (CHECK_POWER_DIR), with each instance's power from
scripts/sram_power.tcl (SRAM_POWER_TSV), which also gives that run's full-load window beside the
sign-off figure. Current is power over the supply.

Every SRAM figure rests on the macro's Liberty (state-dependent internal power) and is an
estimate. The sign-off run must be of FINAL_ODB (its report.json names the database's sha256),
and the power_phases activity must be newer than FINAL_ODB; otherwise the script stops.
"""

import hashlib
import json
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    raise SystemExit(f"sram_current: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def role(instance):
    bank = re.search(r"u_coef_bank(\d+)", instance)
    if bank:
        return f"coefficient bank {bank.group(1)}"
    buffer = re.search(r"u_line_buf(\d+)", instance)
    if buffer:
        return f"line buffer {buffer.group(1)}"
    return "other"


def solver_watts(path):
    """{instance: watts} that an IR script of the sign-off command hands to the solver, and its volts."""
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*?)\]$", text, re.M)
    if not volts or not watts:
        fail(f"{path} names no volts or watts")
    words = re.findall(r'"([^"]*)"', watts.group(1))
    return float(volts.group(1)), dict(zip(words[0::2], (float(word) for word in words[1::2])))


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    odb, signoff, check_power, tsv, out = (Path(argument) for argument in sys.argv[1:])

    for path in (odb, signoff / "report.json", signoff / "power" / "instances.tsv", signoff / "ir" / "VDD.tcl",
                 signoff / "ir" / "VSS.tcl", tsv, check_power / "workload.log"):
        if not path.is_file():
            fail(f"{path} is missing; the views need make signoff (and its own checks) on this database")
    report = json.loads((signoff / "report.json").read_text())
    judged = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.odb")}
    if sha256(odb) not in judged.values():
        fail(f"the sign-off run in {signoff} is not of {odb}; run make signoff first")
    for window in ("sweep", "full"):
        saif = check_power / "saif" / f"{window}.saif"
        if not saif.is_file() or saif.stat().st_mtime < odb.stat().st_mtime:
            fail(f"{saif} is missing or older than {odb}; run make check-power first")

    figures = report.get("figures", {})
    start, end = figures.get("bench_full_load_start_ns"), figures.get("bench_full_load_end_ns")
    if start is None or end is None:
        fail("report.json gives no full-load window")
    sweep = re.search(r"^POWER window sweep opened at edge (\d+)\s*$.*?^POWER window sweep closed after (\d+) edges",
                      (check_power / "workload.log").read_text(), re.M | re.S)
    if not sweep:
        fail(f"{check_power / 'workload.log'} gives no sweep window")

    # The sign-off power check's figure of each SRAM instance, and what the IR solver was given
    signoff_power = {}
    for line in (signoff / "power" / "instances.tsv").read_text().splitlines()[1:]:
        instance, cell, internal, switching, leakage, total = line.split("\t")
        if cell == SRAM:
            signoff_power[instance] = float(total)
    if not signoff_power:
        fail("the sign-off power table has no SRAM")
    volts = None
    for net in ("VDD", "VSS"):
        supply, watts = solver_watts(signoff / "ir" / f"{net}.tcl")
        volts = supply if volts is None else volts
        if supply != volts:
            fail(f"the IR runs differ in supply: {supply} and {volts} V")
        for instance, power in signoff_power.items():
            if instance not in watts or abs(watts[instance] - power) > 1e-12:
                fail(f"the IR run of {net} gives {instance} {watts.get(instance)} W, the power table {power} W")

    # The project's own windows
    own = {}
    for line in tsv.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        window, instance, internal, switching, leakage, total = line.split("\t")
        own[(window, instance)] = float(total)
    if sorted(signoff_power) != sorted({instance for _, instance in own}):
        fail("the sign-off power table and scripts/sram_power.tcl name different SRAM instances")

    lines = [
        f"# SRAM macro current of {report.get('name', 'the block')}, typical corner, {volts:g} V supply.",
        "# Generated by scripts/sram_current.py from the final database's sign-off run and the project's own",
        "# power check; not edited by hand. Every figure is an estimate: it rests on the SRAM Liberty's",
        "# state-dependent internal power, whose pins name no supply, so VDD and VDDARRAY are not told apart",
        "# (the IR analysis put each instance's whole figure on VDD and on VSS). Current = power / supply.",
        f"# full_load: the power the sign-off IR analysis used, from its power check (workload run, full-load",
        f"#   window {start:.0f} to {end:.0f} ns); build/signoff/.../power/instances.tsv, ir/VDD.tcl, ir/VSS.tcl.",
        f"# sweep: the initialization sweep after reset (power_phases workload run, {sweep.group(2)} cycles from",
        "#   edge " + sweep.group(1) + "), per instance by scripts/sram_power.tcl; own_full: that run's full-load window.",
        "",
        f"{'instance':36s} {'role':20s} {'full_load_mW':>12s} {'full_load_mA':>12s} {'sweep_mW':>9s} "
        f"{'sweep_mA':>9s} {'own_full_mW':>11s}",
    ]
    totals = [0.0, 0.0, 0.0]
    for instance in sorted(signoff_power):
        full = signoff_power[instance]
        swept = own[("sweep", instance)]
        mine = own[("full", instance)]
        totals = [totals[0] + full, totals[1] + swept, totals[2] + mine]
        lines.append(f"{instance:36s} {role(instance):20s} {1e3 * full:12.3f} {1e3 * full / volts:12.3f} "
                     f"{1e3 * swept:9.4f} {1e3 * swept / volts:9.4f} {1e3 * mine:11.3f}")
    lines.append(f"{'all ' + str(len(signoff_power)) + ' macros':36s} {'':20s} {1e3 * totals[0]:12.3f} "
                 f"{1e3 * totals[0] / volts:12.3f} {1e3 * totals[1]:9.4f} {1e3 * totals[1] / volts:9.4f} "
                 f"{1e3 * totals[2]:11.3f}")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(signoff_power) - 2:]))
    print(f"sram_current: wrote {out}")


if __name__ == "__main__":
    main()
