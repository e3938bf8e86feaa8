# Scan enable held after repair

# Hold scan_en at 0 again, as the constraints do, before the stage writes
# its constraints for the next one
set_case_analysis 0 [get_ports scan_en]
