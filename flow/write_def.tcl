# Writes one stage database out as DEF: ODB_FILE in, DEF_FILE out.
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
