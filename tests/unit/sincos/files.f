../../../rtl/guava_sincos_table.sv
../../../rtl/guava_sincos_column.sv
../../../rtl/guava_sincos.sv
sincos_tb.sv
