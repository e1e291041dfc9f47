#!/usr/bin/env bash
# Usage: name_no_tool.sh FILE...
# Fails when a file names one of the project's tools or the open tools
# behind them, or cannot be read.
set -u
pattern='gatesyn|laypnr|poppy|eqcheck|openroad|opensta|yosys|klayout'

status=0
for file in "$@"; do
  if [ ! -r "$file" ] || [ -d "$file" ]; then
    echo "name_no_tool: FAIL: cannot read $file"
    status=1
    continue
  fi
  found=$(grep -a -i -o -E "$pattern" "$file" | sort -u | tr '\n' ' ')
  if [ -n "$found" ]; then
    echo "name_no_tool: FAIL: $file names $found"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "name_no_tool: $# files name no tool"
fi
exit $status
