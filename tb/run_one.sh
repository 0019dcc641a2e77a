#!/bin/sh
# One testbench run: run_one.sh LOG_FOLDER NAME COMMAND PLUSARGS...
logs=$1
name=$2
command=$3
shift 3

start=$(date +%s.%N)
$command "$@" > "$logs/$name.log" 2>&1
end=$(date +%s.%N)

# Verilator adds its own lines, which start with "- ", after $finish
last=$(grep -v '^- ' "$logs/$name.log" | grep -v '^[[:space:]]*$' | tail -n 1)
verdict=FAIL
[ "$last" = "BENCH PASS" ] && verdict=pass
seconds=$(awk "BEGIN { printf \"%.2f\", $end - $start }")
printf '%-13s %-40s %-4s %6s s\n' "$name" "$*" "$verdict" "$seconds" >> "$logs/summary.txt"
grep '^FIGURE' "$logs/$name.log" >> "$logs/figures.txt"
exit 0
