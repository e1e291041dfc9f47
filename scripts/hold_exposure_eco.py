#!/usr/bin/env python3
import argparse
import re
import sys

import hold_exposure
from hold_buffers import Failure, logged_hold_buffers


def main():
    parser = argparse.ArgumentParser(description="Hold by exposure on a top changed by ECO; every other option is "
                                                 "hold_exposure.py's", add_help=False)
    parser.add_argument("--eco-log", required=True, help="log of the ECO stage")
    parser.add_argument("--removed", required=True, help="cells of the start layout that the ECO stage removed")
    parser.add_argument("--taken-back", required=True, help="the router's log message for a repair that it undid")
    own, rest = parser.parse_known_args()

    # The final layout's hold buffers are those that the release flow's logs
    # keep, less those that the ECO removed with the old cones, and the ECO
    # stage's own.
    try:
        with open(own.removed) as text:
            removed = sum(1 for line in text if re.fullmatch(r"hold\d+", line.strip()))
        if not own.taken_back.strip():
            raise Failure("no log message for a repair taken back")
        inserted, dropped, _ = logged_hold_buffers([own.eco_log], own.taken_back)
    except (Failure, OSError) as error:
        print(f"hold_exposure: ERROR: {error}")
        return 1
    release_count = hold_exposure.inserted_hold_buffers

    def final_count(build, level, taken_back, stages=None):
        count = release_count(build, level, taken_back, stages)
        return count if stages else count + inserted - dropped - removed

    hold_exposure.inserted_hold_buffers = final_count
    print(f"hold_exposure: the ECO stage inserts {inserted} hold buffers ({dropped} in repairs taken back) and "
          f"removes {removed} of the release")
    sys.argv = [sys.argv[0], "--taken-back", own.taken_back] + rest
    return hold_exposure.main()


if __name__ == "__main__":
    sys.exit(main())
