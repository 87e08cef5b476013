#!/usr/bin/env bash
# Cases of flow/scripts/eco_splice.py --nets on small DEFs: two splices that
# must pass and seven inputs that it must refuse. A case's fifth word lists
# the nets of round_nets.txt beside the nets file (the nets that the route
# after the splice lays), or "-" for no such file. Run from the repository's
# top: bash runs/repair_restore/splice_cases.sh. Prints one line a case and
# exits non-zero if any case has the wrong outcome.
set -u
splice=flow/scripts/eco_splice.py
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT

def() {
  printf 'VERSION 5.8 ;\nNETS 3 ;\n%s\nEND NETS\nEND DESIGN\n' "$1" > "$dir/$2"
}
# The patched DEF: nets a and c without wires, b routed.
def '- a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M2 ( 1 1 ) ( 2 1 ) ;
- c ( u3 Y ) ( u4 B ) + USE SIGNAL ;' patched.def
# The start layout: all three routed.
def '- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 5 0 ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M2 ( 1 1 ) ( 2 1 ) ;
- c ( u3 Y ) ( u4 B ) + USE SIGNAL
  + ROUTED M2 ( 0 3 ) ( 5 3 ) ;' start.def
# A start layout where c has other pins, and one where c has no wires.
sed 's/( u4 B )/( u4 A )/' "$dir/start.def" > "$dir/pins.def"
def '- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 5 0 ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M2 ( 1 1 ) ( 2 1 ) ;
- c ( u3 Y ) ( u4 B ) + USE SIGNAL ;' unrouted.def

bad=0
case_() {
  local name=$1 expect=$2 nets=$3 start=$4 later=${5:--}
  printf '%s\n' $nets > "$dir/nets.txt"
  rm -f "$dir/round_nets.txt"
  test "$later" = - || printf '%s\n' $later > "$dir/round_nets.txt"
  python3 $splice --nets "$dir/nets.txt" "$dir/patched.def" "$dir/$start" "$dir/out.def" > "$dir/log" 2>&1
  local rc=$?
  local got=pass
  test $rc -eq 0 || got=refused
  if test $got = $expect; then
    echo "ok   $name: $got: $(head -n 1 "$dir/log")"
  else
    echo "FAIL $name: $got, expected $expect: $(head -n 1 "$dir/log")"
    bad=1
  fi
}
case_ "a and c from the start layout" pass "a c" start.def
case_ "a alone leaves c open" refused "a" start.def
case_ "a listed net missing from the start layout" refused "a c zz" start.def
case_ "a net routed in the patched DEF already" refused "a b c" start.def
case_ "a net with other pins in the start layout" refused "a c" pins.def
case_ "a listed net without wires in the start layout" refused "a c" unrouted.def
case_ "a restored, c left to the route that follows" pass "a" start.def "c"
case_ "a restored, another net left to the route, c open" refused "a" start.def "zz"
case_ "a both restored and left to the route" refused "a" start.def "a c"
exit $bad
