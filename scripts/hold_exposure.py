#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from correlation import CorrelationError, signoff_session_inputs, signoff_slacks


class HoldError(Exception):
    pass


LEVELS = ("epd_quad", "esraj_epd")
MODES = ("func", "shift")
ROWS = [
    ("ports", "wide buses into partition ports"),
    ("memory", "tap memory ports"),
    ("vclk_aclk", "vclk to aclk and back"),
    ("scan", "scan chains (shift)"),
    ("south", "south band (both modes)"),
    ("other", "outside the five"),
]
# Slack agreement with sign-off's own facts, ns
AGREEMENT = 0.001

SCAN_PIN = re.compile(r"(.*/(SCD|SCE)|scan_lockup_\d+_\d+/D|u_quad\d+/scan_in\[\d+\]|scan_out\[\d+\])$")
TAP_MEMORY_PIN = re.compile(r"u_mem\d+/u_macro/[AB]_(?!CLK$)\w+(\[\d+\])?$")
PARTITION_INPUT = re.compile(r"u_quad\d+/(in_|lane_en|meas_|tap_req|tap_we|tap_lane|tap_addr|tap_wdata|rst_n|srst_n)")
DATA_INPUT_PORT = re.compile(r"(in_|lane_en|meas_|tap_req|tap_we|tap_lane|tap_addr|tap_wdata|rst_n|srst_n)")
CROSSING = re.compile(r"(scan_lockup_\d+_\d+/D|u_quad\d+/scan_in\[\d+\]|scan_out\[\d+\])$")
CROSSING_START = re.compile(r"(scan_lockup_\d+_\d+|u_quad\d+/scan_out\[\d+\])$")
SCAN_INPUT = re.compile(r"scan_in\[\d+\]")


# INPUTS
def need(path):
    if not os.path.isfile(path):
        raise HoldError(f"{path}: missing")
    return path


def fast_corner(build, run, mode):
    found = sorted(glob.glob(os.path.join(build, "signoff", run, "timing", mode, "fast_*")))
    if len(found) != 1:
        raise HoldError(f"{build}/signoff/{run}/timing/{mode}: expected one fast corner, found {len(found)}")
    for name in ("sta.tcl", "effective.sdc", "sta.tsv"):
        need(os.path.join(found[0], name))
    return found[0]


def inserted_hold_buffers(build, level, taken_back, stages=None):
    """Hold buffers that the flow's repairs logged and kept."""
    logs = sorted(glob.glob(os.path.join(build, "flow", level, "logs", "ihp-sg13g2", level, "base", "*.log")))
    if not logs:
        raise HoldError(f"no flow logs of {level} in {build}")
    total = 0
    for path in logs:
        if stages and not os.path.basename(path).startswith(stages):
            continue
        # A repair that was taken back loses the buffers it logged since its command line.
        pending = 0
        with open(path, errors="replace") as log:
            for line in log:
                if line.startswith("repair_timing"):
                    total += pending
                    pending = 0
                elif taken_back in line:
                    pending = 0
                else:
                    pending += sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", line))
        total += pending
    return total


def south_band(build, level, blocks):
    """Top of the south band in um: under the partitions at the top, under the tap memories in a partition."""
    if level == "esraj_epd":
        settings = open(need(os.path.join(build, "flow", level, "floorplan.mk"))).read()
        core = re.search(r"^export CORE_AREA = \S+ (\S+)", settings, re.M)
        band = re.search(r"^export SOUTH_BAND = (\S+)", settings, re.M)
        if not core or not band:
            raise HoldError(f"{build}/flow/{level}/floorplan.mk: no CORE_AREA or SOUTH_BAND")
        top = float(core.group(1)) + float(band.group(1))
        bottoms = [low for name, (master, low, high) in blocks.items() if master == "epd_quad"]
        if not bottoms or any(abs(low - top) > 0.01 for low in bottoms):
            raise HoldError(f"the partitions stand at {bottoms}, not on the south band's top at {top:.3f} um")
        return top
    bottoms = [low for name, (master, low, high) in blocks.items() if name.startswith("u_mem")]
    if len(bottoms) != 4:
        raise HoldError(f"{level}: expected four tap memories, found {len(bottoms)}")
    return min(bottoms)


