index($0, "\\" flop " ") {
  inside = 1
}

inside && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI()")
  inside = 0
  cut++
}

{
  print
}

END {
  if (cut != 1) {
    print "no scan input of " flop " found" > "/dev/stderr"
    exit 1
  }
}
