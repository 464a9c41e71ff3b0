../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/guava_clock_gate.sv
../../../rtl/guava_sync.sv
../../../rtl/guava_reset_sync.sv
../../../rtl/guava_bridge.sv
bridge_tb.sv