# SESSIONS
def read_session(path):
    if not os.path.exists(path):
        raise HoldError(f"{path}: missing")
    session = {"info": {}, "paths": {}, "counts": {}, "blocks": {}, "buffers": {}, "removed": set(), "rows": [], "core": None, "worst": None,
               "cell_area": None, "buffer_count": None}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if ended:
                raise HoldError(f"{path}:{number}: line after the end line")
            if kind == "session" and len(words) >= 3:
                session["info"].setdefault(words[1], []).append(" ".join(words[2:]))
            elif kind == "path" and len(words) == 10:
                query, endpoint, slack, start, launch, capture, role, x, y = words[1:]
                session["paths"].setdefault(query, []).append(
                    {"endpoint": endpoint, "slack": float(slack), "start": start, "launch": launch,
                     "capture": capture, "role": role, "x": float(x), "y": float(y)})
            elif kind == "paths" and len(words) == 3:
                session["counts"][words[1]] = int(words[2])
            elif kind == "block" and len(words) == 5:
                session["blocks"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif kind == "worst" and len(words) == 2:
                session["worst"] = float(words[1])
            elif kind == "cell_area" and len(words) == 2:
                session["cell_area"] = float(words[1])
            elif kind == "buffer" and len(words) == 6:
                session["buffers"][words[1]] = {"master": words[2], "area": float(words[3]), "x": float(words[4]),
                                                "y": float(words[5]), "to": [], "from": []}
            elif kind in ("buffer_to", "buffer_from") and len(words) >= 2 and words[1] in session["buffers"]:
                session["buffers"][words[1]][kind[7:]] = [word for word in words[2:] if word]
            elif kind == "row_area" and len(words) == 3:
                session["rows"].append((float(words[1]), float(words[2])))
            elif kind == "core" and len(words) == 5:
                session["core"] = [float(word) for word in words[1:]]
            elif kind == "removed_buffer" and len(words) == 2:
                session["removed"].add(words[1])
            elif kind == "buffers" and len(words) == 2:
                session["buffer_count"] = int(words[1])
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise HoldError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not ended:
        raise HoldError(f"{path}: cut short (no end line)")
    for query, count in session["counts"].items():
        if len(session["paths"].get(query, [])) != count:
            raise HoldError(f"{path}: query {query} counted {count} paths but gave {len(session['paths'].get(query, []))}")
    if "all" not in session["counts"] or session["worst"] is None:
        raise HoldError(f"{path}: no path of every endpoint or no worst slack")
    return session


def run_session(args, level, stage, mode, inputs, odb):
    name = f"{level}_{stage}_{mode}"
    out = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ)
    env.update({"HOLD_STAGE": stage, "HOLD_LEVEL": level, "HOLD_MODE": mode, "HOLD_LIBS": " ".join(inputs["libs"]),
                "HOLD_ODB": odb, "HOLD_SDC": inputs["sdc"], "HOLD_OUT": out})
    if stage == "before":
        env["HOLD_LAYER_RC"] = args.layer_rc
        timer = args.flow_timer
    else:
        env["HOLD_SPEF"] = inputs["spef"]
        timer = args.signoff_timer
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_exposure.tcl")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(timer) + [script], env=env, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "HOLD-ERROR" in text:
        tail = [line for line in text.strip().splitlines() if "HOLD-ERROR" in line or "Error" in line][-2:]
        raise HoldError(f"session {name} failed (exit {status}): " + " | ".join(tail or text.strip().splitlines()[-2:]))
    return read_session(out)


