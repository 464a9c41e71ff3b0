../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/guava_clock_gate.sv
../../../rtl/models/fakeram_256x128.v
../../../rtl/models/fakeram_256x64.v
../../../rtl/guava_sram_256x128.sv
../../../rtl/guava_sram_256x64.sv
../../../rtl/guava_bank_select.sv
../../../rtl/guava_registers_field.sv
../../../rtl/guava_registers.sv
registers_tb.sv
