#!/bin/bash
# ===========================================================================
# signoff_all.sh  make signoff: both levels and both revisions rebuilt from
#                 committed files, signed off, in stages that a later
#                 session resumes
# ===========================================================================
#
# The whole rebuild (tile flow and its three repair rounds, the top's flow
# and its six rounds with their rule-check sessions, the ECO, four
# sign-off runs) takes longer than one working session, and a stopped
# session ends every run. Each stage therefore leaves a stamp,
# build/stamps/STAGE, that holds a key: the SHA-256 of the key of the
# stage before it and of the Git blob hashes ('git ls-files -s') of the
# files that the stage reads. A stage whose stamp holds its key is done and
# is skipped; a stage whose key differs is run again from its own inputs,
# and so is every stage after it. Dates do not count: a checkout that is
# laid anew beside a kept build folder gets its tracked files dated
# 2000-01-01, so that the flow's own make rules (ORFS compares dates) take
# the kept results as current, and a stage that runs again first removes
# its own results.
#
# Not in the keys: the make recipes and their settings (Makefile,
# flow/top/top.mk; the repair rounds' settings among them), this script
# and the installed tools. After a change there, remove the stamps of the stages
# that it changes (build/stamps/STAGE); each stamp names the commit that it
# ran on, and make signoff-stages lists them.
#
# A sign-off stage's stamp holds its verdict too: a failed sign-off is not
# run again while its key holds, and the script ends non-zero while any
# stage's sign-off has failed. The project's own checks run every time.
#
# Usage: scripts/signoff_all.sh [STAGE...]   (no argument: every stage)
#        SIGNOFF_ALL_LIST=1 scripts/signoff_all.sh   prints each stage's
#        key and state and runs nothing

set -u
cd "$(dirname "$0")/.."
ROOT=$PWD
BUILD=$ROOT/build
STAMPS=$BUILD/stamps
MAKE_CMD=${MAKE:-make}
MAKE_ARGS=${SIGNOFF_ALL_MAKE_ARGS:-}
SIGNOFF_J=${SIGNOFF_CORES:-8}
TILE_FINAL=$BUILD/flow/tile/results/asap7/voc_tile/base/6_final.odb
TOP_ARGS="TILE_ODB=$TILE_FINAL"

fail() { echo "signoff_all: $*" >&2; exit 1; }
git rev-parse --git-dir > /dev/null 2>&1 || fail "not a Git checkout: the stage keys need 'git ls-files'"

# Stages in order: name, the stage whose results it reads (its parent),
# the paths whose tracked content it reads, the command (run from the
# checkout's root) and the results that it removes before it runs again.
# The sign-off runs come last, so that the flow's stages follow one
# another without a gap.
STAGES=(tile tile-repair top-route top-repair-1 top-repair-2 top-repair-3 top-repair-4 top-repair-5 top-repair-6 top-eco
        tile-signoff top-signoff top-eco-signoff)
declare -A PARENT PATHS CMD CLEAN
SIGNOFF_PATHS=":(exclude)doc :(exclude)runs :(exclude)README.md :(exclude)Makefile :(exclude)scripts/signoff_all.sh :(exclude)flow/top/top.mk :(exclude)scripts/handoff.sh :(exclude)scripts/block_views.tcl ."
SIGNOFF_FLAGS=${SIGNOFF_RUN_FLAGS:-}
REPAIR_PATHS="flow/route_repair.tcl flow/route_held.tcl flow/route_unrouted.tcl"
PARENT[tile]=""
PATHS[tile]="rtl/common rtl/tile flow/tile constraints/voc_tile.sdc designs/voc_tile.json"
CMD[tile]="$MAKE_CMD tile $MAKE_ARGS"
CLEAN[tile]="$BUILD/flow/tile"
PARENT[tile-repair]=tile
PATHS[tile-repair]="$REPAIR_PATHS signoff/voc_tile.toml signoff/voc_tile.limits.toml"
CMD[tile-repair]="$MAKE_CMD tile-repair $MAKE_ARGS"
CLEAN[tile-repair]="$BUILD/flow/tile/results/asap7/voc_tile/base/5_2_route_repair.done"
PARENT[top-route]=tile-repair
PATHS[top-route]="rtl/top flow/top :(exclude)flow/top/top.mk :(exclude)flow/top/eco*.tcl :(exclude)flow/top/slew_driver.tcl constraints signoff/inanga_voc.bumps.toml"
CMD[top-route]="$MAKE_CMD top-route $TOP_ARGS $MAKE_ARGS"
CLEAN[top-route]="$BUILD/flow/top $BUILD/signoff/top_repair_rc_*"
PARENT[top-repair-1]=top-route
PARENT[top-repair-2]=top-repair-1
PARENT[top-repair-3]=top-repair-2
PARENT[top-repair-4]=top-repair-3
PARENT[top-repair-5]=top-repair-4
PARENT[top-repair-6]=top-repair-5
for round in 1 2 3 4 5 6; do
  PATHS[top-repair-$round]="$REPAIR_PATHS flow/route_repeated.tcl signoff/inanga_voc.toml signoff/inanga_voc.limits.toml"
  CLEAN[top-repair-$round]=""
