# scan_en is held by case analysis, so the router's repair leaves its thousands of SE loads
# unbuffered unless asked.
repair_design -case_ports