def check_against_signoff(session, corner_dir, name):
    """Every endpoint's slack as sign-off read it, and the same worst slack."""
    reference = signoff_slacks(corner_dir)["min"]
    own = {}
    for path in session["paths"]["all"]:
        own[path["endpoint"]] = min(path["slack"], own.get(path["endpoint"], path["slack"]))
    missing = sorted(set(reference) - set(own))
    extra = sorted(set(own) - set(reference))
    if missing or extra:
        raise HoldError(f"{name}: endpoints differ from sign-off's: {len(missing)} missing ({missing[:3]}), "
                        f"{len(extra)} extra ({extra[:3]})")
    difference, pin = max((abs(own[pin] - reference[pin]), pin) for pin in reference)
    if difference > AGREEMENT:
        raise HoldError(f"{name}: {pin} reads {own[pin]:.4f} ns against sign-off's {reference[pin]:.4f} ns")
    worst = min(reference.values())
    if abs(session["worst"] - worst) > AGREEMENT:
        raise HoldError(f"{name}: worst hold {session['worst']:.4f} ns against sign-off's {worst:.4f} ns")
    return difference


# EXPOSURES
def row_paths(level, sessions, band):
    """The hold paths of each exposure in one stage's sessions, by mode."""
    func = sessions["func"]["paths"]
    shift = sessions["shift"]["paths"]
    rows = {key: [] for key, _ in ROWS}
    if level == "epd_quad":
        rows["ports"] = [p for p in func["ports"]
                         if not TAP_MEMORY_PIN.fullmatch(p["endpoint"]) and not SCAN_PIN.fullmatch(p["endpoint"])]
        rows["memory"] = [p for p in func["all"] if TAP_MEMORY_PIN.fullmatch(p["endpoint"])]
    else:
        rows["ports"] = [p for p in func["all"]
                         if PARTITION_INPUT.match(p["endpoint"]) and not SCAN_PIN.fullmatch(p["endpoint"])]
        rows["vclk_aclk"] = [p for query in ("vclk_to_aclk", "aclk_to_vclk") for p in func[query]
                             if not SCAN_PIN.fullmatch(p["endpoint"])]
    rows["scan"] = [p for p in shift["all"] if SCAN_PIN.fullmatch(p["endpoint"])]
    rows["south"] = [p for p in func["all"] + shift["all"] if p["y"] < band]
    counted = {p["endpoint"] for key in ("ports", "memory", "vclk_aclk") for p in rows[key]}
    rows["other"] = [p for p in func["all"] if p["endpoint"] not in counted and not SCAN_PIN.fullmatch(p["endpoint"])]
    return rows


def worst(paths):
    return min(paths, key=lambda path: (path["slack"], path["endpoint"])) if paths else None


# A buffer that serves several exposures counts under the first of these.
PRIORITY = ("memory", "ports", "vclk_aclk", "scan")


def buffer_exposure(level, buffer, captures):
    """Exposures that a hold buffer serves, in the order of PRIORITY."""
    found = []
    endpoints = buffer["to"]
    starts = buffer["from"]
    if level == "epd_quad":
        if any(TAP_MEMORY_PIN.fullmatch(pin) for pin in endpoints):
            found.append("memory")
        if any(label.startswith("port:") and DATA_INPUT_PORT.match(label[5:]) for label in starts):
            found.append("ports")
    else:
        if any(PARTITION_INPUT.match(pin) for pin in endpoints):
            found.append("ports")
        launched = {label[6:] for label in starts if label.startswith("clock:")}
        captured = set().union(*[captures.get(pin, set()) for pin in endpoints]) if endpoints else set()
        if ("vclk" in launched and "aclk" in captured) or ("aclk" in launched and "vclk" in captured):
            found.append("vclk_aclk")
    if any(SCAN_PIN.fullmatch(pin) for pin in endpoints):
        found.append("scan")
    return sorted(found, key=PRIORITY.index) or ["other"]