done
PATHS[top-repair-4]="${PATHS[top-repair-4]} flow/top/slew_driver.tcl"
PATHS[top-repair-5]="${PATHS[top-repair-5]} flow/top/slew_driver.tcl"
PARENT[top-eco]=top-repair-6
PATHS[top-eco]="eco scripts/eco_rtl.sh scripts/eco_frozen_tiles.sh flow/top/eco.tcl flow/top/eco_loop.tcl flow/top/eco_netlist.tcl flow/top/eco_route_layers.tcl"
CMD[top-eco]="$MAKE_CMD top-eco $TOP_ARGS $MAKE_ARGS"
CLEAN[top-eco]="$BUILD/flow/top_eco $BUILD/eco"
PARENT[tile-signoff]=tile-repair
PATHS[tile-signoff]="$SIGNOFF_PATHS :(exclude)flow/top :(exclude)eco :(exclude)signoff/inanga_voc* :(exclude)scripts/eco_*"
CMD[tile-signoff]="signoff run signoff/voc_tile.toml -j $SIGNOFF_J $SIGNOFF_FLAGS"
PARENT[top-signoff]=top-repair-6
PATHS[top-signoff]="$SIGNOFF_PATHS :(exclude)flow/top/eco*.tcl :(exclude)eco :(exclude)signoff/inanga_voc_eco.toml :(exclude)scripts/eco_*"
CMD[top-signoff]="signoff run signoff/inanga_voc.toml -j $SIGNOFF_J $SIGNOFF_FLAGS"
PARENT[top-eco-signoff]=top-eco
PATHS[top-eco-signoff]=$SIGNOFF_PATHS
CMD[top-eco-signoff]="ECO_DIR=build/eco signoff run signoff/inanga_voc_eco.toml -j $SIGNOFF_J $SIGNOFF_FLAGS"
for stage in tile-signoff top-signoff top-eco-signoff; do CLEAN[$stage]=""; done

# Key of each stage, chained to its parent's
declare -A KEY
for stage in "${STAGES[@]}"; do
  # shellcheck disable=SC2086
  listing=$(git ls-files -s -- ${PATHS[$stage]}) || fail "git ls-files failed for $stage"
  [ -n "$listing" ] || fail "no tracked file in the paths of $stage: ${PATHS[$stage]}"
  # shellcheck disable=SC2086
  dirty=$(git status --porcelain --untracked-files=no -- ${PATHS[$stage]})
  [ -z "$dirty" ] || fail "uncommitted changes in the paths of $stage (a key names committed content only):
$dirty"
  parent_key=""; [ -z "${PARENT[$stage]}" ] || parent_key=${KEY[${PARENT[$stage]}]}
  KEY[$stage]=$(printf '%s\n%s\n%s\n' "$parent_key" "$stage" "$listing" | sha256sum | cut -c1-64)
done
# A round's input database and its sign-off extraction are products of the
# round before: TOP_REPAIR_INPUT_KEY lets a round that runs again take
# them as kept when they carry that round's key (flow/top/top.mk)
for round in 1 2 3 4 5 6; do
  CMD[top-repair-$round]="$MAKE_CMD top-repair TOP_REPAIR_FIRST=$round TOP_REPAIR_ROUNDS=$round \
TOP_REPAIR_INPUT_KEY=${KEY[${PARENT[top-repair-$round]}]} TOP_REPAIR_ROUND_KEY=${KEY[top-repair-$round]} $TOP_ARGS $MAKE_ARGS"
done
# A round's and the ECO's rule-check sessions go on from their kept copies
# when the stage runs again under its own key (flow/top/top.mk)
CMD[top-eco]="$MAKE_CMD top-eco TOP_ECO_KEY=${KEY[top-eco]} $TOP_ARGS $MAKE_ARGS"

