rtl/aqm_pkg.sv