def other_kind(buffer):
    endpoints = buffer["to"]
    ports = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in endpoints if "/" not in pin})
    if ports:
        return "outputs " + ("s_axi_*" if ports[0].startswith("s_axi") else ports[0].split("_")[0] + "_*")
    if any(pin.startswith("u_record/u_mem/u_macro/") for pin in endpoints):
        return "record memory"
    inputs = sorted({re.sub(r"\[\d+\]$", "", label[5:]) for label in buffer["from"]
                     if label.startswith("port:") and label[5:] not in ("scan_en", "test_mode")})
    if inputs:
        return "inputs " + ("s_axi_*" if inputs[0].startswith("s_axi") else inputs[0].split("_")[0] + "_*")
    if not endpoints:
        return "no timed endpoint"
    return "registers"


def analyse(args, level):
    corners = {mode: fast_corner(args.build, level + args.run_suffix, mode) for mode in MODES}
    inputs = {}
    for mode in MODES:
        try:
            inputs[mode] = signoff_session_inputs(corners[mode], args.build_root or args.build)
        except CorrelationError as error:
            raise HoldError(str(error))
    before_odb = need(os.path.join(args.build, "flow", level, "results", "ihp-sg13g2", level, "base", "4_1_cts.odb"))
    sessions = {"before": {}, "after": {}}
    notes = []
    for mode in MODES:
        sessions["before"][mode] = run_session(args, level, "before", mode, inputs[mode], before_odb)
        sessions["after"][mode] = run_session(args, level, "after", mode, inputs[mode], inputs[mode]["odb"])
        difference = check_against_signoff(sessions["after"][mode], corners[mode], f"{level} {mode}")
        notes.append(f"{level} {mode}: after-repair session agrees with sign-off within {difference * 1000:.2f} ps "
                     f"on {len(sessions['after'][mode]['paths']['all'])} endpoints")

    # Buffers in the sessions against those the flow logged
    after = sessions["after"]["func"]
    inserted = inserted_hold_buffers(args.build, level, args.taken_back)
    if after["buffer_count"] != inserted or len(after["buffers"]) != inserted:
        raise HoldError(f"{level}: the final layout holds {after['buffer_count']} hold buffers, the logs insert {inserted}")
    taken_out = int(sessions["before"]["func"]["info"]["removed"][0])
    inserted_before = inserted_hold_buffers(args.build, level, args.taken_back, ("3_", "4_"))
    if taken_out != inserted_before:
        raise HoldError(f"{level}: {taken_out} hold buffers taken out of 4_1_cts.odb, the logs insert {inserted_before}")
    if after["cell_area"] is None or after["cell_area"] <= 0:
        raise HoldError(f"{level}: no standard-cell area")
    notes.append(f"{level}: {inserted} hold buffers in the final layout, {taken_out} of them in 4_1_cts.odb")

    band = south_band(args.build, level, after["blocks"])
    if after["core"] is None or not after["rows"]:
        raise HoldError(f"{level}: no core outline or row areas")
    band_area = (after["core"][2] - after["core"][0]) * (band - after["core"][1])
    band_cells = sum(area for y, area in after["rows"] if y < band)
    rows = {stage: row_paths(level, sessions[stage], band) for stage in ("before", "after")}

    captures = {}
    for path in after["paths"]["all"]:
        captures.setdefault(path["endpoint"], set()).add(path["capture"])
    tree_stage = sessions["before"]["func"]["removed"]
    tally = {key: {"count": 0, "area": 0.0, "south": 0, "south_area": 0.0, "tree": 0} for key, _ in ROWS}
    mixed = {}
    kinds = {}
    for name, buffer in sorted(after["buffers"].items()):
        served = buffer_exposure(level, buffer, captures)
        if len(served) > 1:
            mixed[" and ".join(served)] = mixed.get(" and ".join(served), 0) + 1
        key = served[0]
        south = buffer["y"] < band
        if key == "other":
            kind = other_kind(buffer)
            count, in_band = kinds.get(kind, (0, 0))
            kinds[kind] = (count + 1, in_band + south)
        for row in (key, "south") if south else (key,):
            tally[row]["count"] += 1
            tally[row]["area"] += buffer["area"]
            tally[row]["tree"] += name in tree_stage
            if south:
                tally[row]["south"] += 1
                tally[row]["south_area"] += buffer["area"]
    test_fed = [buffer for buffer in after["buffers"].values()
                if any(re.match(r"port:(scan_in|scan_en|test_mode)", label) for label in buffer["from"])]
    notes.append(f"{level}: buffers on paths from scan_in, scan_en or test_mode: {len(test_fed)}, "
                 f"{sum(buffer['area'] for buffer in test_fed):.0f} um2")
    notes.append(f"{level}: buffers serving more than one exposure, counted under the first: " +
                 (", ".join(f"{pair} {count}" for pair, count in sorted(mixed.items())) or "none"))
    notes.append(f"{level}: buffers outside the five by what they feed (in the south band): " +
                 ", ".join(f"{kind} {count} ({in_band})" for kind, (count, in_band) in sorted(kinds.items())))
    notes.append(f"{level}: buffers put in by the tree stage or earlier, by exposure: " +
                 ", ".join(f"{key} {tally[key]['tree']} of {tally[key]['count']}" for key, _ in ROWS))
    # Each direction between vclk and aclk
    for query in ("vclk_to_aclk", "aclk_to_vclk"):
        for stage in ("before", "after"):
            path = worst(sessions[stage]["func"]["paths"].get(query, []))
            if path:
                notes.append(f"{level} {stage}: worst hold {query.replace('_', ' ')} {path['slack']:+.3f} ns, "
                             f"{path['start']} to {path['endpoint']}")

    # Ports outside the five, by bus and mode
    for kind in sorted(kinds):
        if not kind.startswith(("inputs ", "outputs ")):
            continue
        prefix = kind.split()[1].rstrip("*")
        side = "start" if kind.startswith("inputs ") else "endpoint"
        readings = []
        for stage in ("before", "after"):
            for mode in MODES:
                path = worst([p for p in sessions[stage][mode]["paths"]["all"]
                              if p[side].startswith(prefix) and "/" not in p[side]])
                readings.append(f"{stage} {mode} " + ("-" if path is None else f"{path['slack']:+.3f}"))
        notes.append(f"{level} {kind}: worst hold " + ", ".join(readings))

    for key, label in ROWS:
        for stage in ("before", "after"):
            path = worst(rows[stage][key])
            if path:
                notes.append(f"{level} {key} {stage}: {path['slack']:+.3f} ns, {path['start']} to {path['endpoint']} "
                             f"({path['launch']} to {path['capture']}, {path['role']})")

    # Scan crossings: into lockup latches, partitions and chain ends, out of latches and partitions, and from the
    # scan inputs
    for stage in ("before", "after"):
        scan = rows[stage]["scan"]
        for side, paths in (("into a crossing", [p for p in scan if CROSSING.fullmatch(p["endpoint"])]),
                            ("out of a crossing", [p for p in scan if CROSSING_START.fullmatch(p["start"])]),
                            ("from the scan inputs", [p for p in scan if SCAN_INPUT.fullmatch(p["start"])])):
            path = worst(paths)
            if path:
                notes.append(f"{level} {stage}: worst scan hold {side} {path['slack']:+.3f} ns, "
                             f"{path['start']} to {path['endpoint']}")
        scan_func = worst([p for p in sessions[stage]["func"]["paths"]["all"] if SCAN_PIN.fullmatch(p["endpoint"])])
        if scan_func:
            notes.append(f"{level} {stage}: worst func hold on scan pins {scan_func['slack']:+.3f} ns, "
                         f"{scan_func['start']} to {scan_func['endpoint']}")
        for mode in MODES:
            path = worst(sessions[stage][mode]["paths"]["all"])
            notes.append(f"{level} {stage}: worst {mode} hold of every endpoint {sessions[stage][mode]['worst']:+.3f} ns, "
                         f"{path['start']} to {path['endpoint']}")

    notes.append(f"{level}: south band {band_area:.0f} um2, standard cells in it {band_cells:.0f} um2 "
                 f"({100 * band_cells / band_area:.1f}%), of which hold buffers {tally['south']['area']:.0f} um2")
    return {"rows": rows, "tally": tally, "band": band, "cell_area": after["cell_area"], "notes": notes}


