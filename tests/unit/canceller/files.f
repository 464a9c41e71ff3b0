../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/guava_clock_gate.sv
../../../rtl/guava_sincos_table.sv
../../../rtl/guava_sincos_column.sv
../../../rtl/guava_sincos.sv
../../../rtl/guava_canceller_product.sv
../../../rtl/guava_canceller_peak.sv
../../../rtl/guava_canceller.sv
canceller_tb.sv
