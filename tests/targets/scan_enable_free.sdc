# Shift clocking with scan_en timed as an input, so that its transitions into and out of shift are checked
# against the shift clock. Read after the shift-mode SDC, whose input delays then apply to scan_en too.
unset_case_analysis [get_ports scan_en]
