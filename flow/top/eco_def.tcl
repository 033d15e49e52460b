# The routed top as DEF, for the extraction of the ECO's plan
read_db $::env(TOP_DB)
write_def $::env(TOP_ECO_DEF)
