#!/bin/bash
# Clearing passes of a round's route (eco_clear.tcl). Starting from the
# spliced layout OUT/routed.def, each pass checks the tiles that the step
# before changed and, while markers remain on counted nets, alternates
# metal patches (eco_patch.py) with a route of the marked nets under
# blockages over their markers (eco_clear_route.tcl, spliced by
# eco_splice.py). A full check of the tiles of every counted net ends the
# passes, and the last layout is OUT/cleared.def. A clearing that ends with
# markers left still writes it, and says so in OUT/clear.log: the sign-off's
# routing check judges the layout.
#
# usage: eco_clear.sh OUT OPENROAD PYTHON [PREVIOUS_COUNTED]
# environment: ECO_LEFS, ECO_CLEAR_PASSES (default 12), ECO_END_ITER
# (default 10), MIN_ROUTING_LAYER, MAX_ROUTING_LAYER
# Out: OUT/cleared.def, OUT/counted_nets.txt (the round's nets, the
# previous revision's counted nets, the held nets patched here and the
# held neighbours routed here),
# OUT/clear.log (a line a pass), OUT/clear/N (the files of pass N).
set -o pipefail
out=$1
openroad=$2
python=$3
previous=${4:-}
passes=${ECO_CLEAR_PASSES:-12}
export ECO_END_ITER=${ECO_END_ITER:-10}
here=$(dirname "$0")
work=$out/clear

fail() {
  echo "FAIL eco_clear: $*" | tee -a "$out/clear.log"
  exit 1
}

rm -rf "$work" "$out/clear.log" "$out/cleared.def" "$out/counted_nets.txt"
mkdir -p "$work"
test -s "$out/routed.def" || fail "no $out/routed.def"
test -s "$out/round_nets.txt" || fail "no $out/round_nets.txt"
cat "$out/round_nets.txt" > "$work/counted.txt"
if [ -n "$previous" ]; then
  test -s "$previous" || fail "no counted nets of the previous revision in $previous"
  cat "$previous" >> "$work/counted.txt"
fi
sort -u -o "$work/counted.txt" "$work/counted.txt"
: > "$work/rerouted.txt"

# The line "eco: N router markers on counted nets" of a pass's check.
markers_of() {
  local line
  line=$(grep '^eco: [0-9]* router markers on counted nets' "$1") || return 1
  line=${line#eco: }
  echo "${line%% *}"
}

run_pass() {
  local dir=$1 mode=$2 changed=$3 before=$4
  mkdir -p "$dir"
  ECO_CLEAR_DEF=$def ECO_CLEAR_COUNTED=$work/counted.txt ECO_CLEAR_CHANGED=$changed \
    ECO_CLEAR_BEFORE=$before ECO_CLEAR_REROUTED=$work/rerouted.txt ECO_PASS_DIR=$dir ECO_CLEAR_MODE=$mode \
    $openroad "$here/eco_clear.tcl" > "$dir/check.log" 2>&1 ||
    { tail -n 20 "$dir/check.log"; fail "the check of $dir failed ($dir/check.log)"; }
  markers=$(markers_of "$dir/check.log") || fail "no marker count in $dir/check.log"
  action=$(grep '^eco: action' "$dir/check.log" | awk '{print $3}' | tr -d ,)
  test -n "$action" || fail "no action in $dir/check.log"
}

def=$out/routed.def
changed=all
before=
mode=patch
routes=0
patches=0
for pass in $(seq 1 "$passes"); do
  dir=$work/$pass
  started=$(date +%s)
  run_pass "$dir" "$mode" "$changed" "$before"
  case $action in
    none)
      echo "pass $pass: $markers markers on counted nets; $(( $(date +%s) - started )) s" | tee -a "$out/clear.log"
      break;;
    patch)
      result=$($python "$here/eco_patch.py" "$def" "$dir/patches.txt" "$dir/out.def") || { echo "$result"; fail "patches of pass $pass"; }
      awk '{print $1}' "$dir/patches.txt" | sort -u > "$dir/changed.txt"
      cat "$dir/changed.txt" >> "$work/counted.txt"
      sort -u -o "$work/counted.txt" "$work/counted.txt"
      patches=$(( patches + $(wc -l < "$dir/patches.txt") ))
      echo "pass $pass: $markers markers on counted nets; ${result#eco_patch: }; $(( $(date +%s) - started )) s" | tee -a "$out/clear.log"
      mode=route;;
    route)
      ECO_OUT=$dir $openroad "$here/eco_clear_route.tcl" > "$dir/route.log" 2>&1 ||
        { tail -n 20 "$dir/route.log"; fail "the route of pass $pass failed ($dir/route.log)"; }
      result=$($python "$here/eco_splice.py" "$dir/unrouted.def" "$dir/routed_nets.def" "$dir/out.def") ||
        { echo "$result"; fail "splice of pass $pass"; }
      cp "$dir/reroute_nets.txt" "$dir/changed.txt"
      # The nets routed here count from now on (held neighbours among them),
      # and a marker left on one of them takes its held neighbours along in
      # the next route (eco_clear.tcl).
      cat "$dir/reroute_nets.txt" >> "$work/counted.txt"
      sort -u -o "$work/counted.txt" "$work/counted.txt"
      cat "$dir/reroute_nets.txt" >> "$work/rerouted.txt"
      sort -u -o "$work/rerouted.txt" "$work/rerouted.txt"
      routes=$(( routes + 1 ))
      iterations=$(grep -c 'Number of violations' "$dir/route.log")
      left=$(grep 'Number of violations' "$dir/route.log" | tail -n 1 | awk '{print $NF}' | tr -d .)
      blockages=$(grep '^eco: action route' "$dir/check.log" | sed 's/.*unrouted, \([0-9]*\) blockages.*/\1/')
      neighbours=$(grep '^eco: action route' "$dir/check.log" | sed -n 's/.* \([0-9]*\) held neighbours among them.*/\1/p')
      test -n "$neighbours" || fail "no count of held neighbours in $dir/check.log"
      echo "pass $pass: $markers markers on counted nets; route of $(wc -l < "$dir/reroute_nets.txt") nets ($neighbours held neighbours) under $blockages blockages, $iterations router passes, ${left:-no} markers in the scratch route; $(( $(date +%s) - started )) s" |
        tee -a "$out/clear.log"
      rm -f "$dir/patched.def" "$dir/routed_nets.def"
      mode=patch;;
    *)
      fail "unknown action $action in $dir/check.log";;
  esac
  if [ "$action" != none ]; then
    test "$def" = "$out/routed.def" || rm -f "$def"
    def=$dir/out.def
    changed=$dir/changed.txt
    before=$dir/markers.txt
  fi
done

# FULL CHECK
started=$(date +%s)
run_pass "$work/final" check all ""
echo "full check: $markers markers on counted nets after $patches patches and $routes routes; $(( $(date +%s) - started )) s" | tee -a "$out/clear.log"
cp "$def" "$out/cleared.def"
cp "$work/counted.txt" "$out/counted_nets.txt"
if [ "$markers" != 0 ]; then
  echo "markers left on counted nets: $markers ($work/final/markers.txt)" | tee -a "$out/clear.log"
fi
