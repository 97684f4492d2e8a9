#!/bin/bash
# make signoff: every level rebuilt to GDS, the sign-off command in full at both levels for the frozen design and
# with the ECO, and the project's own checks, in parallel where one result does not need the other:
#
#   1. the frozen partition and its views (the top and the ECO both read them)
#   2. the frozen top and its ECO stage's two passes (SYNC_TOP_FINAL_VARIANT, eco2 by default; eco stops after the
#      first pass, base skips the stage)
#      | the ECO partition and its views | sign-off of the frozen partition
#      sign-off of the ECO partition and its comparison start as soon as the ECO partition's views exist
#   3. sign-off of the frozen top (after the top and the partition's run) and its checks | the top with the ECO
#      partition (after the top and the ECO partition's views), then its sign-off (after the ECO partition's run
#      and the frozen top's), comparison and flat timing
#
# Each step's output goes to build/signoff-all/STEP.log, and this script prints one line as each step starts
# and ends. A step whose inputs failed is skipped and counts as failed. The script fails if any step failed or
# was skipped. SIGNOFF_JOBS is each sign-off run's -j (up to three run at once), SIGNOFF_RELEASE=1 runs the
# sign-off command with --release, and SIGNOFF_RECORD=1 with --record. SYNC_TOP_FINAL_VARIANT (mk/sync_top.mk)
# names the variant that holds the top's final database; the sign-off runs of the top read it.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
JOBS=${SIGNOFF_JOBS:-4}
TOP_VARIANT=${SYNC_TOP_FINAL_VARIANT:-eco2}
LOG=build/signoff-all
FLAGS=()
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && FLAGS+=(--release)
[ "${SIGNOFF_RECORD:-0}" = 1 ] && FLAGS+=(--record)
# The sign-off command compares a release's figures with runs/signoff.csv and refuses to write the record in
# the same run (SIGNOFF ERROR, exit 2), which would only show once each level's build had finished.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ] && [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    echo "signoff-all: SIGNOFF_RELEASE=1 and SIGNOFF_RECORD=1 together: a release compares with the record," \
        "record in a run of its own" >&2
    exit 2
fi
rm -rf "$LOG"
mkdir -p "$LOG"

# step NAME COMMAND...: runs COMMAND into LOG/NAME.log and leaves its exit status in LOG/NAME.rc
step() {
    local name=$1
    shift
    echo "signoff-all: $(date -u +%H:%M) start $name"
    "$@" >"$LOG/$name.log" 2>&1
    local rc=$?
    echo $rc >"$LOG/$name.rc"
    if [ $rc = 0 ]; then
        echo "signoff-all: $(date -u +%H:%M) pass $name"
    else
        echo "signoff-all: $(date -u +%H:%M) FAIL $name (exit $rc, $LOG/$name.log)"
    fi
    return $rc
}

skip() {
    echo "signoff-all: skip $1: $2"
    echo skipped >"$LOG/$1.rc"
}

# signoff_level NAME: the sign-off command in full on signoff/NAME.toml; its verdict line goes to the log's end.
# The top's runs take one at a time (a lock): each needs over 16 GB during drc, and two of them beside the
# other steps ran a 48 GB machine out of memory.
signoff_level() {
    case $1 in
        sync_top) flock "$LOG/top.lock" signoff run "signoff/$1.toml" -j "$JOBS" "${FLAGS[@]}" -D variant="$TOP_VARIANT" \
            --out "build/signoff/$1" ;;
        sync_top*) flock "$LOG/top.lock" signoff run "signoff/$1.toml" -j "$JOBS" "${FLAGS[@]}" -D start="$TOP_VARIANT" \
            --out "build/signoff/$1" ;;
        *) signoff run "signoff/$1.toml" -j "$JOBS" "${FLAGS[@]}" --out "build/signoff/$1" ;;
    esac
}

# await NAME: waits until step NAME has ended. The top's lvs reads the partition's own sign-off of the GDS that
# it merges, so each top run waits for its partition's run.
await() {
    while [ ! -e "$LOG/$1.rc" ]; do
        sleep 20
    done
}

frozen_checks() {
    local status=0 check
    for check in check-floorplan netver-scan netver-xprop-final netver-latency flat-sta; do
        step "$check" $MAKE "$check" || status=1
    done
    return $status
}

eco_top() {
    step sync_top-pss-eco $MAKE sync_top-pss-eco || return 1
    { await signoff-pss_search_eco; step signoff-sync_top_pss_eco signoff_level sync_top_pss_eco; } &
    { step sync_top-pss-eco-compare $MAKE sync_top-pss-eco-compare
      step flat-sta-eco $MAKE flat-sta-eco; } &
    wait
}

# The ECO partition and its views, then at once its sign-off and comparison, which need nothing else (in
# release 1.0's order they waited 54 minutes for the top's build). LOG/eco-built.status says whether the views
# exist, for the top with the ECO partition.
eco_build() {
    if step eco-src $MAKE eco-src && step pss_search-eco $MAKE pss_search-eco \
        && step pss_search-eco-views $MAKE pss_search-eco-views; then
        echo 0 >"$LOG/eco-built.status"
        step signoff-pss_search_eco signoff_level pss_search_eco &
        step pss_search-eco-compare $MAKE pss_search-eco-compare &
        wait
    else
        echo 1 >"$LOG/eco-built.status"
        skip signoff-pss_search_eco "the ECO partition was not built"
        skip pss_search-eco-compare "the ECO partition was not built"
    fi
}

# 1. the frozen partition
if step pss_search-final $MAKE pss_search-final && step pss_search-views $MAKE pss_search-views; then
    # 2.
    if [ "$TOP_VARIANT" = base ]; then
        step sync_top-final $MAKE sync_top-final &
    elif [ "$TOP_VARIANT" = eco ]; then
        { step sync_top-final $MAKE sync_top-final && step sync_top-eco $MAKE sync_top-eco; } &
    else
        { step sync_top-final $MAKE sync_top-final && step sync_top-eco $MAKE sync_top-eco \
            && step sync_top-eco2 $MAKE sync_top-eco2; } &
    fi
    top=$!
    eco_build &
    step signoff-pss_search signoff_level pss_search &
    # 3.
    wait $top
    top_rc=$?
    if [ $top_rc = 0 ]; then
        { await signoff-pss_search; step signoff-sync_top signoff_level sync_top; } &
        frozen_checks &
    else
        skip signoff-sync_top "the top was not built"
        skip frozen-checks "the top was not built"
    fi
    while [ ! -e "$LOG/eco-built.status" ]; do
        sleep 20
    done
    eco_rc=$(cat "$LOG/eco-built.status")
    if [ $top_rc = 0 ] && [ $eco_rc = 0 ]; then
        eco_top &
    else
        skip sync_top-pss-eco "the top or the ECO partition was not built"
    fi
    wait
else
    skip everything-else "the frozen partition was not built"
fi

failed=$(grep -L '^0$' "$LOG"/*.rc | sed "s|$LOG/||; s|\.rc$||" | tr '\n' ' ')
for log in "$LOG"/signoff-*.log; do
    [ -e "$log" ] && echo "$(basename "$log" .log): $(grep -h '^SIGNOFF ' "$log" | tail -1)"
done
if [ -n "$failed" ]; then
    echo "signoff-all: failed or skipped: $failed"
    exit 1
fi
echo "signoff-all: every step passed"
