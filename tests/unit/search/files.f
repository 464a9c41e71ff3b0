../../../rtl/guava_pkg.sv
../../models/ICGx2_ASAP7_75t_L.v
../../../rtl/models/fakeram_256x64.v
../../../rtl/guava_sram_256x64.sv
../../../rtl/guava_clock_gate.sv
../../../rtl/guava_search_threshold.sv
../../../rtl/guava_search_list.sv
../../../rtl/guava_search.sv
search_tb.sv
