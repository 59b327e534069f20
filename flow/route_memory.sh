#!/usr/bin/env bash
# ==============================================================================
# route_memory.sh    Memory and swap for the detailed router
# ==============================================================================
#
# route_memory.sh NEED_GIB SWAP_DIR ADD
#
# Passes when memory and swap together hold NEED_GIB. Swap files left in
# SWAP_DIR by an earlier run, switched off by a restart, are switched on
# again first. When memory and swap still fall short and ADD is yes, it adds
# the shortfall, rounded up to whole GiB, as a new swap file in SWAP_DIR (on
# the build disk) and switches it on; that needs root and a file system that
# takes swap files. Anything else fails with what is missing. The files stay
# on until 'make swap-off'.

set -euo pipefail

need=${1:?need in GiB}
dir=${2:?swap folder}
add=${3:-yes}
need_kib=$((need * 1048576))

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

active() {
  awk -v f="$(realpath "$1")" 'NR > 1 && $1 == f { found = 1 } END { exit !found }' /proc/swaps
}

have=$(have_kib)
echo "route: $(gib "$have") GiB of memory and swap, $need GiB needed"
[ "$have" -lt "$need_kib" ] || exit 0

mkdir -p "$dir"
for file in "$dir"/route.*.swap; do
  [ -f "$file" ] && ! active "$file" || continue
  echo "route: switching on the swap file left at $file"
  swapon "$file" || { echo "route: swapon $file failed; deleting it"; rm -f "$file"; }
done

have=$(have_kib)
[ "$have" -lt "$need_kib" ] || { echo "route: $(gib "$have") GiB of memory and swap"; exit 0; }

# Shortfall in whole GiB, rounded up
short=$(( (need_kib - have + 1048575) / 1048576 ))
[ "$add" = yes ] || fail "$short GiB short, and ROUTE_SWAP=$add adds no swap file"

free=$(df -k --output=avail "$dir" | tail -n 1)
[ "$free" -ge $((short * 1048576)) ] ||
  fail "$short GiB short, and the build disk has $(gib "$free") GiB free for a swap file"

index=1
while [ -e "$dir/route.$index.swap" ]; do
  index=$((index + 1))
done
file=$dir/route.$index.swap
echo "route: adding a swap file of $short GiB at $file (make swap-off removes it)"
if ! { fallocate -l "${short}G" "$file" && chmod 600 "$file" && mkswap -q "$file" && swapon "$file"; }; then
  rm -f "$file"
  fail "no swap file could be added at $file: switch on $short GiB of swap as root, then run make again"
fi
have=$(have_kib)
echo "route: $(gib "$have") GiB of memory and swap"
[ "$have" -ge "$need_kib" ] || fail "still short after adding the swap file"
