# Bad case for the resolution check: every resolved -max input budget of a hand-off SDC is made 5 ps
# late, as if its arrival had been taken from the wrong register.
/^set_input_delay .* -max / {
  for (field = 2; field <= NF; field++) {
    if ($(field - 1) == "-max") {
      $field = sprintf("%.3f", $field + 5)
      break
    }
  }
}
{ print }
