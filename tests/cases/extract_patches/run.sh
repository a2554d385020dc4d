#!/usr/bin/env bash
# Patch probe: a routed database keeps the router's patches through the ECO stage's extraction for its hold rounds.
# Usage: run.sh ROUTED.odb [--inline]. It counts the patches of every net's wire on the database as read, after the
# extraction, and in the database written after it (read in a fresh session), and passes when the database has
# patches and all three counts agree. --inline extracts in the same session, as the hold rounds did before; that
# fails. Prints PASS or FAIL.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
odb=${1:?usage: run.sh ROUTED.odb [--inline]}
inline=0
[ "${2:-}" = --inline ] && inline=1
work=${PROBE_WORK:-$root/build/extract-patches}
rm -rf "$work"
mkdir -p "$work"
export VMU_ROOT=$root PROBE_WORK=$work PROBE_ODB=$(realpath "$odb") PROBE_INLINE=$inline
export RCX_RULES=${RCX_RULES:-$FLOW_HOME/platforms/asap7/rcx_patterns.rules}
openroad -no_init -no_splash -exit "$root/tests/cases/extract_patches/probe.tcl" > "$work/probe.log" 2>&1
status=$?
PROBE_READ=$work/written.odb openroad -no_init -no_splash -exit "$root/tests/cases/extract_patches/probe.tcl" \
  > "$work/read.log" 2>&1 || status=1
grep -h '^PROBE' "$work/probe.log" "$work/read.log"
before=$(awk '/^PROBE before/ {print $3}' "$work/probe.log")
after=$(awk '/^PROBE after/ {print $3}' "$work/probe.log")
written=$(awk '/^PROBE written/ {print $3}' "$work/read.log")
if [ $status -ne 0 ] || [ -z "$before" ] || [ -z "$after" ] || [ -z "$written" ]; then
  echo "FAIL the probe did not run to its end (status $status); see $work/probe.log and $work/read.log"
  exit 1
fi
if [ "$before" -gt 0 ] && [ "$after" = "$before" ] && [ "$written" = "$before" ]; then
  echo "PASS $before patches kept through the extraction and in the written database"
  exit 0
fi
echo "FAIL patches: $before as read, $after after the extraction, $written in the written database"
exit 1
