# Copy of a routed database, read and written again

puts "rewrite: reading $::env(BASE_ODB)"
read_db $::env(BASE_ODB)
write_db $::env(COPY_ODB)
puts "rewrite: wrote $::env(COPY_ODB)"
