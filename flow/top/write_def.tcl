# Database to DEF, for the picture and the early sign-off check

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
