# Reads the constraints resolved at FF, then those resolved at SS, and
# writes the SS lines with each -min port delay replaced by its FF line. A
# line is matched by everything but its delay.

function key(line) {
  sub(/^[^ ]+ [^ ]+ /, "", line)
  return line
}

NR == FNR {
  if ($0 ~ /^set_(input|output)_delay .* -min /) {
    fast[$1 " " key($0)] = $0
    count++
  }
  next
}

FNR == 1 {
  print "# Port delays with the clock arrival at the reference registers added in:"
  print "# -max delays at SS (late arrival), -min delays at FF (early arrival)."
}

/^set_(input|output)_delay .* -min / {
  name = $1 " " key($0)
  if (!(name in fast)) {
    print "no FF line for: " $0 > "/dev/stderr"
    failed = 1
    next
  }
  print fast[name]
  taken++
  next
}

{
  print
}

END {
  if (taken != count) {
    print "took " taken " of " count " FF lines" > "/dev/stderr"
    failed = 1
  }
  exit failed
}
