set database $::env(DATABASE)
set def $::env(DEF)
read_db $database
write_def $def
