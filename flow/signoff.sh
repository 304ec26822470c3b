#!/usr/bin/env bash
# pnc sign-off of the base and both metal-only revisions, called by `make signoff` once the base's
# final database, GDS and views are built.
# The base's sign-off runs while the revisions are routed, one after the other, on its final database.
# Then come the revisions' patched synthesis and design files, their views, the own checks of
# every level, the base-layer XOR of each revision, and the sign-off of both revisions side by side.
# Every step runs even when an earlier one fails, and the script fails if any did.
# Environment: MAKE, BUILD (build folder), OUT (the base's flow folder), and RELEASE=1 for runs
# with sign-off's release bars (--release), which run every check, allow nothing open and compare
# the figures with the committed record.
set -u
make_quiet() { "$MAKE" --no-print-directory "$@"; }
logs=$OUT/logs
mkdir -p "$logs" "$BUILD/signoff"
failed=""
# A release run compares its figures with the committed record (runs/signoff.csv), which a plain
# run writes; sign-off takes --record and --release only apart.
flags=(--record)
if [ "${RELEASE:-0}" = 1 ]; then flags=(--release); fi

# Cores: the base's sign-off takes 6, and the revisions' routes, one after the other, 8 (pinned in
# flow/revisions.mk, so that each repeats exactly). A revision's route takes about 15 GB and a
# sign-off run about 10 GB, so two routes beside a sign-off would not fit in 47 GB.
signoff run signoff/pnc.toml -j 6 "${flags[@]}" --out "$BUILD/signoff/pnc" > "$BUILD/signoff/pnc.log" 2>&1 &
base_signoff=$!

# The revisions' layouts on the base's final database
if ! make_quiet eco1-layout eco2-layout > "$logs/revisions.log" 2>&1; then
  failed="$failed revisions"
fi
grep -h "^pnc: pnc_eco[12] \(.* spare cells,\|uses\)" "$logs/revisions.log" | grep -v " as " | tail -4

# Patched synthesis, bench vectors and design files of the revisions
for revision in eco1 eco2; do
  if ! make_quiet "$revision-synth" "$BUILD/$revision/design.json" "$BUILD/$revision/cases.stamp" \
      > "$logs/${revision}_synth.log" 2>&1; then
    failed="$failed $revision-synth"
  fi
done

# Views of each revision, from its final database as it stands
for revision in pnc_eco1 pnc_eco2; do
  if ! make_quiet views OUT="$BUILD/$revision" -o "$BUILD/$revision/6_final.odb" > "$logs/views_$revision.log" 2>&1; then
    failed="$failed views-$revision"
  fi
done

# Own checks of the base
for check in scan-sim-final xcheck reset-timing slvt-final check-final pins-check pins-check-bad sta-extracted hold-report; do
  make_quiet "$check" > "$logs/own_$check.log" 2>&1 || failed="$failed $check"
  grep -h "^pnc:\|PASS\|FAIL" "$logs/own_$check.log" | tail -9
done

# Own checks of the revisions: scan shift through every chain, and the base-layer XOR
for revision in eco1 eco2; do
  make_quiet "$revision-scan" > "$logs/own_${revision}_scan.log" 2>&1 || failed="$failed $revision-scan"
  grep -h "PASS\|FAIL\|^pnc:" "$logs/own_${revision}_scan.log" | tail -3
  make_quiet xor REVISION="pnc_$revision" > "$logs/own_${revision}_xor.log" 2>&1 || failed="$failed $revision-xor"
  grep -h "^difference\|^xor\|^pnc:" "$logs/own_${revision}_xor.log" | tail -4
done
make_quiet xor-bad > "$logs/own_xor_bad.log" 2>&1 || failed="$failed xor-bad"
grep -h "^pnc:" "$logs/own_xor_bad.log" | tail -2

# Sign-off of the revisions side by side, then the base's result
signoff run signoff/pnc_eco1.toml -j 4 "${flags[@]}" --out "$BUILD/signoff/pnc_eco1" > "$BUILD/signoff/pnc_eco1.log" 2>&1 &
eco1_signoff=$!
sleep 60
signoff run signoff/pnc_eco2.toml -j 4 "${flags[@]}" --out "$BUILD/signoff/pnc_eco2" > "$BUILD/signoff/pnc_eco2.log" 2>&1 &
eco2_signoff=$!
status=0
for level in pnc:$base_signoff pnc_eco1:$eco1_signoff pnc_eco2:$eco2_signoff; do
  wait "${level#*:}" || status=1
  tail -1 "$BUILD/signoff/${level%%:*}.log"
done
if [ -n "$failed" ]; then
  echo "pnc: own steps failed:$failed"
  exit 1
fi
exit $status
