# ============================================================================
# session.tcl  Router settings for every layout session
# ============================================================================

# Wire estimates follow the kit's extraction rules
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
