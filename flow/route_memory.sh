#!/usr/bin/env bash
# ==============================================================================
# route_memory.sh    Memory and swap for the detailed router
# ==============================================================================
#
# route_memory.sh NEED_GIB SWAP_FILE ADD
#
# Passes when memory and swap together hold NEED_GIB. When they fall short
# and ADD is yes, it adds the shortfall, rounded up to whole GiB, as a swap
# file at SWAP_FILE on the build disk and switches it on; that needs root and
# a file system that takes swap files. A swap file already there from an
# earlier run is switched on again. Anything else fails with what is missing.
# The file stays on until 'make swap-off'.

set -euo pipefail

need=${1:?need in GiB}
file=${2:?swap file}
add=${3:-yes}

have_kib() {
  awk '/^(MemTotal|SwapTotal):/ { kib += $2 } END { print kib }' /proc/meminfo
}

gib() {
  awk -v kib="$1" 'BEGIN { printf "%.1f", kib / 1048576 }'
}

fail() {
  echo "route: $*" >&2
  exit 1
}

have=$(have_kib)
echo "route: $(gib "$have") GiB of memory and swap, $need GiB needed"
if [ "$have" -ge $((need * 1048576)) ]; then
  exit 0
fi

# Shortfall in whole GiB, rounded up
short=$(( (need * 1048576 - have + 1048575) / 1048576 ))
[ "$add" = yes ] || fail "$short GiB short, and ROUTE_SWAP=$add adds no swap file"

active() {
  awk -v f="$(realpath "$1")" 'NR > 1 && $1 == f { found = 1 } END { exit !found }' /proc/swaps
}

mkdir -p "$(dirname "$file")"
if [ -f "$file" ] && ! active "$file"; then
  size=$(( $(stat -c %s "$file") / 1073741824 ))
  if [ "$size" -ge "$short" ]; then
    echo "route: switching on the swap file of $size GiB left at $file"
    swapon "$file" || fail "swapon $file failed: switch on $short GiB of swap as root, then run make again"
    have=$(have_kib)
    echo "route: $(gib "$have") GiB of memory and swap"
    exit 0
  fi
  rm -f "$file"
fi
[ -e "$file" ] && fail "$file is in use as swap and still $short GiB short"

free=$(df -k --output=avail "$(dirname "$file")" | tail -n 1)
[ "$free" -ge $((short * 1048576)) ] ||
  fail "$short GiB short, and the build disk has $(gib "$free") GiB free for a swap file"

echo "route: adding a swap file of $short GiB at $file (make swap-off removes it)"
if ! { fallocate -l "${short}G" "$file" && chmod 600 "$file" && mkswap -q "$file" && swapon "$file"; }; then
  rm -f "$file"
  fail "no swap file could be added at $file: switch on $short GiB of swap as root, then run make again"
fi
have=$(have_kib)
echo "route: $(gib "$have") GiB of memory and swap"
[ "$have" -ge $((need * 1048576)) ] || fail "still short after adding the swap file"
