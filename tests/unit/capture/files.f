../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/guava_clock_gate.sv
../../../rtl/guava_capture_table.sv
../../../rtl/guava_capture_multiply.sv
../../../rtl/guava_capture_estimate.sv
../../../rtl/guava_capture.sv
capture_tb.sv
