# The flow times scan_en as a free input, so that placement buffers its tree and the repairs after the clock
# tree cover the scan enable paths. Both sign-off modes hold it.
source $::env(PROJECT_HOME)/constraints/isu_top_func.sdc
unset_case_analysis [get_ports scan_en]
