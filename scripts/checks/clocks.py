#!/usr/bin/env python3
"""Clock latency, skew and clock-tree slew of the lodicule_m13 layout at each corner and mode."""
import argparse
import concurrent.futures
import pathlib
import re
import sys

from gate_sim import CheckError, openroad

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = ["slow", "typ", "fast"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--constraints", default="constraints", help="folder of the mode SDC files")
parser.add_argument("--spef-dir", default="build/flow/final", help="folder searched for *.spef")
parser.add_argument("--out", default="build/own/clocks")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()
MODES = args.modes
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def clock_slew_limits(mode):
    """Clock-path transition limits that a mode's SDC and the files it sources set, in ns: {clock or '*': limit}."""
    limits = {}
    folder = pathlib.Path(args.constraints)
    first = folder / f"{mode}.sdc"
    if not first.is_file():
        raise CheckError(f"missing {first}")
    sourced = re.findall(r"^\s*source\s.*?(\w+\.sdc)", first.read_text(), re.M)
    for sdc in [first] + [folder / name for name in sourced if (folder / name).is_file()]:
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_max_transition"):
                continue
            if "-clock_path" not in line:
                print(f"note: {sdc}:{number} limits data or design slew, not clock paths: {line}")
                continue
            match = re.fullmatch(r"set_max_transition\s+(-clock_path\s+)?([\d.]+)\s+(-clock_path\s+)?"
                                 r"\[(all_clocks|get_clocks\s+\{?([\w\s*]+?)\}?)\]", line)
            if match is None:
                raise CheckError(f"unparsed clock slew limit at {sdc}:{number}: {line}")
            names = ["*"] if match[4] == "all_clocks" else match[5].split()
            for name in names:
                limits[name] = min(float(match[2]), limits.get(name, float("inf")))
    return limits


def spef_for(corner):
    files = sorted(pathlib.Path(args.spef_dir).glob("*.spef"))
    named = [path for path in files if corner in path.stem]
    if len(named) == 1:
        return str(named[0])
    plain = [path for path in files if not any(other in path.stem for other in CORNERS)]
    return str(plain[0]) if len(plain) == 1 else ""


def one_scene(mode, corner):
    report = out / f"{mode}_{corner}.txt"
    report.unlink(missing_ok=True)
    environment = {"CHECK_ODB": args.odb, "CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_SDC_DIR": args.constraints,
                   "CHECK_SPEF": spef_for(corner), "CHECK_REPORT": str(report)}
    openroad(HERE / "clocks.tcl", environment, out / f"{mode}_{corner}.log", timeout=3600)
    scene = {"mode": mode, "corner": corner, "clocks": {}, "pins": []}
    for line in report.read_text().splitlines():
        words = line.split()
        if words[0] in ("mode", "corner"):
            continue
        if words[0] == "parasitics":
            scene["parasitics"] = line.split(" ", 1)[1]
        elif words[0] == "clock":
            scene["clocks"][words[1]] = {"sinks": int(words[3]), "registers": int(words[5]), "macros": int(words[7])}
        elif words[0] == "latency":
            scene["clocks"][words[1]].update(min=float(words[3]), mean=float(words[5]), max=float(words[7]),
                                             skew=float(words[9]))
        elif words[0] == "macros":
            scene["clocks"][words[1]].update(lead=float(words[7]))
        elif words[0] == "slew":
            scene["clocks"][words[1]].update(slew=float(words[3]), slew_pin=words[5] if len(words) > 5 else "")
        elif words[0] == "pin" and len(words) == 4:
            scene["pins"].append((words[1], words[2], float(words[3])))
        else:
            raise CheckError(f"unparsed line in {report}: {line}")
    if not scene["clocks"] or "parasitics" not in scene:
        raise CheckError(f"{report} has no clocks")
    return scene


def main():
    limits = {mode: clock_slew_limits(mode) for mode in MODES}
    scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda scene: one_scene(*scene), scenes))

    lines = ["| mode | corner | clock | sinks | latency min / mean / max (ns) | skew (ns) | macro lead (ns) | worst slew (ns) |",
             "|---|---|---|---|---|---|---|---|"]
    failures = []
    for scene in results:
        for name, clock in scene["clocks"].items():
            if clock["sinks"] == 0 or "max" not in clock:
                failures.append(f"{name} reaches no register in {scene['mode']} at {scene['corner']}")
                continue
            lead = f"{clock['lead']:.3f}" if "lead" in clock else "-"
            lines.append(f"| {scene['mode']} | {scene['corner']} | {name} | {clock['sinks']} | {clock['min']:.3f} / "
                         f"{clock['mean']:.3f} / {clock['max']:.3f} | {clock['skew']:.3f} | {lead} | "
                         f"{clock['slew']:.3f} at {clock['slew_pin']} |")
        for name, pin, slew in scene["pins"]:
            limit = limits[scene["mode"]].get(name, limits[scene["mode"]].get("*"))
            if limit is not None and slew > limit:
                failures.append(f"{scene['mode']} {scene['corner']} {name}: slew {slew:.3f} ns at {pin} over {limit} ns")
    parasitics = sorted({f"{scene['corner']}: {scene['parasitics']}" for scene in results})
    lines += ["", "parasitics " + "; ".join(parasitics)]
    for mode in MODES:
        if limits[mode]:
            held = [scene for scene in results if scene["mode"] == mode]
            lines.append(f"{mode} clock slew limits " + ", ".join(f"{name} {value} ns" for name, value in sorted(limits[mode].items()))
                         + f", {sum(len(scene['pins']) for scene in held)} clock-tree pins checked at {len(held)} corners")
        else:
            lines.append(f"{mode}: no set_max_transition -clock_path in its SDC, so slews are reported and not held")
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more")
    lines.append("check-clocks " + ("FAIL" if failures else "PASS"))
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


try:
    sys.exit(main())
except (CheckError, OSError) as error:
    print(f"check-clocks FAIL: {error}")
    sys.exit(1)
