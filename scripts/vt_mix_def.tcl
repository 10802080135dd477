# DEF of a database that has no final DEF yet, for the Vt count

read_db $::env(VT_ODB)
write_def $::env(VT_DEF)
