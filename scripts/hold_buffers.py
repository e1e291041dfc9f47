#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from lef import read_macros


class Failure(Exception):
    pass


def read_components(path):
    components = {}
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"COMPONENTS \d+ ;", stripped):
                section = True
                continue
            if stripped == "END COMPONENTS":
                return components
            if not section or not stripped:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)( |;)", statement.strip())
            if not match:
                raise Failure(f"{path}: unparsed component: {statement.strip()[:100]}")
            components[match.group(1).replace("\\", "")] = match.group(2)
            statement = ""
    raise Failure(f"{path}: no COMPONENTS section")


INSERTED = re.compile(r"Inserted (\d+) hold buffers")
COUNTED = re.compile(r"\d+ hold buffers?\b", re.IGNORECASE)
HOLD_TABLE = re.compile(r"\s*Iteration\s*\|\s*Resized\s*\|\s*Buffers\s*\|")
HOLD_TABLE_END = re.compile(r"\s*final\s*\|\s*\d+\s*\|\s*(\d+)\s*\|")


def logged_hold_buffers(path, taken_back):
    """Hold buffers that a log reports inserted, those of them that a repair taken back removed again, and
    whether the log holds any text."""
    with open(path, errors="replace") as log:
        text = log.read()

    # A repair that was taken back loses the buffers logged since its command
    # line. The last row of a hold repair's table must be followed by the
    # line that reports its buffers, and a count of hold buffers in any other
    # form stops the check, so that a changed message cannot drop buffers.
    inserted = dropped = pending = 0
    in_table = False
    table_count = table_line = None
    for number, line in enumerate(text.splitlines(), 1):
        ending = HOLD_TABLE_END.match(line) if in_table else None
        if ending:
            in_table = False
            table_count, table_line = int(ending.group(1)), number
        elif HOLD_TABLE.match(line) or line.startswith("repair_timing"):
            if in_table:
                raise Failure(f"{path}:{table_line}: a hold repair's table has no final row")
            if table_count:
                raise Failure(f"{path}:{table_line}: a hold repair ends with {table_count} buffers, but no line "
                              f"reports them inserted")
            in_table = bool(HOLD_TABLE.match(line))
            table_count, table_line = None, number
            if not in_table:
                pending = 0
        elif taken_back in line:
            dropped += pending
            pending = 0
        else:
            counts = [int(found) for found in INSERTED.findall(line)]
            if len(counts) != len(COUNTED.findall(line)):
                raise Failure(f"{path}:{number}: unparsed count of hold buffers: {line.strip()[:100]}")
            if not counts:
                continue
            if table_count is not None and counts != [table_count]:
                raise Failure(f"{path}:{number}: {sum(counts)} hold buffers reported inserted, but the repair's "
                              f"table at line {table_line} ends with {table_count}")
            table_count = None
            inserted += sum(counts)
            pending += sum(counts)
    if in_table:
        raise Failure(f"{path}:{table_line}: a hold repair's table has no final row")
    if table_count:
        raise Failure(f"{path}:{table_line}: a hold repair ends with {table_count} buffers, but no line reports "
                      f"them inserted")
    return inserted, dropped, bool(text.strip())


def read_listing(path, hold_name):
    cells = {}
    with open(path) as text:
        lines = [line.split() for line in text if line.strip() and not line.startswith("# Cells of ")]
    if not lines or lines[-1] != ["#", "end", "of", str(len(lines) - 1), "cells"]:
        raise Failure(f"{path} is incomplete")
    for words in lines[:-1]:
        if len(words) != 2 or not hold_name.fullmatch(words[0]):
            raise Failure(f"{path}: unexpected line: {' '.join(words)}")
        cells[words[0]] = words[1]
    return cells


def list_stage(args, stage, odb):
    """The cells named like hold buffers in a stage's database, with their masters."""
    if not os.path.isfile(odb):
        raise Failure(f"stage {stage}: no database {odb}")
    listing = os.path.join(args.work, stage.replace("/", "_") + ".txt")
    log = listing[:-len(".txt")] + ".log"
    if os.path.exists(listing):
        os.remove(listing)
    env = dict(os.environ, STAGE_CELLS_ODB=odb, STAGE_CELLS_NAME=args.name, STAGE_CELLS_OUT=listing)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_cells.tcl")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.timer) + [script], env=env, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(listing):
        lines = open(log, errors="replace").read().strip().splitlines()
        errors = [line for line in lines if "ERROR" in line or "Error" in line][-2:]
        raise Failure(f"stage {stage}: listing {odb} failed (exit {status}): {' | '.join(errors or lines[-2:])}")
    return read_listing(listing, re.compile(args.name))


