#!/usr/bin/env bash
# Installs what the checks need beyond the machine's tools, and stops on a tool that is missing.
set -euo pipefail

missing=0
for command in verilator iverilog openroad signoff python3 make; do
  if ! command -v "$command" > /dev/null; then
    echo "missing: $command"
    missing=1
  fi
done

# The tools of tools/ are named there.
if ! make --no-print-directory -s tools-present; then
  missing=1
fi

if ! python3 -c 'import docutils' 2> /dev/null; then
  python3 -m pip install --quiet docutils
fi

if [ "$missing" -ne 0 ]; then
  echo "setup failed: install the missing tools first"
  exit 1
fi
echo "setup complete"
