# Metal-only change, spliced DEF to the variant's database

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_DIR)/spliced.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
