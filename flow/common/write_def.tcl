# Layout export for pictures and early sign-off

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
