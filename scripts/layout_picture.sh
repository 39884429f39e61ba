#!/usr/bin/env bash
# Layout picture of a flow database
# Usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png
set -euo pipefail

database=$1
picture=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the DEF, then render it with KLayout
printf 'read_db %s\nwrite_def %s/layout.def\nexit\n' "$database" "$work" > "$work/write_def.tcl"
openroad -no_init -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1 || { cat "$work/write_def.log"; exit 1; }
"${PYTHON_EXE:-/opt/eda/bin/python3}" "$(dirname "$0")/layout_picture.py" "$work/layout.def" "$picture"