stamp_key()     { [ -f "$STAMPS/$1" ] && sed -n 1p "$STAMPS/$1"; }
stamp_verdict() { [ -f "$STAMPS/$1" ] && sed -n 2p "$STAMPS/$1"; }
done_stage()    { [ "$(stamp_key "$1")" = "${KEY[$1]}" ]; }

if [ "${SIGNOFF_ALL_LIST:-0}" = 1 ]; then
  for stage in "${STAGES[@]}"; do
    state=to-run; done_stage "$stage" && state="done $(stamp_verdict "$stage"), $(sed -n 3p "$STAMPS/$stage"), commit $(sed -n 4p "$STAMPS/$stage" | cut -c1-7)"
    printf '%-16s %s  %s\n' "$stage" "${KEY[$stage]}" "$state"
  done
  exit 0
fi

selected=("$@"); [ ${#selected[@]} -gt 0 ] || selected=("${STAGES[@]}")
mkdir -p "$STAMPS"

# A kept build folder beside a checkout laid anew: date the tracked files
# back, so that only the stamps decide what runs again
if ls "$STAMPS"/* > /dev/null 2>&1; then  # stamps or started stages
  git ls-files -z | xargs -0 touch -h -d 2000-01-01T00:00:00 --
fi

status=0
declare -A RAN PARENT_RAN
for stage in "${STAGES[@]}"; do
  parent=${PARENT[$stage]}
  if done_stage "$stage" && { [ -z "$parent" ] || [ -z "${RAN[$parent]:-}" ]; }; then
    echo "signoff_all: $stage done ($(stamp_verdict "$stage")), key ${KEY[$stage]:0:16}"
    case $(stamp_verdict "$stage") in PASS|built) ;; *) status=1 ;; esac
    continue
  fi
  if [ -n "$parent" ] && ! done_stage "$parent"; then
    echo "signoff_all: $stage waits for $parent"; status=1; RAN[$stage]=1; continue
  fi
  case " ${selected[*]} " in
    *" $stage "*) ;;
    *) echo "signoff_all: $stage not selected"; status=1; RAN[$stage]=1; continue ;;
  esac
  RAN[$stage]=1
  rm -f "$STAMPS/$stage"
  # A stage stopped part-way (a stopped session, the out-of-memory killer)
  # goes on from its kept results when it started under the same key and
  # its parent has not run again since; otherwise its results go first.
  if [ "$(cat "$STAMPS/$stage.started" 2> /dev/null)" = "${KEY[$stage]}" ] \
       && { [ -z "$parent" ] || [ -z "${PARENT_RAN[$parent]:-}" ]; }; then
    echo "signoff_all: $stage goes on from its kept results"
  else
    # shellcheck disable=SC2086
    [ -z "${CLEAN[$stage]}" ] || rm -rf ${CLEAN[$stage]}
  fi
  echo "${KEY[$stage]}" > "$STAMPS/$stage.started"
  echo "signoff_all: $stage starts $(date -u +%FT%TZ), key ${KEY[$stage]:0:16}: ${CMD[$stage]}"
  start=$(date +%s)
  PARENT_RAN[$stage]=1
  bash -c "${CMD[$stage]}"; rc=$?
  minutes=$(( ($(date +%s) - start) / 60 ))
  case $stage in
    *signoff)
      verdict=FAIL; [ $rc = 0 ] && verdict=PASS ;;
    *)
      [ $rc = 0 ] || { echo "signoff_all: $stage failed (exit $rc) after $minutes min" >&2; exit 1; }
      verdict=built ;;
  esac
  [ $verdict = FAIL ] && status=1
  printf '%s\n%s\n%s min\n%s\n' "${KEY[$stage]}" "$verdict" "$minutes" "$(git rev-parse HEAD)" > "$STAMPS/$stage"
  echo "signoff_all: $stage $verdict after $minutes min"
done
exit $status
