#!/bin/bash
# ---------------------------------------------------------------
# framer_spacing.sh  Framer copy with its sof spacing test inverted
# ---------------------------------------------------------------
# The mutant holds slot 0 invalid only in the cycle after a reset and
# never after a pulled sof, so sofs come 17 cycles apart at every P.
set -eu
work=${1:-build/mutant_framer_spacing}

rm -rf "$work"
mkdir -p "$work"
sed 's/^\( *assign spaced = sof_age \)== LAST_AGE;/\1!= LAST_AGE;/' rtl/llr_tx_framer.v > "$work/llr_tx_framer.v"

# exactly one line changed
changed=$(diff rtl/llr_tx_framer.v "$work/llr_tx_framer.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || ! grep -q 'assign spaced = sof_age != LAST_AGE;' "$work/llr_tx_framer.v"; then
  echo "framer_spacing: FAIL, mutant not applied ($changed lines changed)"
  exit 1
fi
echo "framer_spacing: mutant written to $work/llr_tx_framer.v"
