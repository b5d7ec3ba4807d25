read_db $::env(DB_IN)
write_verilog $::env(VERILOG_OUT)
