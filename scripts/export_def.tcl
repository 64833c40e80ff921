# Stage database to DEF, for tools that can't read the layout tool's database

read_db $::env(DB)
write_def $::env(DEF)
