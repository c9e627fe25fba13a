# Database to DEF, for the open tools and the checks
read_db $::env(SOURCE_DB)
write_def $::env(TARGET_DEF)
