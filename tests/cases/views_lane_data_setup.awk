function delayed(line,   result) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.020)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}

/^ *pin\(/ { in_pin = ($0 ~ /pin\("lane_data\[0\]"\)/) }
/^ *timing\(\)/ { in_setup = 0 }
in_pin && /timing_type : setup_rising/ { in_setup = 1 }
in_setup && /^ *(values\(|")/ { $0 = delayed($0) }
{ print }
