#!/usr/bin/env bash
# ==========================================================================
# seed_faults.sh   Seeded faults in the new queue for the miter
# ==========================================================================
set -eu
cd "$(dirname "$0")"
mkdir -p mutants

sed 's/assign body_counted = push & ~(head_free & body_empty);/assign body_counted = push;/' \
  @ROOT@/rtl/top_queue.sv > mutants/top_queue_counted.sv
sed 's/    if (head_free) begin/    if (1'"'"'b1) begin/' \
  @ROOT@/rtl/top_queue.sv > mutants/top_queue_head.sv

for fault in counted head; do
  if cmp -s @ROOT@/rtl/top_queue.sv mutants/top_queue_$fault.sv; then
    echo "seed_faults: fault $fault not seeded"
    exit 1
  fi
done
