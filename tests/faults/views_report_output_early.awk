# Liberty fault: rpt_tdata[21] clock-to-output 0.15 ns early
/^ *pin\("/ { port = ($0 ~ /"rpt_tdata\[21\]"/) }
/^ *(cell_rise|cell_fall|rise_transition|fall_transition)\(/ { delay = ($0 ~ /cell_(rise|fall)/) }
port && delay && /values\("/ {
  start = index($0, "(\"") + 2
  stop = index($0, "\")")
  count = split(substr($0, start, stop - start), values, ",")
  line = ""
  for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.15)
  $0 = substr($0, 1, start - 1) line substr($0, stop)
}
{ print }
