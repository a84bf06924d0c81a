#!/bin/bash
# Copies one level's path tables and reports with the last line of one table cut after its slack.
# Usage: tests/cases/paths_cut_line.sh FOLDER COPY
set -euo pipefail

source=$1
target=$2

rm -rf "$target"
mkdir -p "$target"
cp "$source"/*.paths.tsv "$source"/*.json "$target"/
table=$target/func_slow.paths.tsv
last=$(tail -1 "$table" | cut -f 1-3)
sed -i '$d' "$table"
echo "$last" >> "$table"
echo "cut line: last line of $table is now '$last'"
