#!/usr/bin/env bash
# ==========================================================================
# make_frozen.sh   Frozen RTL copies renamed with suffix _frozen
# ==========================================================================
set -eu
cd "$(dirname "$0")"
mkdir -p frozen

# Changed modules only
changed="top_arbiter top_issue top_lookup top_miss_table top_queue dedup_top"
pattern=$(printf '%s\\|' $changed)
pattern=${pattern%\\|}

for module in $changed; do
  git -C @ROOT@ show c139f45:rtl/$module.sv \
    | sed "s/\b\($pattern\)\b/\1_frozen/g" > frozen/${module}_frozen.sv
done
grep -h "^module" frozen/*.sv

# Seeded faults in the new queue, which the queue miter must find
mkdir -p mutants
sed 's/assign body_counted = push & ~(head_free & body_empty);/assign body_counted = push;/' \
  @ROOT@/rtl/top_queue.sv > mutants/top_queue_counted.sv
sed 's/    if (head_free) begin/    if (1'"'"'b1) begin/' \
  @ROOT@/rtl/top_queue.sv > mutants/top_queue_head.sv
for fault in counted head; do
  if cmp -s @ROOT@/rtl/top_queue.sv mutants/top_queue_$fault.sv; then
    echo "make_frozen: fault $fault not seeded"
    exit 1
  fi
done