# REPORT
def report(args, results):
    lines = []
    summary = []
    failed = False
    for level, result in results.items():
        lines += [f"{level}: fast corner, south band below y = {result['band']:.2f} um, "
                  f"standard cells {result['cell_area']:.0f} um2", ""]
        header = f"{'exposure':34} {'before':>8} {'after':>8} {'buffers':>8} {'area um2':>9} {'south':>6}  worst path after"
        lines += [header, "-" * len(header)]
        total_count = total_area = total_south = 0
        for key, label in ROWS:
            before = worst(result["rows"]["before"][key])
            after = worst(result["rows"]["after"][key])
            tally = result["tally"][key]
            if key != "south":
                total_count += tally["count"]
                total_area += tally["area"]
                total_south += tally["south"]
            text = lambda path: "-" if path is None else f"{path['slack']:+.3f}"
            where = "" if after is None else f"{after['start']} -> {after['endpoint']}"
            lines.append(f"{label:34} {text(before):>8} {text(after):>8} {tally['count']:>8} {tally['area']:>9.1f} "
                         f"{tally['south']:>6}  {where}")
            summary.append("\t".join([level, key, text(before), text(after), str(tally["count"]),
                                      f"{tally['area']:.1f}", str(tally["south"]), f"{tally['south_area']:.1f}",
                                      "" if after is None else after["start"],
                                      "" if after is None else after["endpoint"]]))
            if after is not None and after["slack"] < 0:
                failed = True
        share = 100 * total_area / result["cell_area"]
        lines.append(f"{'all hold buffers':34} {'':>8} {'':>8} {total_count:>8} {total_area:>9.1f} {total_south:>6}  "
                     f"{share:.2f}% of standard-cell area")
        summary.append("\t".join([level, "total", "", "", str(total_count), f"{total_area:.1f}", str(total_south),
                                  "", "", ""]))
        lines += [""] + result["notes"] + [""]
    text = "\n".join(lines)
    with open(os.path.join(args.out, "hold_exposure.txt"), "w") as output:
        output.write(text + "\n")
    with open(os.path.join(args.out, "hold_exposure.tsv"), "w") as output:
        output.write("level\texposure\tbefore\tafter\tbuffers\tarea\tsouth\tsouth_area\tstart\tendpoint\n")
        output.write("\n".join(summary) + "\n")
    print(text)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hold slack and hold buffers by exposure, before and after repair")
    parser.add_argument("--build", required=True, help="build folder of the run (flow/ and signoff/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-timer", required=True, help="command line of the router's timer, for its databases")
    parser.add_argument("--signoff-timer", required=True, help="command line of sign-off's timer")
    parser.add_argument("--layer-rc", required=True, help="the flow's wire values for placement estimates")
    parser.add_argument("--taken-back", required=True, help="the router's log message for a repair that it undid")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--run-suffix", default="", help="added to a level's name for its sign-off run's folder")
    parser.add_argument("--build-root", help="the run's build/ folder, where --build is a grade's folder below it")
    args = parser.parse_args()
    try:
        need(args.layer_rc)
        if not args.taken_back.strip():
            raise HoldError("no log message for a repair taken back")
        os.makedirs(args.out, exist_ok=True)
        results = {level: analyse(args, level) for level in args.levels}
        failed = report(args, results)
    except (HoldError, OSError, ValueError) as error:
        print(f"hold_exposure: ERROR: {error}")
        return 1
    if failed:
        print("hold_exposure: FAIL: an exposure misses hold after repair")
        return 1
    print("hold_exposure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
