read_db $::env(TOP_PICTURE_ODB)
write_def $::env(TOP_PICTURE_DEF)
