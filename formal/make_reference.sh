#!/bin/bash
# Release 1.3's RTL of the gated modules, from commit 16bff97, as the reference of the gating proofs.
# Each module takes the suffix _r13, so that it stands beside the current RTL in one design.
# Run from any folder of a clone with history: formal/make_reference.sh
set -euo pipefail
cd "$(dirname "$0")/.."
RELEASE=16bff97
for file in nneq_tile nneq_tile_bank nneq_cdc_fifo; do
  {
    echo "// Generated copy of release 1.3's rtl/$file.v (commit $RELEASE) by formal/make_reference.sh; modules renamed with _r13."
    git show "$RELEASE:rtl/$file.v" | sed -E 's/\b(nneq_tile_bank|nneq_tile|nneq_cdc_fifo)\b/\1_r13/g'
  } > "formal/reference/${file}_r13.v"
done
