rtl/aqm_pkg.sv
rtl/aqm_clock_gate.sv
