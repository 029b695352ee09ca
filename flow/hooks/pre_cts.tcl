# scan enable buffering
# The functional SDC holds scan_en at 0, so placement's repair leaves the enable's net to every scan flop
# (some 7,800 pins) unbuffered. That breaks the fanout limit and stalls the antenna checker for hours,
# so the constant is lifted for one repair_design here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
