BEGIN {
  count = split(files, wanted, " ")
  for (n = 1; n <= count; n++) listed[wanted[n]] = 1
}

/^SF:/ { file = substr($0, 4); keep = file in listed }

/^DA:/ && keep {
  split(substr($0, 4), field, ",")
  lines[file]++
  if (field[2] > 0) hit[file]++
}

END {
  missing = 0
  for (n = 1; n <= count; n++) {
    file = wanted[n]
    if (!(file in lines)) {
      printf "FAIL no line coverage recorded for %s\n", file
      missing = 1
      continue
    }
    printf "%-60s %5d of %5d lines, %5.1f %%\n", file, hit[file], lines[file], 100 * hit[file] / lines[file]
    total += lines[file]
    covered += hit[file]
  }
  if (total > 0) printf "total %d of %d lines, %.1f %%\n", covered, total, 100 * covered / total
  exit missing
}
