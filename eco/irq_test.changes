# ADDRESS DECODE
# Address bits 3 and 5 are taken at their ports through buffers of their own,
# because the block's buffered copies are too slow with the new branch.
use spare_apb_78_buf_4 port_buffer A=IO_apb_paddr[3] X=eco_irq_test_paddr_3
use spare_apb_79_buf_4 port_buffer A=IO_apb_paddr[5] X=eco_irq_test_paddr_5
use spare_apb_56_nor2_2 address_decode A=eco_irq_test_paddr_3 B=_01797_ Y=eco_irq_test_old_miss
use spare_apb_48_nand2_2 address_decode A=eco_irq_test_paddr_5 B=_01589_ Y=eco_irq_test_upper_n
use spare_apb_46_nand2_2 address_decode A=eco_irq_test_old_miss B=net2810 Y=eco_irq_test_old_miss_n
use spare_apb_49_nor2_2 address_decode A=eco_irq_test_upper_n B=eco_irq_test_old_miss_n Y=eco_irq_test_hit

# DECODE HIT FOR ERROR AND WRITE FIRE
use spare_apb_14_mux2_2 decode_hit A0=_01797_ A1=eco_irq_test_hit S=eco_irq_test_hit X=eco_irq_test_decode_hit
move _21785_/A2 eco_irq_test_decode_hit
move _12075_/B eco_irq_test_decode_hit

# FORCE REGISTER
use spare_apb_19_mux2_2 write_strobe A0=spare_apb_0_conb_1_lo A1=_01827_ S=eco_irq_test_hit X=eco_irq_test_write
use spare_apb_15_mux2_2 force_load A0=eco_irq_test_force A1=net257 S=eco_irq_test_write X=eco_irq_test_force_next
use spare_apb_3_sdfrtp_1 force_register D=eco_irq_test_force_next Q=eco_irq_test_force RESET_B=net4338 CLK=clknet_leaf_5_IO_apb_clk SCD=net11155 SCE=net6152

# INTERRUPT REGISTER INPUT
use spare_apb_16_mux2_2 interrupt_input A0=_11735_ A1=eco_irq_test_force S=eco_irq_test_force X=eco_irq_test_irq_next
move U_cpu_apb_module.U_bus_apb_slave_block.S_irq_reg$_DFF_PP0_/D eco_irq_test_irq_next

# READ DATA BIT 0
use spare_apb_17_mux2_2 read_data A0=net14112 A1=eco_irq_test_force S=eco_irq_test_hit X=eco_irq_test_read_bit
move remap14115/A eco_irq_test_read_bit

# SCAN CHAIN 9
move U_cpu_apb_module.U_figure_apb_status_block.S_figure_2buf[30]$_DFFE_PP0P_/SCD eco_irq_test_force
