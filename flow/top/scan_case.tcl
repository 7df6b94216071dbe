# The functional SDCs hold scan_en at 0 by case analysis, and repair_design
# and the slew and capacitance counts pass over a net under case analysis,
# so the scan enable's nets would keep whatever slew the later stages and
# the route give them (T26p: one BUFx24 to four tiles' scan_en pins, 1.361 ns
# at SS in sign-off, against a 0.32 ns limit). Each repair and count runs
# with the case lifted, and the case is set again after it.
proc with_scan_en_free {script} {
  unset_case_analysis [get_ports scan_en]
  set status [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports scan_en]
  return -options $options $result
}
