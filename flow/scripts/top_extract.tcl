# EXTRACTION OF A ROUTED TOP
# Writes TOP_IN's parasitics as EXTRACT_BASE.slow.spef and .fast.spef, with
# the platform's extraction scaled as sign-off scales it (slow 1.12, fast
# 0.88 times the nominal capacitance), as eco.tcl does. top_eco.tcl runs this
# in a session of its own, because the extractor rewrites the wires' records
# and a detailed route later in the same session then read them wrongly
# (an R32 trial: 461,885 violations after the router's first pass).
source $::env(FLOW_LOAD)
foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(EXTRACT_BASE).$corner.spef
}
