# ROUTED REPAIR
# The router's own repair extracts, repairs and routes again where the design
# changed, on the margins that the flow's settings give.
repair_routed_timing -setup_margin $routing(setup_margin) -hold_margin $routing(hold_margin) \
    -extract_args [list -ext_model_file $rc_rules] \
    -design_args [list -slew_margin $routing(limit_margin) -cap_margin $routing(limit_margin)]