def some(names):
    names = sorted(names)
    return ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area as a share of standard-cell area")
    parser.add_argument("--level", required=True, help="name used in the figure")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout, written from the last stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", action="append", required=True, metavar=("NAME", "DATABASE LOG"),
                        help="a stage of the flow in order: its name, its database and its logs")
    parser.add_argument("--removed", nargs=2, action="append", default=[], metavar=("STAGE", "LIST"),
                        help="for a stage that changed the layout by ECO, its list of the cells that it removed")
    parser.add_argument("--logs", nargs="+", action="extend", required=True,
                        help="every log of the flow (patterns); those outside the stages must insert no hold buffer")
    parser.add_argument("--taken-back", required=True, help="the router's log message for a repair that it undid")
    parser.add_argument("--timer", required=True, help="command line of the router, for the stage databases")
    parser.add_argument("--work", required=True, help="folder for the lists of each stage's cells")
    parser.add_argument("--name", default=r"hold\d+", help="instance names the repair gives hold buffers")
    parser.add_argument("--spares", help="instance names of spare cells, left out of the standard-cell area")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--out", help="file to write the inputs and the figure to")
    args = parser.parse_args()

    lines = []

    def report(line):
        print(line)
        lines.append(line)

    try:
        if not args.taken_back.strip():
            raise Failure("no log message for a repair taken back")
        hold_name = re.compile(args.name)
        spare_name = re.compile(args.spares) if args.spares else None
        is_spare = (lambda name: bool(spare_name.fullmatch(name))) if spare_name else (lambda name: False)
        stages = []
        for spec in args.stage:
            if len(spec) < 3:
                raise Failure(f"stage {spec[0]}: a database and at least one log are needed")
            stages.append((spec[0], spec[1], spec[2:]))
        names = [stage for stage, _, _ in stages]
        if len(set(names)) != len(names):
            raise Failure(f"a stage is given twice in {' '.join(names)}")
        removed_lists = {}
        for stage, path in args.removed:
            if stage not in names:
                raise Failure(f"{path} is given for stage {stage}, which is not in the list")
            with open(path) as text:
                removed = [line.strip() for line in text if line.strip()]
            if not removed:
                raise Failure(f"{path} names no cell")
            removed_lists[stage] = (path, removed)
        masters = read_macros(args.lef)
        components = read_components(args.def_file)
        os.makedirs(args.work, exist_ok=True)

        # STAGE BY STAGE
        # A cell named like a hold buffer must first appear in the database of
        # a stage whose logs report at least as many hold buffers as the stage
        # adds, so that a change of naming cannot pass as fewer hold buffers.
        # A stage may remove hold buffers without a log line (a setup repair
        # that rebuilds a cone), those of earlier stages by name and its own
        # by count, because the logs do not name them. A stage with a list of
        # removed cells (an ECO) must remove exactly the earlier hold buffers
        # that its list names.
        held = {}
        inserted = dropped = removed_since = 0
        removals = []
        for stage, odb, logs in stages:
            stage_inserted = stage_dropped = 0
            for path in logs:
                count, taken, written = logged_hold_buffers(path, args.taken_back)
                if not written:
                    raise Failure(f"stage {stage}: {path} is empty")
                stage_inserted += count
                stage_dropped += taken
            cells = {name: master for name, master in list_stage(args, stage, odb).items() if not is_spare(name)}
            added = set(cells) - set(held)
            gone = set(held) - set(cells)
            kept = stage_inserted - stage_dropped
            if len(added) > kept:
                raise Failure(f"stage {stage} adds {len(added)} cells named like hold buffers to {odb} "
                              f"({some(added)}), but its logs keep {kept} ({stage_inserted} inserted, "
                              f"{stage_dropped} in repairs taken back), so no stage logged {len(added) - kept} of them")
            within = kept - len(added)
            if stage in removed_lists:
                path, removed = removed_lists[stage]
                listed = {name for name in removed if hold_name.fullmatch(name) and not is_spare(name)}
                if gone - listed:
                    raise Failure(f"stage {stage} removes {len(gone - listed)} hold buffers that {path} does not "
                                  f"name: {some(gone - listed)}")
                if listed - gone:
                    raise Failure(f"{path} names {len(listed - gone)} hold buffers that stage {stage} does not "
                                  f"remove: {some(listed - gone)}")
                how = f", as {os.path.basename(path)} lists them" if gone else ""
            else:
                how = ""
            if within:
                removals.append(f"{within} removed within {stage}")
            if gone:
                removals.append(f"{len(gone)} removed by {stage}")
            report(f"hold_buffers: {args.level}: {stage}: {len(added)} added ({stage_inserted} inserted, "
                   f"{stage_dropped} in repairs taken back" + (f", {within} removed within the stage" if within else "")
                   + f"), {len(gone)} removed" + (f" ({some(gone)}){how}" if gone else "") + f", {len(cells)} held")
            removed_since += within + len(gone)
            inserted += stage_inserted
            dropped += stage_dropped
            held = cells

        # FINAL LAYOUT
        last = stages[-1][0]
        final = {name: master for name, master in components.items()
                 if hold_name.fullmatch(name) and not is_spare(name)}
        if set(final) - set(held):
            extra = set(final) - set(held)
            raise Failure(f"{args.def_file} holds {len(extra)} cell(s) named like hold buffers that no stage logged "
                          f"and the last stage database ({last}) lacks: {some(extra)}")
        if set(held) - set(final):
            lost = set(held) - set(final)
            raise Failure(f"{args.def_file} lacks {len(lost)} hold buffer(s) of the last stage database ({last}): "
                          f"{some(lost)}")
        changed = [name for name in final if final[name] != held[name]]
        if changed:
            raise Failure(f"{args.def_file} gives {len(changed)} hold buffers other masters than the last stage "
                          f"database ({last}): {some(changed)}")

        # Only the last list of removed cells is held against the layout,
        # because a later stage may give a new cell the name of one that an
        # earlier stage removed.
        if args.removed:
            path, removed = removed_lists[args.removed[-1][0]]
            still_there = [name for name in removed if name in components]
            if still_there:
                raise Failure(f"{len(still_there)} cells of {path} are still in {args.def_file}, "
                              f"such as {', '.join(still_there[:3])}")

        # LOGS OUTSIDE THE STAGES
        staged = {os.path.realpath(path) for _, _, logs in stages for path in logs}
        paths = sorted({path for pattern in args.logs for path in glob.glob(pattern)})
        if not paths:
            raise Failure(f"no flow logs match {' '.join(args.logs)}")
        unread = 0
        for path in paths:
            if os.path.realpath(path) in staged:
                continue
            count, _, _ = logged_hold_buffers(path, args.taken_back)
            if count:
                raise Failure(f"{path} reports {count} hold buffers inserted, but no stage in the list reads it")
            unread += 1

        # AREA
        cell_area = hold_area = spare_area = 0.0
        hold_count = spare_count = 0
        for name, master in components.items():
            if master not in masters or masters[master].size is None:
                raise Failure(f"no LEF size for {master} ({name})")
            if is_spare(name):
                spare_area += masters[master].area
                spare_count += 1
                continue
            if masters[master].cell_class != ["CORE"]:
                continue
            cell_area += masters[master].area
            if hold_name.fullmatch(name):
                hold_area += masters[master].area
                hold_count += 1
        if cell_area <= 0:
            raise Failure(f"{args.def_file} has no standard cells")
        if hold_count != len(held):
            raise Failure(f"{args.def_file}: {len(held) - hold_count} hold buffers are not standard cells")
    except (Failure, OSError, ValueError, re.error) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    share = 100 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    removed_text = ", ".join(removals) or "none removed later"
    report(f"hold_buffers: {args.level}: {hold_count} hold buffers in {args.def_file}, {hold_area:.1f} um2 of "
           f"{cell_area:.1f} um2 standard cells ({len(stages)} stage database{'s' if len(stages) > 1 else ''}: the logs insert {inserted}, "
           f"{dropped} of them in repairs taken back, {removed_text}; {unread} other logs insert none)")
    report(f"hold_buffers: {args.level}: {inserted - dropped} hold buffers logged and kept, {removed_since} of them "
           f"removed by later repairs, {hold_count} in the final layout")
    if spare_name:
        report(f"hold_buffers: {args.level}: {spare_count} spare cells ({args.spares}), {spare_area:.1f} um2, "
               f"left out of the standard-cell area")
    report(f"hold_buffer_share_pct_{args.level} {share:.2f} {args.limit:.2f} {verdict}")
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
