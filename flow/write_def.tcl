# Write a stage's database as DEF

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
