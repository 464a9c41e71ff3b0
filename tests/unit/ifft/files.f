../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/models/fakeram_256x64.v
../../../rtl/models/fakeregfile_128x64.v
../../../rtl/models/fakeregfile_64x64.v
../../../rtl/guava_clock_gate.sv
../../../rtl/guava_sram_256x64.sv
../../../rtl/guava_regfile_128x64.sv
../../../rtl/guava_regfile_64x64.sv
../../../rtl/guava_sincos_table.sv
../../../rtl/guava_sincos_column.sv
../../../rtl/guava_sincos.sv
../../../rtl/guava_ifft_narrow.sv
../../../rtl/guava_ifft_butterfly.sv
../../../rtl/guava_ifft_butterfly_adjacent.sv
../../../rtl/guava_ifft_partial.sv
../../../rtl/guava_ifft_twiddle.sv
../../../rtl/guava_ifft.sv
ifft_tb.sv
