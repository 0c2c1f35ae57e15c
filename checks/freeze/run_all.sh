#!/usr/bin/env bash
# ==========================================================================
# run_all.sh   Formal runs, frozen RTL against the timing change
# ==========================================================================
set -u
cd "$(dirname "$0")"
failed=0

./seed_faults.sh || exit 1

# Issue logic, one step from any state
sby -f issue.sby nowrap wrap untied unguarded covers || failed=1

# Output queues, k-induction and two seeded faults
sby -f queue.sby verdict_prove request_prove verdict_cover request_cover mutant_counted mutant_head || failed=1

# Bounded runs from reset, about an hour each
if [ "${1:-}" = "--bounded" ]; then
  sby -f wrap.sby bmc || failed=1
  sby -f lookup.sby bmc_pipe cover bmc || failed=1
fi

exit $failed
