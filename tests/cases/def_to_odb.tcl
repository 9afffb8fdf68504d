read_lef $::env(TECH_LEF)
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
