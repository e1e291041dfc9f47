#!/bin/sh
# Cell timing is left out, and every register and memory word starts unknown.
test $# -eq 2 || { echo "usage: $0 TOP FILE_LIST" >&2; exit 2; }
exec "${SIMULATOR:-poppy}" sim --top "$1" -f "$2" -DFUNCTIONAL -nospecify --threads 1
