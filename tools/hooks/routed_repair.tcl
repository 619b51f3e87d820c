define_process_corner -ext_model_index 0 max
repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -exact -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre]
