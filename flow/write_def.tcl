# Placed design as DEF for the open tools
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
