# Netlist of the routed design

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(BUILD_DIR)/11_eco.odb
write_verilog $::env(BUILD_DIR)/11_eco.v
