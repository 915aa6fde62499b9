#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_memory.sh  Stop before detailed routing when memory and swap are short
# ------------------------------------------------------------------------------
# The detailed router keeps the results of a whole batch of routing windows
# (about a quarter of the die in its first pass) until the batch ends. On
# this block the router peaked at 47.8 GB resident with 23.9 GB in swap, 72
# GB in all, on 8 threads (run place-base4, runs/route_base4.rst), on a
# machine of 47 GB. Without enough memory and swap the kernel kills the
# router some way in; this check fails at once.
#
# Usage: check_memory.sh [NEEDED_GB]   (default 76)
set -euo pipefail
needed_gb=${1:-76}
meminfo=${KITE_MEMINFO:-/proc/meminfo}
if [[ ! -r $meminfo ]]; then
  echo "check_memory: cannot read $meminfo" >&2
  exit 1
fi
read -r mem_kb swap_kb < <(awk '/^MemTotal:/{m=$2} /^SwapTotal:/{s=$2} END{print m+0, s+0}' "$meminfo")
if [[ $mem_kb -le 0 ]]; then
  echo "check_memory: no MemTotal line in $meminfo" >&2
  exit 1
fi
total_gb=$(( (mem_kb + swap_kb) / 1048576 ))
if (( total_gb < needed_gb )); then
  echo "check_memory: detailed routing needs about $needed_gb GB of memory and swap;" \
       "this machine has $(( mem_kb / 1048576 )) GB and $(( swap_kb / 1048576 )) GB of swap." \
       "Add swap (mkswap and swapon on a file outside the repository) and run again." >&2
  exit 1
fi
echo "check_memory: $(( mem_kb / 1048576 )) GB of memory and $(( swap_kb / 1048576 )) GB of swap, $needed_gb GB needed"
