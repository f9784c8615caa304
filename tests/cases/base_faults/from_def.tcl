# Copy of a routed database, rebuilt from its DEF

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
puts "from_def: reading $::env(BASE_DEF)"
read_def $::env(BASE_DEF)
write_db $::env(COPY_ODB)
puts "from_def: wrote $::env(COPY_ODB)"
