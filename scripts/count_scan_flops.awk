$1 == "module" {
  module = $2
  sub(/\(.*/, "", module)
  defined[module] = 1
  next
}

$1 ~ /^SDF/ {
  flops[module]++
  next
}

$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $0 ~ /\(/ {
  uses[module, $1]++
}

function total(name,    key, parts, sum) {
  sum = flops[name]
  for (key in uses) {
    split(key, parts, SUBSEP)
    if (parts[1] == name && (parts[2] in defined)) {
      sum += uses[key] * total(parts[2])
    }
  }
  return sum
}

END {
  print total(top) + 0
}
