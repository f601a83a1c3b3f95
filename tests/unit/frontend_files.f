rtl/pixel_module.sv
rtl/linebuf_512x32_dpram.sv
rtl/linebuf_module.sv
rtl/census_cost_block.sv
rtl/census_module.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/frontend_tb.sv
