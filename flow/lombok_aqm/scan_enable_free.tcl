# Scan enable free for repair

# Take the case analysis off scan_en, so that repair sees the slew of its
# net and buffers it as a tree. Under the constraints' constant the net
# carries no edge, and its slew went unrepaired.
unset_case_analysis [get_ports scan_en]
