source constraints/pds_slice_func.sdc

# The flow leaves scan_en free, so that repair builds its buffer tree and repairs its hold to every scan
# flop and clock gate against the functional mode's minimum budget, which is the shift mode's too. Its
# setup belongs to the shift mode alone, at the shift period, where sign-off times it: in the functional
# mode scan_en is 0 (interface specification, Ports of pds_top), so no setup from it at the functional period exists.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
