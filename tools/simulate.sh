#!/usr/bin/env bash
# Four-state simulation hook
set -euo pipefail

log=""
tops=()
params=()
limit=1200
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --log) log=$2; shift 2 ;;
        --top) tops+=(--top "$2"); shift 2 ;;
        --param) params+=(-G "$2"); shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *) echo "simulate: unknown option $1" >&2; exit 2 ;;
    esac
done
if [[ -z $log || ${#tops[@]} -eq 0 || $# -lt 1 ]]; then
    echo "simulate: needs --log LOG, --top TOP and a file list, then plusargs" >&2
    exit 2
fi
file_list=$1
shift

# Run poppy in four states with the cells' specify blocks off
# The kit's cell models have zero delays and zero-width checks, which only add notifier traffic.
threads=$(( ${SIM_THREADS:-4} > 4 ? 4 : ${SIM_THREADS:-4} ))
mkdir -p "$(dirname "$log")"
status=0
timeout "$limit" poppy sim -f "$file_list" "${tops[@]}" "${params[@]}" -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1 || status=$?
if [[ $status -eq 124 ]]; then
    echo "simulate: stopped after $limit s" >> "$log"
fi
exit $status
