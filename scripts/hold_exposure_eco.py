#!/usr/bin/env python3
import argparse
import re
import sys

import hold_exposure
from hold_buffers import Failure, logged_hold_buffers


def main():
    parser = argparse.ArgumentParser(description="Hold by exposure on a top changed by ECO; every other option is "
                                                 "hold_exposure.py's", add_help=False)
    parser.add_argument("--eco-log", nargs="+", required=True, help="log of each ECO stage, in the stages' order")
    parser.add_argument("--removed", nargs="+", required=True,
                        help="cells of its start layout that each ECO stage removed, in the same order")
    parser.add_argument("--taken-back", required=True, help="the router's log message for a repair that it undid")
    own, rest = parser.parse_known_args()

    # The final layout's hold buffers are those that the release flow's logs
    # keep, less those that each ECO removed with the old cones, and each ECO
    # stage's own.
    try:
        if len(own.removed) != len(own.eco_log):
            raise Failure(f"{len(own.eco_log)} ECO logs but {len(own.removed)} lists of removed cells")
        if not own.taken_back.strip():
            raise Failure("no log message for a repair taken back")
        inserted = dropped = removed = 0
        for path in own.removed:
            with open(path) as text:
                removed += sum(1 for line in text if re.fullmatch(r"hold\d+", line.strip()))
        for path in own.eco_log:
            stage_inserted, stage_dropped, written = logged_hold_buffers(path, own.taken_back)
            if not written:
                raise Failure(f"{path} is empty")
            inserted += stage_inserted
            dropped += stage_dropped
    except (Failure, OSError) as error:
        print(f"hold_exposure: ERROR: {error}")
        return 1
    release_count = hold_exposure.inserted_hold_buffers

    def final_count(build, level, taken_back, stages=None):
        count = release_count(build, level, taken_back, stages)
        return count if stages else count + inserted - dropped - removed

    hold_exposure.inserted_hold_buffers = final_count
    stages = "the ECO stage inserts" if len(own.eco_log) == 1 else f"the {len(own.eco_log)} ECO stages insert"
    print(f"hold_exposure: {stages} {inserted} hold buffers ({dropped} in repairs taken back) and "
          f"removes {removed} of the release")
    sys.argv = [sys.argv[0], "--taken-back", own.taken_back] + rest
    return hold_exposure.main()


if __name__ == "__main__":
    sys.exit(main())
