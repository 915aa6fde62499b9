#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_memory.sh  Stop before detailed routing when memory and swap are short
# ------------------------------------------------------------------------------
# The detailed router keeps the design-rule view of every routing window of
# a batch (a quarter of the die, each window with a 2 um margin) until the
# batch ends. On global routing's 0.57 um gcells it held 46.4 to 48.9 GB
# resident on 8 threads (runs/route_memory.rst); the flow's router now works
# on 1.14 um gcells (drt_gcells.tcl), which give the margins about half the
# shapes. The default of 42 GB lets a machine of 47 GB without swap route;
# the router's memory with the coarser gcells is that of trial drt-gcell2
# (runs/route_memory.rst, section 5). Without enough memory and swap the
# kernel kills the router some way in; this check fails at once.
#
# Usage: check_memory.sh [NEEDED_GB]   (default 42)
set -euo pipefail
needed_gb=${1:-42}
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
